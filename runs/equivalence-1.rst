equivalence-1: the placed tile against its RTL
==============================================

The netlist of the tile's last stage (placement, ``tile-2``) was checked
against the RTL of commit ``dbb5ea0`` with ``make tile-equivalence``, with
``scan_en`` held at 0 and the scan outputs taken off both sides.

The first job named only the clock. It ended after 1073 s without an answer:

::

    INCONCLUSIVE 2 not_checked no answer, for an x in the golden: no relation
    between the registers was found; a difference may rest on an open bit of
    the golden

The tile resets synchronously through ``rst_n``, and the reference has
unknown bits (``u_alpha.tail_q``). The job now names ``rst_n`` as the reset,
held for 16 cycles, which covers the reset's eight cycles of open clock gates
and its pipeline, and lets an x of the RTL match either value:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; the run starts from a reset, 16 ticks of
    clk: rst_n=0

============================== ================ ================
Figure                         First job        With the reset
============================== ================ ================
Verdict                        no answer (2)    equivalent (0)
Wall time                      1073 s           23 s
Compare points                 none             771
============================== ================ ================

Not checked: the scan path itself (held off), and states that the reset of
16 cycles does not reach.
