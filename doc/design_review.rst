Design review
=============

The architecture was reviewed before design work by engineers who had no
part in it, by working concrete cases through it and recomputing its
budgets. A second review of the plan worked six more cases. Each finding is
listed below with the failing case, its severity, what was done, and the
test or run that covers it. Where a run is named, its current result is in
the README's table of results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - With states placed by their two most significant bits, state 16 in
       tile 1 has predecessors 0 to 3, all in tile 0, so one link would
       need 192 bits against 48 at the ports.
     - high
     - A state lives in tile ``s mod 4``. Every radix-4 butterfly takes one
       predecessor from each tile and sends its four metrics to one tile.
       A static permutation set by ``tile_index`` maps link slots to PE
       groups.
     - Testbench runs ``zero_db`` (every decision of all 64 states in all
       four tiles, bit-exact through readback) and ``metric_wires``
       (forced-label checks on every link slot).
   * - DR-2
     - With one resident block and 64-step windows, the first forward and
       last backward windows run alone: 6.4 APP a cycle at K = 2048 and
       4.0 at K = 512.
     - high
     - Windows of 32 steps and two resident blocks whose half-iterations
       alternate, so one block's first forward window runs beside the other
       block's last backward window.
     - Testbench run ``workload``: ``turbo_app_per_cycle`` against the goal
       of 7.5.
   * - DR-3
     - Turbo loading in natural order needs about 4/3 writes a cycle per
       bank, and the second sub-block of a word needs read-modify-write.
     - medium
     - ``s_axis_tready`` throttles loading to one position a cycle for
       slot 0 and one every two cycles for slot 1. The load time is given
       in the specification.
     - Testbench run ``turbo``: back-to-back pairs offered at the full input
       rate, bit-exact results.
   * - DR-4
     - In turbo mode the path-metric registers hold state metrics, so links
       taken straight from them cannot carry permutation traffic.
     - medium
     - A static mode multiplexer between each path-metric register and its
       link output, inside the link output budget.
     - Testbench run ``turbo`` (interleaved half-iterations use all three
       links); placed timing shows the multiplexer on the link paths.
   * - DR-5
     - A Viterbi block of odd length needs a radix-2 step of the 64-state
       trellis, which needs 16 metrics from two tiles in one cycle.
     - medium
     - Step 0 of an odd codeword is an initialization that loads states 0
       and 32 with its two branch metrics.
     - Testbench run ``viterbi``: odd and even lengths at every rate,
       bit-exact.
   * - DR-6
     - With the idle request and reset registers below the root gate, a
       gated tile never wakes, and at power-up the turbo engines can stay
       gated through reset.
     - high
     - Idle request and reset capture registers on the ungated tap clock.
       The reset, stretched by eight cycles, forces every gate on.
     - Testbench runs ``reset`` and ``modes``; the four-state reset
       check (run ``reset-x-1``), in which every clock-gate enable of the
       tiles is known from cycle 7 and every gate is open through the
       stretch.
   * - DR-7
     - Registered AXI outputs against 600 ps of insertion delay: 750 ps of
       arrival against 628 ps required.
     - none
     - Rejected. The port budgets count from the mean clock arrival at the
       registers, so insertion delay cancels.
     - Sign-off timing and clocks checks at the top; flat timing (run
       ``route-1``: every port path met at SS and FF).
   * - DR-8
     - At P = 13 two alpha vectors and the gamma inputs of two sub-blocks
       take 268 bits against a 256-bit word.
     - high
     - Seven modulo differences per vector and the combined, saturated
       systematic and a-priori value: 242 bits at P = 13 (specification,
       Memories and schedule).
     - Project run ``scripts/run_bench_pmw.sh`` of the model and RTL at
       P = 10 and 13.
   * - DR-9
     - Below M6 the 12 um spine has about 440 vertical tracks for 461 to
       561 nets.
     - high
     - South survivor columns, north symbol and configuration buses and scan
       run on M6 and M7 over the tiles. The spine keeps M3 and M5 for the
       diagonal links.
     - The top's routes (run ``route-1``): the global route stays within
       every gcell edge's tracks and detailed routing ends with no
       violation; the floorplan check holds the layer settings.
   * - DR-10
     - The link paths leave 28 ps for skew between tiles before OCV on the
       branches and tap spread.
     - high
     - 50 ps of the diagonal wire budget is booked as clock allowance; each
       tile holds its path-metric and stage-A registers within 20 ps of its
       mean latency; hold buffers go after the fan-out in the receiving
       tile.
     - The tile's timing with its port budgets (run ``clock-2``), the
       latency window of the link registers (``make check-targets``,
       -10.3 to +8.5 ps) and flat timing of all twelve links (run
       ``route-1``: at least 171.8 ps of setup at SS and 78.1 ps of hold at
       FF).
   * - DR-11
     - A column read is lost when the run enable falls in the next cycle,
       which corrupts up to 64 decoded bits.
     - high
     - Every SRAM wrapper keeps its last read data in a hold register.
     - Testbench run ``stalls``: one-cycle and long back-pressure and
       underflow at every phase of traceback and turbo decoding.
   * - DR-12
     - Beats are accepted for up to three edges after ``rst_n`` falls and
       then wiped, and ``m_axis_tvalid`` stays high in reset.
     - medium
     - Superseded by case 4 of the second review: the ports close through
       registers right after the second edge that sees ``rst_n`` low, one
       cycle before the internal reset starts.
     - Testbench run ``reset``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - At K = 256 a sub-block has one window, so a block's next
       half-iteration starts right after the last backward window of the one
       before and reads extrinsic values that are still in the pipeline.
     - high
     - Windows of 16 steps when W is below 64, and the top keeps at least
       24 cycles between a block's last backward command and its next
       forward command, inserting idle cycles where needed.
     - Testbench run ``turbo`` at K = 256, bit-exact against the model,
       which has no pipeline.
   * - 2
     - Two codewords of unequal length share one input stream and one stall
       enable, so the shorter one's stream stalls the longer, and a single
       codeword hangs.
     - high
     - A codeword pair packet interleaves both streams' items and skips a
       stream whose items are used up. A stream with no codeword runs idle
       steps, which never count as underflow.
     - Testbench run ``viterbi``: lengths 200 and 1000, a single codeword,
       the minimum length.
   * - 3
     - A configuration packet right behind a codeword switches the mode while
       the final traceback still reads the survivor banks.
     - high
     - Configuration, readback and rejected packets wait at the parser with
       ``s_axis_tready`` low until every earlier block has left the array.
     - Testbench run ``packets``: configuration right behind a pair.
   * - 4
     - An asynchronous clear of the synchronizer changes ``s_axis_tready``
       and ``m_axis_tvalid`` inside their neighbours' setup window, and on
       release a waiting beat can reach a tile still in reset.
     - high
     - Reset assertion is synchronized too. Port gating comes from
       registers that close the ports before the internal reset begins and
       open them after the last tile's reset and gate stretch.
     - Testbench run ``reset``: ``rst_n`` at several phases of both ports,
       and a header accepted in the first cycle the port opens.
   * - 5
     - A traceback depth of 64 steps leaves bits near the end of each
       decode block wrong at rates 5/6 and 7/8.
     - medium
     - Traceback depth and decode block of 192 steps (96 updates), which
       still needs one column read a cycle.
     - Model run ``scripts/run_model_check.sh``: error counts at rate 7/8
       against a full-length traceback.
   * - 6
     - The bump positions on which the static IR-drop check depends are
       not given.
     - medium
     - Not built yet. The specification states the bump pitch, offsets and
       supply assignment that the top's grid is fed at and sized for; they
       must be confirmed at chip integration for both array placements.
     - IR-drop sign-off of the top, not run yet.

Findings from model runs
------------------------

Two more faults were found by running the reference model on long series of
noisy blocks. Each changed the plan and got the same treatment as a review
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M-1
     - Alpha restarted at zero at every sub-block start and beta at every
       sub-block end. QPP maps sub-block starts onto sub-block starts, so the
       bits next to an edge got little information from either constituent:
       at K = 2048, log-MAP, 2.0 dB, 45 of 240 blocks had errors, all at
       edges.
     - high
     - Each sub-block edge starts from the neighbouring sub-block's value of
       the previous pass of the same block and constituent, kept in the
       border format and sent between tiles over spare link bits. The same
       runs then gave no block with errors.
     - Model run ``scripts/run_model_check.sh`` (24 blocks of each size, no
       errored block allowed); testbench runs ``turbo`` and ``workload``,
       bit-exact against the model.
   * - M-2
     - With a fixed correction table, log-MAP at P = 10 over-corrects when
       symbols use the scale of P = 12: at K = 256, 2.5 dB, 44 errors where
       max-log-MAP made none.
     - medium
     - The specification states the symbol scale that the table assumes,
       2^(10 - Q) input steps a log-likelihood unit.
     - Model run ``scripts/run_model_check.sh``; testbench run ``turbo``
       uses full-scale symbols at P = 10.

Review of the release 1.3 plan
------------------------------

The plan for spare cells on the routed 1.2 layout was read against the
requirements and the sign-off's documented checks before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SP-1
     - Spare flops added to a routed layout are either unclocked, with the
       clock pin tied, which the timing checks may report, or new clock
       sinks, which reroute clock leaf nets and move arrivals while the
       tile's hold margin is +1.8 ps.
     - high
     - Both kinds were built on a scratch tile and passed the sign-off's
       constrained, clocks and slack checks. The clock sinks changed 78 to
       83 leaf nets. The tied kind was chosen, since it changes no clock
       net.
     - Scratch sign-off runs of both kinds in run ``eco-3``; sign-off of
       ``fec_tile-eco3`` and ``fec_array-eco3``.
   * - SP-2
     - A goal of 0 nets rerouted fails, because the sign-off counts a new
       net as rerouted (run ``eco-1``: 892 rerouted, 422 of them new).
     - high
     - The goal is exactly the new tie nets, 336 in the tile and 150 at the
       top, and no spare joins a clock net. The stage compares every other
       1.2 net's wires and vias with its start and refuses any change.
     - Goals of the 1.3 sign-off; the stage's comparison, seen failing on
       a planted change in run ``eco-3``.
   * - SP-3
     - New tie wires couple to their neighbours, so a bar of no loss at all
       on the worst slacks fails on 0.01 ps.
     - medium
     - Worst slacks within 0.1 ps of 1.2's. Spares keep clear of clock,
       port and near-critical nets on M1 to M5, tie nets stay on M1 and M2
       over their own run of cells, and the clock branches of the registers
       nearest the mean arrival, which set the port budgets' reference, are
       kept 2 um clear: a 0.02 fF change there once moved every port's
       slack by 2.7 ps. Every existing net whose extracted capacitance
       changed is listed with the change.
     - Flat timing and the sign-off of both levels on 1.3 against 1.2
       (``make slack-compare``) in run ``eco-3``; ``reports/spef_compare.rpt``
       of each level.
   * - SP-4
     - The leakage check on 1.3 counts the spares too (about 9 uW at 2% of
       the area), so it prints a figure other than the one listed for 1.2.
     - low
     - The README gives both figures against 1.1, and the check prints
       both.
     - ``make leakage-target`` in the release run of 1.3.

Review of the release 1.4 plan
------------------------------

The plan for a fix in metal only on the routed 1.3 top was read against the
requirements, the records of 1.3 and the sign-off's documented checks before
the work began. The review of 1.3 also found that ``runs/runs.csv`` counted
the start netlist's cells in the routed rows of an ECO level, and that the
section Spare cells offered a resize as a metal-only fix; both are
corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - MF-1
     - A new synthesis of the patched RTL matches the 1.3 netlist only at
       its registers, gives no list of nets to change and builds the new
       cone from cells that are not spare kinds, which changes the base
       layers (1.1's ECO added 302 cells).
     - high
     - The fix is an explicit edit of the 1.3 netlist in spare kinds
       (``eco/poly1-zero.fix``): a NOR2 and a NAND2 of one cluster OR the
       existing zero detect of polynomial 1 into an existing code-2 cause.
       The 1.4 sign-off's ``equiv`` proves the edited netlist equal to the
       patched RTL's synthesis.
     - ``equiv``, ``frozen`` (``base_layers``) and goals of the 1.4
       sign-off; the edit table of run ``eco-4``.
   * - MF-2
     - Each spare group's inputs share one routed tie net. Held, its wires
       reach a reused input pin; rerouted, the sign-off counts it.
     - medium
     - The tie net of the group used is routed again with the changed nets,
       and the goal counts it: exactly five nets rerouted.
     - Goals, routing and LVS checks of the 1.4 sign-off (run ``eco-4``).
   * - MF-3
     - A release run that holds 1.3 by sums has no 1.3 sign-off report or
       flat timing, so the comparison of 1.4 with 1.3 cannot run.
     - medium
     - The release run signs off 1.3 and 1.4 and runs 1.3's flat timing
       (``make flat-compare``). It holds only 1.0 to 1.2, by the committed
       sums of their DEF files (``make release-sums``).
     - ``make flat-compare`` in run ``eco-4``, which found the flat
       setup loss that keeps 1.4 from release; ``make slack-compare`` in
       the release run of 1.4, not yet made to its end.
   * - MF-4
     - Behind a turbo pair the earlier configuration is turbo, so a
       codeword packet after a rejected configuration is rejected with
       code 1 and cannot show the configuration kept.
     - low
     - Behind a turbo pair the next turbo pair is decoded under the earlier
       turbo configuration; behind a Viterbi pair, the next codeword pair
       under the earlier Viterbi configuration.
     - Cases 6 and 7 of the bench's ``poly1_zero`` test, on RTL and both
       netlists in the 1.4 sign-off.
