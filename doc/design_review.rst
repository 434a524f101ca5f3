Design review
=============

Before the RTL was written, the plan was read against the requirements by
readers who had no part in it, each working concrete cases through it
(ordinary operation, limits and errors and mode changes, budgets). A second
reading later added the cases S1 to S4, which concern the scale crossing,
the framing and the resets, and the review of the requantization ECO added
S5. The review of release 1.1, which recovers area and power in the
partition, read its plan against the requirements, the rest of the plan and
the built release 1.0, and added R14 to R18. Every finding was fixed in the
plan or in the specification. The table gives the failing case, its
severity, the fix and the test or run that covers it. Bench runs are named
by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An int4 sample at 16 lanes reads the next anchor's single word in the
       slot of the next pair's row read, so each of 26 anchor changes costs a
       cycle and F = 27 takes 1,430 cycles.
     - high
     - An int4 anchor word is read twice, in the two idle slots an int8
       refill uses (one cycle before and one after the new anchor's first
       issue), keeping elements 0 to 31 and then 32 to 63.
     - ``test=workload_int4`` and ``test=workload_mixed``, each printing the
       throughput figure
   * - R2
     - A sample whose row 0 is int8 and rows 1 to 26 int4 is read in one
       format, so all 351 bytes are wrong with no status.
     - high
     - The format is per row: a 32-bit int4 mask a row buffer, written with
       the metadata. An int4 dense row is sign-extended to 64 bytes.
     - ``test=workload_mixed``, ``test=sizes``
   * - R3
     - Reading the metadata at the pair's issue and a plain array multiplier
       put P and C at cycle 11 and the byte at cycle 22.
     - high
     - The metadata is read ahead of the issue by a fixed lead, the
       correction terms are a pipeline of their own, and the multipliers are
       Booth encoded and timed in the kit at SS before the datapath froze.
     - The depth test (every pair exactly 19 cycles from issue to its
       staging word), the assertion in ``piu_part``, placed timing at SS
   * - R4
     - A sample with F = 1 has no pair, so no byte closes its vector and
       egress stalls.
     - high
     - The packer closes a vector by byte count, 64 + F(F-1)/2, with F from
       the ingress. The sequencer frees an F = 1 buffer at once.
     - ``test=sizes`` (F = 1, 2, 32 and back-to-back samples of different F)
   * - R5
     - A missing last flag merges two samples, and every later vector is one
       sample late.
     - high
     - Framing rules: a first beat of row 0 always opens a sample, every beat
       is checked, the first bad beat closes the sample and sets
       ``STATUS.FRAME``, and beats are dropped up to the next row 0.
     - ``test=malformed``
   * - R6
     - After a core reset a sample in the first cycle uses the default scale,
       because the reload crosses two domains.
     - high
     - A core-side valid bit, cleared by the core reset and set by the next
       transfer, holds ``in_ready`` low until the copy is loaded.
     - ``test=reset_core``, ``test=reset_both``
   * - R7
     - A reset that falls just after a clock edge leaves ``in_ready``,
       ``out_valid`` or ``reg_ack`` high for one more edge, and the sender
       counts a transfer that the reset drops.
     - high
     - The three outputs are gated by an asynchronously asserted reset chain
       of their own domain.
     - Handshake monitor in every run, reset runs at random times
   * - R8
     - An FP16 subnormal bias treated as special gives a defined byte where
       the formula gives 85.
     - high
     - Subnormals are converted exactly. Only infinite or NaN inputs and NaN
       results give the defined byte and ``STATUS.SPECIAL``.
     - ``test=special``, the arithmetic unit test on the model's vectors
   * - R9
     - The top's grid designed with power-less partition abstracts carries a
       fifth of the real load.
     - medium
     - The top's grid analysis adds each partition's power at its M6 pins.
     - Sign-off ``ir`` of a top routed on the grid trial's partition, with
       each partition's power at its M6 pins: 0.55% VDD and 0.51% VSS
       against the top's 2% (run record "Power grid and static IR drop");
       clean-2 had read 23.6% before the grid change. The clean run
       clean-4 read 0.79% at the top and 0.25% in the partition (worst
       net, sign-off ``ir``), and the release run clean-6 0.79% and 0.23%
   * - R10
     - An int8 dense row is four 128-bit words that reach one single-port
       bank in two cycles while partitions also write.
     - medium
     - A four-word dense-row buffer drains into the bank around partition
       writes.
     - ``test=stalls``, ``test=workload_int8``
   * - R11
     - A later sample's scale and F arrive while an earlier one runs on the
       same partition, and one copy gives the earlier one the wrong values.
     - medium
     - Current and next copies of the per-sample values in each partition,
       one for each row buffer.
     - ``test=scales``
   * - R12
     - A 5 um south band has about 137 tracks for about 150 wires.
     - medium
     - South band 7 um, scan pins on the south edge beside their chains. The
       north band is 17.28 um, because at 14 um the shared row bus
       overflowed over the inner partitions' band registers.
     - Global route of the top after placement: no horizontal overflow, 224
       vertical left on one net (run record "Placement on the 5:1 strip");
       clean-2's top routed globally with no overflow on any layer and
       detailed-routed to GDS, and clean-6's top passed sign-off
       ``routing`` and ``drc``
   * - R13
     - Hold buffers on the 634 macro inputs, taps, the tree and repair push a
       core sized from synthesized area above 54%.
     - medium
     - The core is sized for the final routed utilization, with the growth
       derived in the plan.
     - Clean-2's final partition measured 52.3% (10,659 um2 in a core
       160.272 um wide), and the growth terms were derived again from it;
       trial-1's routed partition on the resized core (155.52 um) measured
       53.5% at its final stage, inside the 53.5% to 55% the outline asks;
       the release run clean-6 measured 53.5% at sign-off
   * - S1
     - A core reset alone with ``SCALE`` unchanged: the register side sees
       no difference and starts no transfer, so the core's valid bit stays
       low and ingress hangs.
     - high
     - The core's valid bit returns to ``reg_clk`` through a synchronizer,
       and the register side repeats the transfer while it reads low.
     - ``test=reset_core``
   * - S2
     - ``reg_rst_n`` released first, ``SCALE`` written while the core is in
       reset: the core takes the pending default transfer and a waiting
       sample uses the default scale.
     - high
     - ``in_ready`` also needs the register side's "current" bit, seen
       through a synchronizer, and ``STATUS.PENDING`` tells software when a
       write applies.
     - ``test=reset_both``
   * - S3
     - A sample closed before row 0 is complete has F = 0, which the packer,
       sequencer and model could each read differently.
     - medium
     - Such a sample closes as F = 1, with the missing dense elements zero,
       in the specification, model, ingress, packer and sequencer.
     - ``test=malformed``
   * - S4
     - An asynchronously asserted reset reaches the D logic of synchronous
       reset flops inside their setup window, so a scale transfer can be
       caught half reset.
     - high
     - Each domain has two chains: an asynchronously asserted one that gates
       only ``in_ready``, ``out_valid`` or ``reg_ack``, and a plain
       synchronizer of the raw reset for every synchronous reset flop.
     - The sign-off command's crossing check on the placed top: the raw
       resets reach only the reset chains' first stages (run record
       "Reset and crossing structure")
   * - S5
     - ``SCALE`` = +inf, ``sa`` = ``ba`` = 1.0, ``Ra`` = 0,
       ``sb`` = ``bb`` = -1.0, ``Rb`` = 1 and ``D`` = 1 give ``y`` = -inf
       with an infinite input. Two rows of the requantization table match,
       ``y = -inf`` (-127) and an infinite input (0), and the table does not
       say which one wins. The model and ``piu_requant`` give 0 and set
       ``SPECIAL``.
     - low
     - In the requantization table of the change, the rows ``y = +inf``
       and ``y = -inf`` hold only with finite inputs, and a sentence under
       it says that an infinite or NaN input gives the defined byte whatever
       ``y`` is.
     - The arithmetic unit test (27 vectors with an infinite or NaN input
       and an infinite ``y``, 10 of them -inf) and the ``requant`` set
       (one such pair)
   * - R14
     - The unit benches of release 1.0 drive ``piu_correct`` with a new
       vector every cycle and expect each result exactly 14 cycles later,
       and the partition unit bench steps on every input of the correction
       unit, so a unit that takes one pair an interval fails ``make ci``.
       With the top-level testbench locked, a mutant that survives in the
       rewritten correction unit or sequencer could not be answered there.
     - high
     - The top-level testbench and its case files stay as they are, so they
       judge release 1.1 as they judged 1.0. Unit benches of modules whose
       interface changed are rewritten with ``arith.hex`` as their
       reference, and the ECO patch's hunks on them are made again. New
       hazards and survivors get tests in an added bench of the same top,
       and what the top-level testbench cannot judge is listed with its
       reason.
     - ``make ci`` with the rewritten unit benches (to be added), and sign-off
       coverage and mutants with the added bench ``tests/extra/piu_extra_tb``
   * - R15
     - Anchor terms for anchors 1 and 2 of sample n+4 are prepared during
       sample n, before the switch. With ``SCALE`` 1.0 for sample 0 and 0.5
       written before sample 4, pair (1, 0) of sample 4 with
       ``sa`` = ``sb`` = 1, ``ba`` = ``bb`` = 0, ``R`` = 0 and ``D`` = 40
       gives 40 where 20 is due, if the terms take a copy of ``SCALE`` that
       is swapped at the switch.
     - high
     - A term set belongs to a row buffer and takes that buffer's own
       ``SCALE`` register, which is loaded with the buffer's ``row_done``.
     - ``test=scale_switch`` of the added bench (a ``SCALE`` change between
       two samples of one partition, with F = 2, 3 and 27)
   * - R16
     - An anchor with ``sa`` = +inf and ``SCALE`` 1.0 gives Ka = La = +inf
       and Ma = 0, the same terms as a finite anchor whose Ka and La
       overflow (``SCALE`` 2**127, ``sa`` = 2). The first must give byte 0
       with ``SPECIAL`` set and the second 127 without it, so the terms
       alone cannot decide the byte.
     - high
     - Each term set carries the anchor's input-special bit (``os``,
       ``sa``, ``ba``), and a pair's special output is that bit or'ed with
       the test of ``sb`` and ``bb``.
     - ``test=anchor_special`` of the added bench (infinite anchor inputs
       and their finite lookalikes, each reused over several pairs)
   * - R17
     - About 1,950 hold cells sit on the partition's input ports, so a
       target of 2,000 leaves about 50 for the macro inputs, some 4,400
       scan links and every internal path, and a core sized for that
       target would end above 55%.
     - medium
     - The hold cells of release 1.0 are counted by endpoint class first,
       and each class is treated at its cause: chains ordered so that a
       link joins flops of one clock leaf or branch, and input port
       registers tapped early in the tree within the skew bar. The target
       is 3,000, and the core is sized for the count expected.
     - Hold cells by class before and after, in the run record of the hold
       work (to be added) beside "Release 1.0 by cause"; the utilization
       check of the final partition (53.5% to 55%)
   * - R18
     - Each partition SRAM's view charges its clock energy on every edge
       whatever the enable, so the four macros take about 19.6 mW of the
       partition's 35.2 mW (with the 7.0 mW that sign-off adds), and the
       correction change alone saves about 3 to 4 mW, far from the 28 mW
       target.
     - medium
     - Each SRAM's clock is gated by its access enable inside its wrapper,
       by a clock-gate cell with its test enable on ``scan_en``. The saving
       is an estimate, because the view is typical only.
     - Power by group (macros, correction, lanes, tree, hold cells) before
       and after from sign-off's instance power: the release 1.0 half is
       in "Release 1.0 by cause", the release 1.1 half is to be added
