check-1: the floorplan check on bad inputs
==========================================

``scripts/check_floorplan.tcl`` was run on two databases that break its
rules, to see it fail.

The floorplan database of ``tile-1`` (``2_floorplan.odb``), before placement
and stitching:

::

    FAIL  placed: 38788 cells unplaced
    FAIL  chains: 8 chains of 0, 0, 0, 0, 0, 0, 0, 0 flops, 5901 scan flops on no chain
    check_floorplan: fec_tile, 2 failed

The placed database of ``tile-1`` with bank 0 turned from MY to R0 and the
pin of ``tb_data[0]`` moved to the east edge, written by a scratch script:

::

    FAIL  keep_outs: 2255 cells within 0.99 um (x) or 0.99 um (y) of a macro
    FAIL  pin_sides: 1 pins off their side {tb_data[0] (east at 151.0 50.0)}
    FAIL  macros: 4 banks, 1 alpha SRAM, 1 misplaced u_banks.g_bank\[0\].u_bank.u_macro R0 at 27.3 0.6
    check_floorplan: fec_tile, 3 failed

Both runs ended with exit code 1. The turned bank moves its outline over
cells, hence the keep-out failures beside the orientation. The same script
passes on the placed databases of ``tile-2`` and ``array-1``.
