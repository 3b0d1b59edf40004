tile-1: first placed tile
=========================

The tile went through synthesis, floorplan, scan replacement, global
placement, chain stitching, timing-driven placement, repair and detailed
placement at ``PM_W`` = 10, in the core of ``counts-1``. Placed timing at SS
with scan flops, clock gates, 5% OCV and 33 ps of uncertainty, with an ideal
clock:

::

    worst slack max -273.0
    tns max -290136.7
    worst slack min -9.5

The floorplan check passed on the placed database (47.5% of the free core,
eight chains of 737 and 738 flops, every flop a scan flop, ``scan_en`` buffered
to all 5901 of them).

Cause
-----

Grouping the failing endpoints by where their paths start and end (with
``tile_index`` cut away for the second count) gave:

=================================================== ========== =========
Paths                                               Endpoints  Worst ps
=================================================== ========== =========
``tile_index`` port to PEs and branch metrics       1362       -273
``u_turbo_seq`` and ``u_alpha`` to ``u_bmu.branch`` 191        -205
``u_extrinsic`` inside and from ``u_turbo_seq``     97         -149
Any register to ``link_*_out`` through the mux      120        -179
``u_ctrl`` to ``u_bmu``                             125        -84
Inside ``g_pe[4]``                                  8          -81
Link inputs to stage-A registers                    0          +97
=================================================== ========== =========

- ``tile_index`` enters ``fec_shuffle`` and the branch labels in ``fec_bmu``
  without a register, so its 828 ps budget runs into the add and compare of
  stage A. The interface registers every tile input but the links.
- The alpha SRAM's read data (``u_alpha.u_alpha.u_macro/rd_out``, 240 ps
  with the 10% derate) runs through a chain of full adders and four levels of
  muxes into ``u_bmu.branch`` in one cycle.
- A link output has 120 ps from the clock to its pin. The mux in front of
  ``link_*_out`` takes the extrinsic traffic (``u_extrinsic.traffic``), bank
  data (``u_banks``) and the path metrics, and its select comes from
  ``u_ctrl.mode_q`` through a buffer tree of some 140 loads. One path:

::

    u_extrinsic.traffic[3]$_DFFE_PP_/QN (SDFHx1)   71.2   71.2
    rebuffer6930/Y (BUFx2)                         53.6  124.8
    rebuffer3468/Y (INVx1)                         62.9  187.7
    _43713_/Y (AO32x1)                            102.0  289.8
    link_h_out[13] (out)                            8.8  298.5
    data required time                                    120.0
    slack (VIOLATED)                                     -178.5

Fix
---

No exception hides these paths. They go back to the RTL:

- Register ``tile_index`` at the tile's port (``rtl/fec_tile.sv``) before it
  reaches ``rtl/fec_shuffle.sv``, ``rtl/fec_bmu.sv`` and the decision unit.
- Put a register after the alpha SRAM's read data, or split the gamma sums,
  on the path from ``rtl/fec_tile_turbo_seq.sv`` and ``rtl/fec_tile_alpha.sv``
  to ``branch`` in ``rtl/fec_bmu.sv``.
- Feed the turbo traffic into the link output register, so that the link
  output mux stays one level, and give its select a copy of the mode register
  for each link, near the link pins (``rtl/fec_shuffle.sv``,
  ``rtl/fec_tile_ctrl.sv``).
- Shorten the extrinsic unit's paths (``rtl/fec_extrinsic.sv``) by about
  150 ps.

Repair is spent on the worst paths first, so the figures of the other groups
will move once ``tile_index`` is registered. The run is repeated then.

Not checked: hold is judged without a clock tree, and the run used the RTL
of the working tree at that time.
