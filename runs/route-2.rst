route-2: frozen outline, link copies and the top's clock gate
=============================================================

This is the layout that the RTL freeze names. Against ``route-1`` it has
the tile's core narrowed from 2778 to 2738 sites, each link output bit
driven from its own copy of the path-metric register and of the mode
select, the top's clock gate for the scheduler, traceback and turbo
controller, and the top's own registers on two branches of the trunk.

Narrowing the core alone (a trial in a build folder of its own) left the
link outputs 5.7 ps short after routing, on the four mode selects of a link
that each drove ten multiplexers. With one select register a bit it was
11.3 ps short after the tree, now on the path-metric registers, whose QN
also feeds the local elements:

::

    Startpoint: g_pe[7].u_pe.metric[5]$_DFFE_PP_    Endpoint: link_*_out (port)   slack -11.3

The twelve elements that feed links now keep a copy of their metric for
the link multiplexer alone (120 registers a tile), and the tile meets setup
behind the tree with 2.1 ps to spare and after routing with 8.2 ps.

The idle power check (``power-1``) found the top's 3,330 ungated registers
and their tree to be half of the idle power. One gate now stops the 2,730
registers of the scheduler, traceback and turbo controller. The tree
builder did not balance the gated branch against the free one, and flat
timing showed the parser and output registers 150 ps ahead of the rest:

::

    FAIL  flop_skew: 220.8 ps over 32786 flops, 214.1 to 434.9 ps (limit 100 ps)
    FAIL  setup: WNS -8.0 ps, TNS -0.008 ns (func ss)

The free registers and the clock gate now hang from two branches of the
trunk, each delayed on its own to the tiles' register latency (eight and
five BUFx4 delays). A first top sign-off run of this layout stopped on a
name that a net of the H-tree shared with its buffer, on 29 pins of the
``scan_en`` tree over the slew limit (repair had left that tree alone under
case analysis) and on ``m_axis_tready`` without a port buffer. The nets are
now named ``*_clk``, placement repairs the ``scan_en`` and ``test_mode``
trees with the case analysis lifted, and every input port is buffered.

Hold in shift mode, where ``rst_n`` is timed as an ordinary input, missed
by 14.8 ps at FF into the reset synchronizer's first stage in flat timing,
since the flow repaired hold only with the functional constraints, which
take no hold from ``rst_n``. The top's routes now get a second repair in a
session with the shift constraints, with 20 ps of hold in hand.

===================================== ============ ============
Figure                                route-1      route-2
===================================== ============ ============
Tile core (sites)                     2778         2738
Partition utilization                 53.0%        54.5%
Outline (um)                          314.19 x     309.87 x
                                      258.636      258.636
Tile setup, hold at sign-off (ps)     +3.2, +8.6   +20.6, +2.1
Flat setup, func SS (ps)              +13.2        +24.3
Flat hold, func FF / shift FF (ps)    +8.8 / +7.9  +7.9 / +7.9
Worst link setup SS / hold FF (ps)    +171.8 /     +230.9 /
                                      +78.1        +65.2
Tap spread (ps)                       1.0          0.6
Flop skew (ps)                        88.5         47.5
Insertion delay (ps)                  433.7        425.7
SLVT, whole design                    11.4%        13.7%
Hold cells, whole design              1.82%        2.52%
===================================== ============ ============

The shift-mode hold repair leaves 3,300 hold cells in the top (9.01% of its
own cell area, 2.52% of the whole design's), most of them on paths that only
needed the 20 ps margin. The figures are those of the final top, with the
wider M8 and M9 mesh of run ``signoff-1``. Router checks ended with no violation at both
levels, and the top's global route stays inside every gcell edge's tracks.

Not checked in this run: the second bump alignment of the grid.
