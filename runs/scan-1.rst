scan-1: scan shift through every chain
======================================

The scan chains of the placed netlists were traced and shifted at commit
``70e74b0`` with

::

    make scan-shift

which runs ``scripts/run_scan_shift.sh`` on the tile alone and on the whole
design (the top's netlist with the tile's netlist under its four instances).
Until the flow writes the final netlists, make passes the placed ones
(``build/fec_tile/3_place.v`` and ``build/fec_array/3_place.v``). The script
traces each chain from ``scan_in`` through SI and QN to ``scan_out`` and
counts every flop that no chain reaches. The simulator then runs the
netlists with the kit's cell models, timing checks off and every flop
unknown, with ``test_mode`` and ``scan_en`` high and a 10 ns shift clock. A
pseudo-random pattern must leave each chain exactly after its traced length,
with its traced polarity, for 128 further cycles.

::

    flops: 7136, on the chains: 7136, allowed off: 0, off the chains: 0
    chain 0: 892 flops, non-inverting, first known after 892 shifts, 129 matched, 0 wrong (first after -1), 0 unknown: ok
    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 8 x 892

    flops: 31874, on the chains: 31872, allowed off: 2, off the chains: 0
      allowed off the chains: u_reset.u_sync.stage1$_DFF_P_
      allowed off the chains: u_reset.u_sync.stage2$_DFF_P_
    chain 32: 832 flops, non-inverting, first known after 832 shifts, 189 matched, 0 wrong (first after -1), 0 unknown: ok
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 32 x 892

Every chain holds an even number of flops and no inverter, so none inverts.
Both levels took 21 s together, most of it for reading the netlists, and at
most 0.44 GB.

========== ====== ================= ================ ========== ==========
Level      Chains Lengths           Flops on chains  Off chains Result
========== ====== ================= ================ ========== ==========
fec_tile   8      8 x 892           7136             0          pass
fec_array  36     32 x 892, 4 x 832 31872            2 allowed  pass
========== ====== ================= ================ ========== ==========

Failing inputs
--------------

``make scan-shift-tile SCAN_BREAK=swap`` traces the intact netlist and
simulates a copy in which the SI pins of the 10th and 20th flops of chain 0
are swapped. The pattern then arrives ten cycles early:

::

    broken copy .../build/scan_sim/tile_swap/broken.v: SI of u_banks.tb_data[12]$_DFFE_PP_ and u_banks.tb_data[36]$_DFFE_PP_ swapped on chain 0
    chain 0: 892 flops, non-inverting, first known after 882 shifts, 65 matched, 64 wrong (first after 893), 0 unknown: FAIL
    SCAN FAIL: 1 of 8 chains
    SCAN SHIFT FAIL: tile

The tracer alone, run on that copy with ``scripts/scan_chains.py --top
fec_tile --netlist build/scan_sim/tile_swap/broken.v``, finds the ten flops
that the swap closes into a loop:

::

    flops: 7136, on the chains: 7126, allowed off: 0, off the chains: 10
    TRACE FAIL: 0 broken chains, 10 flops off the chains

``make scan-shift-array SCAN_BREAK=tie`` ties the SI pin of the 10th flop of
the top's chain 32 low:

::

    broken copy .../build/scan_sim/array_tie/broken.v: SI of u_parser.in_data[0][14]$_DFFE_PP_ tied low on chain 32
    chain 32: 832 flops, non-inverting, first known after 823 shifts, 88 matched, 101 wrong (first after 832), 0 unknown: FAIL
    SCAN SHIFT FAIL: array

All three runs ended with exit code 1.

Final netlists
--------------

``make scan-shift`` now takes the final netlists by default, with the clock
trees, the hold cells, the link register copies and the top's clock gate.
On the routed layout of run ``route-2`` it passed at both levels:

::

    SCAN SHIFT PASS: fec_tile, 8 chains, lengths 4 x 920, 4 x 921
    SCAN SHIFT PASS: fec_array, 36 chains, lengths 4 x 832, 16 x 920, 16 x 921

Not checked
-----------

The shift runs
without delays, so it shows the connections and the clock gates' test
bypass but not hold on the scan path, which the sign-off timing of the
shift mode covers. Capture with ``scan_en`` low is not simulated.
