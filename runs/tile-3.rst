tile-3: placed tile with the edge store
=======================================

The tile was placed on the RTL of commit ``6ff2818``, which adds the edge
values between sub-blocks: four beta edge entries beside the borders, four
alpha edge entries, the edge latch, their valid bits, and the registers that
send and take edge values on the top 18 link bits. The floorplan and the flow
are those of ``tile-2``, at ``PM_W`` 10.

=============================== ============= =============
Figure                          tile-2        tile-3
=============================== ============= =============
Synthesis cells                 36,989        40,575
Synthesis registers             6,259         7,136
Synthesis area                  9,250.2       9,784.3
Placed WNS                      -14.0 ps      -12.1 ps
Placed TNS                      -0.29 ns      -0.25 ns
Failing endpoints               65            75
Hold, ideal clock               -9.4 ps       -9.6 ps
Utilization of the free core    45.9%         50.8%
=============================== ============= =============

The store adds 877 registers, 534 um2 in synthesis. Every endpoint that
still fails is a link pin, as in ``tile-2``. Two of the 20 worst paths start
at the new link registers and take the mode mux to the pin like the other
traffic registers:

::

    u_border.edge_h_out[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)  55.5   55.5
    _43319_/Y (INVx4_ASAP7_75t_SL)                              20.4   75.9
    remap5095/Y (INVx6_ASAP7_75t_SL)                            16.9   92.8
    remap5096/Y (OAI22x1_ASAP7_75t_SL)                          37.0  129.8
    link_h_out[37] (out)                                         0.4  130.2
    slack (VIOLATED)                                                  -10.2

The worst path still runs from a path-metric register to ``link_h_out``
(-12.1 ps). The floorplan check passed: 50.8% of the free core, eight chains
of 892 flops, and all 7136 flops on them. Of the 44,076 placed cells other
than taps, 9.2% are SLVT.

Not checked: the clock tree, hold before the clock tree, and routing. The
floorplan section of the specification still derives the core from the
6332 flops of ``counts-1``.
