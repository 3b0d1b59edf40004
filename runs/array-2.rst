array-2: top placed on the final trial RTL
==========================================

The top was synthesized and placed again on the RTL of commit ``5a263ff``,
which adds the edge transfers between sub-blocks, the traceback of 96
updates and the readout and reversal-buffer writes with constant indices.
The tile was rebuilt first on the same RTL as ``tile-3`` and gave the same
figures, so the top reads the abstract and slow-corner view of that placed
tile. Its figures are estimates until the tile is routed.

=================================== ============= =============
Figure                              array-1       array-2
=================================== ============= =============
Synthesis cells (top's own)         14,239        15,304
Synthesis registers                 3,292         3,330
Placed WNS                          +94.5 ps      +114.3 ps
Placed TNS                          0             0
Hold, ideal clock                   +14.2 ps      +12.5 ps
Utilization of the free core        20.7%         21.5%
Chains                              4 of 822-823  4 of 832
=================================== ============= =============

The longer traceback adds 38 registers and about 1,000 cells, most of them in
the reversal buffers and their constant-index writes. The worst paths now
start at ``rst_n`` and pass the test-mode bypass into the turbo controller,
within the one-period maximum delay of the reset input (126 ps to spare).
The floorplan check passed, with the die, spine and channel of ``array-1``.

Not checked: paths inside the tiles, the H-tree, hold repair and routing.
