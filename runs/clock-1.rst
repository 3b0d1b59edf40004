clock-1: first clock tree of the tile
=====================================

The tree was built on the placed tile of ``tile-2`` from the ``clk`` pin with
LVT buffers (BUFx4, BUFx8 and BUFx12f) and M5 wire values, and setup was
repaired behind it. The constraints were read again after the tree, so that
the port budgets count from the tree's mean arrival.

=============================== =============
Figure                          clock-1
=============================== =============
Sinks                           6,264
Clock buffers                   333
Latency, rise (min to max)      275.5 to 345.8 ps
Skew, rise                      70.3 ps
Mean latency of the registers   307 ps
Path-metric registers           -1.5 to +6.2 ps from the mean
Stage-A registers               -2.1 to +6.5 ps from the mean
WNS after setup repair          -59.0 ps
TNS after setup repair          -10.0 ns
Hold, before repair             -80.1 ps
=============================== =============

The path-metric and stage-A registers sit well inside the 20 ps window
around the mean. The worst paths are still the link outputs, now 45 ps worse
than on the ideal clock:

::

    g_pe[4].u_pe.metric[2]$_DFFE_PP_/CLK       latency, late derate    332.9
    g_pe[4].u_pe.metric[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)  59.2  392.1
    remap5285/Y (OAI22x1_ASAP7_75t_SL)                         44.9  473.4
    u_extrinsic.alpha0_q[5][5]$_DFFE_PP_/CLK   reference pin, early   1388.3
    output external delay                                     -958.0  414.7
    slack (VIOLATED)                                                  -59.0

The launching register is clocked with the late derate and the reference
pin of the mean arrival with the early one, and the reference lies on
another branch behind the turbo gate, so the 5% OCV of some 300 ps of tree
comes off the 120 ps of the link output in the tile's own timing. The mode
mux is already the largest ``OAI22`` of the library. Three ways are open:
a shallower tree for the path-metric registers (less latency, less OCV),
clocking them a little early, or an RTL mux whose output drives the pin
through a buffer. The specification's budget of 120 ps does not name the
OCV of the tile's own tree, so this is also a question for the budget.

The fall-edge skew of 109 ps comes from ``u_ctrl.stretch`` on the ungated tap
clock, which the tree hangs late, against the root gate's clock pin. Hold is
not repaired yet.

Not checked: hold repair, routing, and the tree at the fast corner.
