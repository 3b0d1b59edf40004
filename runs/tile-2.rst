tile-2: placed tile after the RTL's path fixes
==============================================

The tile was placed again on the RTL of commit ``dbb5ea0``, which registers
``tile_index`` at the port, puts the turbo traffic into registers of its own
in front of the link outputs, and shortens the extrinsic and branch-metric
paths that ``tile-1`` showed. The floorplan and the flow are those of
``tile-1``.

=============================== ============= =============
Figure                          tile-1        tile-2
=============================== ============= =============
Synthesis cells                 40,622        36,989
Synthesis registers             5,874         6,259
Placed WNS                      -273.0 ps     -14.0 ps
Placed TNS                      -290.1 ns     -0.29 ns
Failing endpoints               1,613         65
Hold, ideal clock               -9.5 ps       -9.4 ps
Utilization of the free core    47.5%         45.9%
SLVT share of cells                           7.2%
=============================== ============= =============

Every endpoint that still fails is a link pin or, by a few ps, a stage-A
register behind a link input:

::

    g_pe[4].u_pe.metric[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)   52.4   52.4
    _39639_/Y (INVx4_ASAP7_75t_SL)                              19.0   71.3
    remap5283/Y (INVx6_ASAP7_75t_SL)                            17.3   88.7
    remap5285/Y (OAI22x1_ASAP7_75t_SL)                          44.9  133.6
    link_h_out[2] (out)                                          0.4  134.0
    data required time                                                120.0
    slack (VIOLATED)                                                  -14.0

The link outputs have 120 ps from the clock to the pin, and the mode mux
(``OAI22x1`` here) drives the pin load of 5 fF directly. The miss is within
the target of about -55 ps for a placed tile, and no RTL change is asked for
it. The repair after the clock tree is the next place to size the mux or
buffer the pin.

The floorplan check passed: 45.9% of the free core, eight chains of 782 and
783 flops, and all 6259 flops on them.

Not checked: hold before the clock tree, and routing.
