check-2: flow guards on the placed tile
=======================================

``make tile-check`` now also runs ``scripts/check_placed.tcl`` on the placed
tile. It reads the functional constraints with every object query counted,
and fails on a query that matches nothing, on an unconstrained endpoint, on a
macro that is unplaced, outside the die or overlapping another, and on a
supply pin that is not on a supply net.

On the placed tile of ``tile-3`` every guard passed:

::

    PASS  constraints_match: 0 queries matched nothing
    PASS  constrained: 0 unconstrained endpoints
    PASS  macros_legal: 5 macros, 0 illegal
    PASS  supplies_connected: 0 supply pins unconnected

Each guard was then seen to fail on a bad input. A copy of the functional
constraints with one false path from a port that does not exist failed
``constraints_match``. A copy of the database with one SRAM moved onto
another and one cell's VDD pin disconnected, read with constraints that only
create the clock, failed the other three:

::

    FAIL  constrained: 7537 unconstrained endpoints
    FAIL  macros_legal: 5 macros, 1 illegal {u_alpha.u_alpha.u_macro overlaps u_banks.g_bank\[0\].u_bank.u_macro}
    FAIL  supplies_connected: 1 supply pins unconnected

The bad inputs were made by hand in the build folder and are not kept.
