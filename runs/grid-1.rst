grid-1: the top's M8 and M9 straps within the spacing rule
==========================================================

Every routing run of the top since ``route-2`` ended with 222 markers in the
router's own check, all of the same kind:

::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (0.0000, 5.0000) - (308.8600, 5.5000) on Layer M8

There were 101 on M8 and 121 on M9, one for every gap between a VDD and a
VSS strap, each the length of the die. The straps were 2 um wide and 0.5 um
apart. The technology LEF's spacing table for M8 and M9 asks 1 um beside a
wire of 1 um or more along a parallel run of 1.8 um or more, and 0.5 um only
below that width. The sign-off's DRC deck has no such rule on these layers
and passed the GDS, so the markers stood as an open item.

Fix
---

``flow/fec_array/power_grid.tcl`` now draws the straps 1.5 um wide and
1 um apart, each net still every 5 um, which is the widest strap that keeps
1 um on both sides. The strap centres stay where they were, so the bump feed
points that ``scripts/bump_sources.py`` writes are unchanged; its defaults
now follow the new width and spacing, and its output is the same file as
before, byte for byte.

Run
---

The top was rebuilt from its floorplan in a scratch checkout of ``ef4397d``
with the change, on the routed tile of the working build (the same layout
as ``signoff-2``), at eight threads as ``make signoff`` does:

::

    make array-gds array-views THREADS=8

It took 4.6 minutes, and the router's check came back empty:

::

    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off of the top then passed every check but ``levels``, since
no run of the tile had judged its GDS in that checkout, and the top's power
had counted the tiles at 0 mW. After a whole run of the tile there
(SIGNOFF PASS, 29 checks, record 15 of 15), the top's ``power``, ``ir`` and
``levels`` were run again with ``--record``, which renewed the top's figures
in ``runs/signoff.csv``. The second bump placement was judged as in
``signoff-2``, in a copy of the configuration with the feed points of
``scripts/bump_sources.py --die 309.87 258.636 --bump-offset 0`` and
``--only power,ir``. The own checks ran on the same build:

::

    make scan-shift flat-timing check-targets idle-power array-htree THREADS=8

Results
-------

========================================= ====================== ======================
Figure                                    signoff-2              grid-1
========================================= ====================== ======================
Router markers on the top                 222                    0
Sign-off DRC of the top                   PASS                   PASS
Static IR drop, bumps from (25, 25) um    1.00%, 1.01%           1.14%, 1.18%
Static IR drop, bumps from (0, 0) um      1.02%, 1.00%           1.16%, 1.13%
Top setup, func SS (sign-off)             +34.5 ps               +24.4 ps
Top hold, FF (sign-off)                   +13.1 ps               +13.9 ps
Top power of the workload at TT           135.28 mW              135.38 mW
Top cell area at sign-off                 2,697.5 um2            2,710.4 um2
Top wire length                           258,669 um             255,169 um
Top clock latency at SS                   371 ps                 386 ps
Flat setup and hold, func                 +28.5 ps, +7.9 ps      +28.9 ps, +7.9 ps
Flat setup and hold, shift                +1262.8 ps, +7.9 ps    +1416.0 ps, +7.9 ps
Flat links, setup and hold                +227.9 ps, +65.3 ps    +227.7 ps, +65.0 ps
Tap spread, flop skew, insertion          1.9, 44.9, 425.0 ps    1.0, 44.0, 421.3 ps
H-tree rebuilt alone, tap spread          0.3 ps                 0.4 ps
Hold cells, top and whole                 1.96%, 1.82%           1.49%, 1.78%
Idle power against full load              10.76%                 10.68%
========================================= ====================== ======================

The drop rises by about a seventh, since the mesh has a quarter less metal
on M8 and M9, and stays well within the top's 2%. The tile's layout did not
change. The top's placement and routing did, since every stage after the
floorplan was run again: its worst setup path is now an input, from
``s_axis_tdata[36]`` into ``u_parser.hold_q``, against the traceback's
start-state compare before. Its hold at FF is set by a scan hop inside the
traceback (``tag_q[9]`` to ``tag_pipe[0][8]``). Scan shift passed through
all 36 chains (4 x 832, 16 x 920, 16 x 921 flops).

Not checked
-----------

The scratch checkout held the testbenches of ``ef4397d``, so its mutants
figures (26 of 30 and 18 of 20) are those of the earlier bench. The
release run ``make signoff`` from a clean checkout repeats every check on
the committed sources.
