htree-1: the H-tree rebuilt alone, and refused on broken floorplans
===================================================================

``make array-htree`` now rebuilds the top's H-tree on its own. It ran on
the placed top and on the clock stage's database of the current routed top,
whose tree and twelve delay buffers it took out first. Both
runs laid the same six buffers, routed the five nets from ``clk`` to the
tiles' pins and passed every line:

::

    htree_rebuild: removed 18 buffers and 18 nets of an earlier tree, 6 pins back on clk
    PASS  floorplan: symmetric, tree laid
    PASS  tree_route: 0 of the router's violations on the tree's nets, 222 elsewhere (net:VDD net:VSS)
    htree_measure: ss insertion delay to the taps 105.6 ps, spread 0.3 ps
    PASS  tap_spread: 0.3 ps at SS (limit 15 ps)
    PASS  tap_buffers: BUFx12f_ASAP7_75t_SL and BUFx12f_ASAP7_75t_SL at y 130.545 um, mirror off by 0.072 um about the spine at x 154.935 um
    PASS  bar_wire: htree_center_clk 81.133 um west and 80.373 um east of the spine
    htree_rebuild: 0 failed

The routed top on which flat timing gave the figures of ``route-2``
(``6_final.odb`` with its SPEF) was measured by the same code, a scratch script that reads them and sources the rebuild's measuring
file. Its tap spread of 0.6 ps at the tiles' pins matches the 0.6 ps that
flat timing gave at the first cell behind each pin. The rebuilt tree
reaches the taps 10.1 ps earlier at SS. Its trunk is 15 um shorter, and
neither its trunk nor its bar has the coupling to the signal wires beside
them, which is 7.8 fF and 7.4 fF on the routed top. The rebuild's insertion
delay is therefore low by about 9%, while its spread and its symmetry
figures follow the routed top closely.

The top was routed again for ``hold-1`` while this work went on, and the
same measurement on that layout fails one line. Its bar is 1.4 um longer
west of the spine than east, which the router is not asked to avoid, since
the matched length holds only between the two tap nets and the bar is one
net. The spread grows to 1.9 ps, still far inside the target:

::

    FAIL  bar_wire: htree_center_clk 81.773 um west and 80.373 um east of the spine
    PASS  tap_spread: 1.9 ps at SS (limit 15 ps)

============================================= ========================== ========================== ==========================
Figure                                        Routed top                 Routed top of ``hold-1``   Rebuilt alone
============================================= ========================== ========================== ==========================
Tap arrivals at SS, ``u_tile0`` to 3 (ps)     115.7, 115.1, 115.7, 115.2 118.9, 117.1, 118.9, 117.1 105.6, 105.3, 105.6, 105.3
Tap spread at SS (ps)                         0.6                        1.9                        0.3
Insertion delay to the taps at SS (ps)        115.7                      118.9                      105.6
Tap arrivals at FF, ``u_tile0`` to 3 (ps)     82.4, 81.8, 82.4, 81.8     85.0, 83.1, 85.0, 83.1     76.2, 75.9, 76.2, 75.9
Tap spread at FF (ps)                         0.6                        1.9                        0.3
Taps' mirror offset about the spine (um)      0.072                      0.072                      0.072
Trunk wire (um)                               147.7                      151.9                      132.7
Bar wire west and east of the spine (um)      81.3, 80.4                 81.8, 80.4                 81.1, 80.4
Tap nets west and east (um)                   13.1, 13.1                 13.1, 13.1                 13.1, 13.1
Trunk capacitance, of it coupling (fF)        24.2, 7.8                  23.8, 7.5                  16.6, 0
Bar capacitance, of it coupling (fF)          21.9, 7.4                  25.7, 11.4                 16.6, 0
============================================= ========================== ========================== ==========================

``htree.tcl`` now refuses a floorplan that it cannot make symmetric. Five
copies of the placed top, each broken by a scratch script, stopped the
target (make's exit code 2) with these lines:

::

    u_tile1 moved 2.16 um east
    FAIL  floorplan: htree: u_tile1 clock pin at 237.537 124.721 um, not at 235.377 124.721 um, the mirror of the other tiles' pins about the spine and the channel
    u_tile2 removed
    FAIL  floorplan: htree: no tile u_tile2 in the floorplan
    u_tile0 turned from MY to R0 on the same box, its clk pin still in place
    FAIL  floorplan: htree: u_tile1 stands in R0, not in MY, the mirror of u_tile0 (R0) about the spine
    a hard blockage 4 um square over the west tap's place
    FAIL  floorplan: htree: no free row for htree_tap_west at 74.493 130.668 um, a placement blockage is there
    the row under the bar removed
    FAIL  floorplan: htree: no row for htree_center at 154.935 130.668

The measuring lines were seen to fail on a copy of the routed top with the
west tiles moved 3 um west, the north tiles 2 um north, the centre buffer
on the LVT BUFx12f, the bar's wire added to the east tap's net, the east
tap's resistances multiplied by 50, one resistor of the west tap's net
dropped from the SPEF and one short on that net added to the router's
report. Twelve of its sixteen lines failed, and every kind of check
failed at least once:

::

    FAIL  tree_route: 1 of the router's violations on the tree's nets, 222 elsewhere (net:VDD net:VSS)
    FAIL  htree_tap_west_clk_wires: 3 of 3 pins in the extracted wires, 1 cut off u_tile0:clk
    FAIL  tap_spread: 32.2 ps at SS (limit 15 ps)
    FAIL  htree_center_buffer: BUFx12f_ASAP7_75t_L, 1.491 um off the spine
    FAIL  tap_wires: htree_tap_west_clk 13.112 um, htree_tap_east_clk 174.894 um
    FAIL  htree_tap_west_clk_legs: 7.900 um south and 5.212 um north of the bar

The checks leave the tree on the real floorplan as it was. The buffers and
nets that the previous ``htree.tcl`` and the new one lay on the same placed
top were written out and are identical, and the rebuild's own list of them
matches. The clock stage, run with each version on that placed top, wrote
the same ``4_clock.def`` apart from its header.

Not checked or known to be weak:

- The refusals for tiles of different masters and for tiles turned by a
  quarter were not run, since the library has no second tile master to
  swap in and no broken copy was made with a turned tile.
- The rebuild routes the tree without the signal wires, so its insertion
  delay misses their coupling (see above). Its tap spread is the figure to
  use, and flat timing on the routed top stays the measure of the target.
- The two taps mirror each other within 0.072 um, 1.3 sites, because each
  buffer is snapped down to a site. The specification had promised one
  site, and now states two.
- The master test of the buffer lines was seen to fail only together with
  their place test.
- The router leaves 222 spacing violations between the VDD and VSS straps on
  M8 and M9, also in the full route of the current top (``5_1_route.log``).
  The rebuild counts only those on the tree's nets.
- The extraction is told to go on despite the unrouted nets, so a fault of
  the tree's own wires is caught only by the check of the extracted
  resistors and by the router's report.
- The placed top of these runs was built again by make, because the
  placement script had changed since the current top was built. The tree
  depends only on the tiles and the rows, and the run on the clock stage's
  database of the current top gave the same figures.

Commands, each with ``ARRAY`` and ``HASHES`` set to a copy of the top's
build folder, ``THREADS=2`` and ``CORES=4-5``:

::

    make array-htree                                     # 44 s
    make array-htree HTREE_DATABASE=<copy of 4_clock.odb>  # 33 s
    make array-run SCRIPT=<scratch measuring script>     # each routed top with its SPEF
    make array-htree HTREE_DATABASE=<broken copy>        # five times
