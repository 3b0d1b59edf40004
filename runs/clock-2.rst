clock-2: tile tree with SLVT buffers, and the link budgets
==========================================================

The first tree (``clock-1``) used LVT buffers and cost the link outputs
59 ps. The tree was built again from the placed tile with SLVT buffers
(BUFx4, BUFx8 and BUFx12f), then with sink clusters of up to 30 registers and
40 um, and setup and hold were repaired behind it at SS and FF.

With the SLVT buffers alone, the latency fell only to 276 to 286 ps, since
the depth comes from the chain of clock gates (root, engine, SRAM) and
twelve levels of buffers. The link paths still missed their shares on both
sides of the spine:

::

    Startpoint: g_pe[5].u_pe.metric[0]$_DFFE_PP_       clock at 290.2 (late)
    Endpoint:   link_h_out[10] (output port)          reference pin at 245.7 (early)
      53.4  g_pe[5].u_pe.metric[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      43.0  remap7208/Y (AO22x2_ASAP7_75t_SL)
    -958.0  output external delay
     -43.6  slack (VIOLATED)

    Startpoint: link_v_in[30] (input port)
    Endpoint:   g_pe[1].u_pe.corr01_q[1]$_DFFE_PP_/D
     -30.4  slack (VIOLATED)

The register and the mux take 136 ps of the 120 ps share. The rest is the
OCV of the tile's own tree: the launching register is clocked with the late
derate and the reference pin of the mean arrival with the early one, about
45 ps apart on a tree of 280 ps. The same charge falls on the input side.
The specification's share table had booked the OCV of the H-tree's branches
but not that of the tile's tree, which each tile's own timing charges to
both ends of a link, while flat timing charges it once. The budgets were
therefore moved by 60 ps (outputs, 120 to 180 ps) and 40 ps (inputs, 650 to
690 ps) out of the 158 ps held back for flat timing, and the specification,
the tile's SDC and its sign-off configuration were changed together.

==================================== ========= ========= ================
Figure                               clock-1   SLVT      SLVT, new budgets
==================================== ========= ========= ================
Latency at the registers (ps)        276-346   276-286   268-284
Tree levels                          12        12        12
Leaf buffers                         333       523       260
WNS after setup repair (ps)          -59.0     -43.6     -7.4
TNS after setup repair (ns)          -10.0     -6.17     -0.07
Hold after repair (ps)               -80.1     +5.2      +5.1
==================================== ========= ========= ================

The remaining miss of 7.4 ps sat on ``u_shuffle.link_turbo`` (the mode
select of the link multiplexers) and was repaired on the routes. Flat timing
of the routed design (run ``route-1``) then met every link path with at
least 171 ps of setup slack at SS, so the budgets hold with margin.

Not checked here: the tree at the fast corner (see ``route-1``).
