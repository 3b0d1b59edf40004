reset-x-1: four-state reset check of the array
==============================================

The RTL of ``fec_array`` at commit ``70e74b0`` was simulated in four states
with

::

    make reset-xcheck

which runs ``scripts/run_reset_xcheck.sh`` on ``tb/reset_xcheck_tb.sv``, the
files of ``designs/fec_array.json`` and the models in ``models/``. Every
register and SRAM word starts unknown. The clock runs from power-up and
``rst_n`` is held low for four edges, the shortest reset that the interface
allows, then released. The bench stays idle for 300 cycles, sends a
configuration packet and a Viterbi codeword of seven steps, takes the
decoded beat and stays idle for 200 more cycles. It checks these signals
after every edge:

============================ ======================================================
Signals                      Must be known
============================ ======================================================
Port handshakes              From the second edge with ``rst_n`` low, and low until
                             ``s_axis_tready`` rises after the 16th edge with
                             ``rst_n`` high
Port sideband                From the release of ``rst_n``
Output data                  While ``m_axis_tvalid`` is high
Tile clock gate enables      From the opening of the ports, at the wrapper and as
                             latched in the gate cell
Idle and reset registers     From the opening of the ports
============================ ======================================================

The handshakes are ``s_axis_tready`` and ``m_axis_tvalid``, the sideband is
``m_axis_tlast`` and ``m_axis_tuser`` (beat kind, stream, malformed flag and
tag), and the output data is ``m_axis_tdata``. Each tile has seven clock
gates: root, turbo, four banks and alpha. The idle and reset registers are
each tile's reset, idle request, stretch counter, gate force, turbo mode and
busy flag, and the top's idle counters, ``ctl_idle`` and ``run_q``.

``scan_out`` is not checked, since it carries data only in test mode.

::

    power-up with every register unknown, rst_n low for 4 edges
    ports open after edge 16 of rst_n high; gate enables and idle registers known from cycle 7
    every gate enable of the tiles forced on from cycle 7 to 17
    note: m_axis_tlast or m_axis_tuser unknown after edges 2 to 3 of rst_n low, with m_axis_tvalid low
    idle for 300 cycles, 0 misses so far; root gates closed for 299, 299, 299, 299 cycles
    output beat at cycle 368: data 00000000, last 1, user 50
    checked 568 cycles; root gates closed for 485, 485, 485, 485 cycles
    RESET X PASS: fec_array RTL, rst_n low for 4 edges

The run took 1.3 s.

Clock gates and idle registers
------------------------------

Every clock gate enable and idle register of the four tiles is known from
cycle 7, three edges after the release, and stays known to the end. They
are unknown before, because the reset reaches the tiles through the top's
synchronizer and reset pipeline. From cycle 7 to 17 every gate of every
tile, the turbo gates among them, is held open by the tile's reset and its
stretch of eight cycles, so the registers behind them are clocked while
their reset is asserted. In the idle cycles the root gates of all tiles
close with known enables, and the tiles wake for the packet and deliver its
beat. This is the four-state check that the design review names for DR-6.

Unknown sideband in reset
-------------------------

After the second and third edges with ``rst_n`` low, ``m_axis_tlast`` and
``m_axis_tuser`` are still unknown, because the output registers are
cleared by the internal reset, which starts one cycle after the ports close.
``m_axis_tvalid`` is already low then, so no beat is offered, and these
cycles are noted but not counted as misses. The sideband is known
from the fourth edge on, before the shortest allowed reset ends.

Failing inputs
--------------

``make reset-xcheck RESET_CYCLES=0`` never asserts ``rst_n``:

::

    MISS cycle 1 (release, edge 0 of rst_n low, 1 high): s_axis_tready x, m_axis_tvalid x
    MISS cycle 1 (release, edge 0 of rst_n low, 1 high): m_axis_tlast x, m_axis_tuser xxxxxxxx
    tile 0: gate enables xxxxxxx, latched xxxxxxx, reset, idle, stretch, force, turbo, busy 1xxxxxxxx
    RESET X FAIL: 37671 misses

Other reset lengths were also run:

============ ====== ====================================================
Edges low    Misses Result
============ ====== ====================================================
0            37671  fail, nothing leaves the unknown state
1            3      fail, handshakes and sideband unknown after release
2            1      fail, sideband unknown after the first edge high
3            0      pass
4            0      pass (the interface's minimum)
8            0      pass
============ ====== ====================================================

The failing runs ended with exit code 1.

Not checked
-----------

The check covers the power-up reset only. A reset in mid-traffic and
the first access after each reset are covered by the testbench's ``reset``
run. Registers of the data path may stay unknown after reset, and the check
does not look at them. The netlists are not simulated from unknown state
here.
