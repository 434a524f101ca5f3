Design review
=============

Before the RTL was written, the plan was read against the requirements by
readers who had no part in it, each working concrete cases through it
(ordinary operation, limits and errors and mode changes, budgets). A second
reading later added the cases S1 to S4, which concern the scale crossing,
the framing and the resets, and the review of the requantization ECO added
S5. The review of release 1.1, which recovers area and power in the
partition, read its plan against the requirements, the rest of the plan and
the built release 1.0, and added R14 to R18. Every finding up to R18 was
fixed in the plan or in the specification. A later review of the plan's
section "Correction datapath" against the specification and the RTL worked
its cases cycle by cycle, by hand and in simulation, and added R19 and R20.
The partition's unit bench answers R19, and the plan is corrected for R20.
The review of release 1.2, a metal-only ECO that marks each pair without a
value, read its section of the plan against the requirements, the rest of
the plan and the built release 1.1 with its ECO scripts, records and
sign-off files, and added R21 to R23, which were fixed in the plan. The
cases that these two later reviews worked without finding a fault are
listed after the table. The review of the 1.25 GHz grade's plan read it
against the requirements, the released flow, its records and the sign-off
files, and added R24 to R27, which were fixed in the plan (see the document
"1.25 GHz grade"). The table gives the failing case, its severity, the
fix and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``).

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
     - ``make ci`` with the rewritten unit benches (``make test-arith`` and
       ``make test-part``), and sign-off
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
     - Hold cells by class before and after: "Release 1.0 by cause" and
       "Release 1.1 trials" (5,325 to 2,161 at the clock stage, 2,073
       routed in trial t2); the final floorplan check (53.5% to 55%
       utilization, at most 3,000 hold cells)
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
       in "Release 1.0 by cause", the release 1.1 half (trial t2) in
       "Release 1.1 power by group": 25.02 mW in all, SRAMs 9.89 mW (the
       gates about 9.8 mW of the 9.95 mW saved, an estimate), clock tree
       3.37 mW. The correction's own power rose from 2.29 to 2.85 mW
       instead of falling, for half its cells, and the cause is not
       traced
   * - R19
     - Two paths of the correction datapath are never taken from the top's
       ports, so no bench of the top judges them: term sets of the next sample
       prepared while a sample with F = 2 or 3 runs, and the preparation of
       a ready sample while the sample ahead of it waits for its sets (two
       samples ready, none started). Over the 11 runs of the top-level
       testbench and the 4 of the added bench at commit a2d255e, 378
       switches follow a sample of two or three rows, none of them finds
       anchor 1 of the next sample prepared before the last pair of the one
       before, and the second path never occurs. So ``test=scale_switch``
       judges a set prepared ahead under a new ``SCALE`` only after F = 27
       (6 of its 16 switches).
     - low
     - None in the design, since a probe bench at the partition's row-write
       port took both paths with no fault (69 of 205 switches after F = 2
       or 3 prepared ahead, with ``SCALE`` 2.0, 0.5, 1.0 and 0.25 in turn,
       21,135 bytes as the model's). The partition's unit bench, which sends
       every sample to one partition, is where these paths are judged.
     - ``make test-part`` at commit 12b2e09, which checks each pair's set
       contents and ``SCALE``. Over its sets, 31 switches after F = 2 or 3
       find the next sample prepared ahead (8 under a new ``SCALE``), and
       82 preparations are made behind a waiting sample, as a monitor of
       the sequencer around the bench counted (not kept)
   * - R20
     - The plan says that the first pair of anchor 1 always carries a
       preparation, so that its interval fills all eight multiplier slots.
       A sample with F = 2 or 3 has no anchor 3, so its (1, 0) carries no
       preparation of its own. In an F = 3 sample that arrives at an idle
       partition, anchors 1 and 2 are prepared in the items of cycles g and
       g + 4, and (1, 0) in cycle g + 12 takes four of the eight slots, or
       all eight only when anchor 1 of the next ready sample rides on it.
     - low
     - The plan is to say that (1, 0) carries the preparation of anchor 3
       when the sample has one (F of 4 or more). The pool is sized by the
       item, which carries at most one pair and one preparation, so no size
       or schedule changes.
     - The pool assertions of ``piu_correct`` (no two steps on one unit in
       a cycle) in every bench run
   * - R21
     - The requantization ECO changed the next state of ``out_byte[0]``
       alone, yet mapping a fresh synthesis of the requantizer onto the
       routed gates rewired all nine D pins of its output register and
       rebuilt 200 of the 257 gates (25 cells added, 35 removed, 103
       resized and 21 moved in clean-7). The marker change made the same way
       needs new and resized cells, which a metal-only ECO cannot have, so
       ``base_layers`` of ``[frozen]`` and the goal of 0 changed cells
       fail.
     - high
     - The patch is made at one pin. The D net of ``out_byte[7]_reg`` and
       that of ``out_special_reg``, which carries ``defined``, are joined
       through a free NOR2 and inverter of the nearest spare cluster, and
       the stage fails if any other pin changes. The patched RTL's
       synthesis is read by the equivalence check alone.
     - The metal ECO stage's comparison of pins and cells with its start
       (trial t3: the six pins of ``spare_4_2``, ``spare_4_4`` and the D
       pin, 0 of 104,823 cells changed); sign-off of
       ``piu_part_metal_eco``: ``frozen`` with ``base_layers``, the goal
       ``eco_changed_cells`` at 0, and ``equiv`` against the synthesis of
       the twice-patched RTL
   * - R22
     - The flow's ECO routing clears every non-default rule, clock nets
       included, rips up every net it touches and runs a full detailed
       route, in which the router may move neighbouring wires and the clock
       trunks on M4 to M6. A single moved trunk breaks ``frozen`` layers
       from V4 up and shifts clock arrivals, where port register skew has
       2.8 ps to spare and flat timing about 4 ps.
     - medium
     - The changed nets are routed on M2 to M4 in a scratch session read
       from the DEF, with every other net held as special wiring, and their
       wires are replayed into the database. Before sign-off the stage
       compares the layers from V4 up, the clock arrivals (1 ps tolerance)
       and port register skew with the start.
     - The stage's comparison (trial t3: no layer from V4 up changed,
       largest arrival shift 0.014 ps at SS over 4,361 clock pins, port
       register skew 41.6 ps at SS before and after); sign-off ``frozen``
       with the layers V4, M5, V5 and M6, and ``clocks``, at both metal ECO
       levels; flat timing with the metal ECO partition
       (``make metal-checks``)
   * - R23
     - The fail leg of ``make eco-check`` expects every run of
       ``ECO_TESTS`` to fail on the older RTL, but the workload, sizes,
       scales, malformed and stalls runs hold no defined byte and give the
       same words under both rules. Its frozen-RTL leg takes
       ``piu_requant.sv`` from the frozen tree, which fails on rounding
       and so never runs the requantization ECO's RTL.
     - medium
     - For the marker ECO, the runs whose cases set ``SPECIAL`` must fail
       on the requantization ECO's ``piu_requant.sv``, taken from the first
       patched copy, and every other run must pass on both.
     - ``make eco-checks`` in ``make signoff``: ``eco-check`` for the
       requantization ECO and ``eco-check-marker`` for the marker ECO,
       which sorts the runs from the case files (``special``, ``requant``,
       ``resets_core``, ``anchor_special`` and ``unit_rounding`` must fail
       on the older RTL)
   * - R24
     - The released depth is 19 of the 21 cycles that the requirements
       allow, and only the throughput's 16 spare cycles were named. A stage
       added in the fused multiply-add, one in the lanes and one more band
       register on the result streams give 22 cycles while the partition's
       own assertion passes at its new value and the throughput does not
       move, so the miss would show only at the end of the release run.
     - high
     - The depth of 21 is a target of the grade. At most two stages can be
       added on a pair's path across both levels, and the trial record
       shares them out among the path classes before any RTL change.
     - ``make test-depth`` on the grade's RTL (every pair, at most 21
       cycles), in ``make signoff-1250``; the trial record's share of the
       two cycles
   * - R25
     - Grade changes written into the shared tree break what is released.
       The requantization patch applies with no fuzz and both patches
       rewrite ``piu_requant.sv``, so a stage added there stops both ECO
       copies and the grade's own source. A grade parameter cannot be set,
       because sign-off takes the hardened block and the bench with no
       parameter override. A flow setting changed in a shared stage script
       rebuilds the released partition differently, and a netlist
       comparison never runs those scripts.
     - high
     - The grade is built in a tree of its own from the released files, both
       locked patches and the grade's copies under ``grade/tree``; an RTL
       change is a third patch applied after the two locked ones. Every file
       that release 1.2's six configurations read is unchanged against
       7dac8c8.
     - An empty ``git diff 7dac8c8`` over those files at the grade's
       release commit, in its record; both locked patches still apply under
       ``make signoff``
   * - R26
     - The sign-off bar on port register skew falls to 40.0 ps at 800 ps, and
       the released partition reads 41.6 ps. The excess comes from the
       clock stage aiming input port registers early for hold within a
       window written as 44.4 ps, so new leaves with that constant fail
       again, and a window of 40 ps gives those registers less early aim
       than the about 57 ps at SS that they need to hold without delay
       cells.
     - medium
     - The grade's clock stage takes its port window from the SDC's period.
       The input hold delay that the smaller aim adds is budgeted within the
       partition's inside port budget and in the core sizing.
     - Sign-off ``clocks`` on ``piu_part_1250`` (port register skew at most
       40.0 ps at every corner); hold cells by endpoint class in the
       grade's run record
   * - R27
     - CI passed in 847 s on release 1.2's landing, and the ECO bench
       checks were kept out of it for their time, mostly in builds of the
       top-level testbench. The grade's bench builds that testbench again
       on a patched tree, and with its own coverage and mutants it would
       take CI well past its aim of 20 minutes.
     - medium
     - CI adds only the grade's top-level sign-off bench (``lock``,
       ``design`` and ``bench``, run in the grade's tree). Mutants and
       coverage of the grade run in ``make signoff-1250``.
     - CI's time on the landing that adds the grade

Checked and not reported
------------------------

The review of the correction datapath worked these cases on the RTL of
commit 16e9528 and found no fault in them. Besides the hand analysis it ran
a probe bench that drives the partition at its row-write port and checks
every byte against the model, and the top-level testbench and the added
bench of commit a2d255e with a monitor of each partition's sequencer.
Neither probe is kept.

* At 16 lanes, (1, 0) with the preparation of anchor 3 and (2, 1) with
  that of anchor 4 each fill the four slots of both multipliers and two of
  the adder, (2, 0) fills half, and the set of anchor 3 is ready for (3, 0)
  exactly 12 cycles after its preparation, with no pool assertion firing in
  any run.
* At a switch after a sample of F = 27 to 32, anchors 1 and 2 of the next
  sample of the partition were prepared in the first free items after its
  ``row_done``, about 1,300 cycles ahead in the F = 27 sets. Of the 96
  switches of the 15 top-level runs in which the next sample was ready
  before the last pair of the sample before, 95 had (1, 0) 4 cycles after
  that pair, and the other one (F = 32 to 3 in ``test=anchor_density``)
  had anchor 1 prepared only 4 cycles before it and lost one interval, as
  the plan allows for a sample that is not complete in time.
* Short samples back to back at the partition's ports (F = 2 then 2 and
  F = 3 then 2, both buffers written before the first pair) switched with no
  idle interval, and at the top they never come back to back, because
  sample n + 4 can be written only once sample n - 4 has freed its buffer,
  and a short sample n ends before n + 4 is complete.
* With F = 32, then F = 1, then F = 2 in one partition, the F = 1 sample
  waits in the queue with nothing prepared until the last pair of the
  F = 32 sample is generated and is then freed at once, and the F = 2
  sample, written after that, is prepared on arrival (24 cycles from the
  last byte of F = 32 to the first of F = 2 at the partition's ports, 9 on
  release 1.0, and 88 cycles in ``test=anchor_density``).
* A sample with F = 1 prepares nothing and its ``row_done`` clears only its
  own buffer's count and ready flags, so the sets of the sample in the other
  buffer are untouched whether that sample runs, waits at the head or is
  queued behind it.
* At F = 32, anchors 1 to 31 take sets 2b + (k mod 2) in turn, the five-bit
  count of prepared anchors reaches 31, and the anchor number that wraps to
  0 after the last pair is never read, because generation stops there.
* A set never takes another sample's ``SCALE``, because a preparation reads
  its own buffer's register in its cycles 3, 4 and 10, and that register
  changes only at the buffer's next ``row_done``, at least 23 cycles after
  the buffer's last preparation. The bytes matched the model in a sweep at
  the partition's ports (F = 27, 3 and 2 followed by F = 2, 3 and 27, the
  second written at each of the last 17 bytes of F = 27 or at any byte of
  F = 3 and 2, 138 runs) and in the 18 switches of the
  top-level runs that prepared ahead under a new ``SCALE`` (6 in
  ``test=scale_switch``, 8 in ``test=anchor_special``, 4 in
  ``test=scales``).
* The special bit goes into the anchor's own set with La in the anchor's
  cycle 14 and is read by each pair in its cycle 4, between its reads of La
  and Ma, so a pair of the set's old anchor in the cycle of the new anchor
  input still reads the old bit.
* ``test=anchor_special`` drives 62 special anchor inputs, 47 of them
  reused over two or more pairs, with 16 sets that go from a special anchor
  to a finite one and 18 the other way, ``test=special`` reuses NaN anchors
  over three and four pairs, and the probe sent infinite and NaN ``sa``,
  ``ba`` and ``SCALE`` against lookalikes with ``SCALE`` 2**127 in 12 runs
  (2,121 bytes each, 738 of them defined), all as the model's.
* Core resets of 16 cycles at each byte of an F = 27 sample in each of four
  phases (1,408 runs), from the write of the next sample to 27 cycles after
  its ``row_done``, while its preparations were in flight (108 runs), and
  at three random
  times in each of 61 random streams left no wrong byte after the release,
  with the next sample written from the first cycle after it, because the
  reset clears the ready flags, prepared counts and valid pipelines and so
  every set is prepared again before a pair reads it.
* An Icarus run of the partition from unknown flops and SRAM words gave the
  model's bytes for five stimulus sets (2,503 bytes) and three reset cases,
  so no pair reads a set that was not written since the first reset.
* With ``scan_en`` high for 1 to 100 cycles in mid-sample, in RTL where
  every clock gate then opens, the term sets, the input banks and each
  buffer's count and ``SCALE`` registers load whatever is at their inputs,
  so up to 40 bytes went wrong or the ``SCALE`` assertion of
  ``piu_correct`` fired. A core reset of 16 cycles afterwards gave the
  model's bytes for every later sample, since nothing that a pair reads
  survives the reset unwritten, and by the same reasoning a real shift,
  which replaces every flop, needs only that reset.
* After an idle partition a sample's first byte came 39 to 41 cycles after
  its ``row_done``, against 27 on release 1.0, within the plan's 11 to 14
  cycles of added lead. A stream of short samples at the partition alone,
  limited by its two credits, ran slower (two F = 2 samples every 32 cycles
  against 20), while the added bench's four runs took 5,065, 7,666, 3,061
  and 6,416 cycles against 5,031, 7,576, 3,038 and 6,394 on release 1.0,
  and the workload stayed at 1,404 cycles for four samples.
* At 32 lanes the plan's schedule holds when worked slot by slot. Each
  input uses each unit at most once in an odd and once in an even cycle, so
  inputs on different grid cycles never meet, and a pair reads La in its
  cycle 6 against the write in cycle 14, which gives the lead of 10 cycles.
  Anchor g + 2 can take the set of anchor g - 1, whose last pair is in the
  interval before, so three sets a buffer suffice. At F = 27 the 351 pairs
  and 26 refill intervals need 1,508 products, exactly two multipliers over
  754 cycles, with anchors 1 and 2 of the next sample prepared in the
  refill intervals of anchors 25 and 26 (53 and 27 intervals before the
  switch) and anchor 3 in the switch interval.
* The plan names F = 2 as the sample after which the next one cannot be
  prepared in time at 32 lanes. The same holds for any sample too short for
  its successor to be written before the refill interval of its anchor
  F - 2, below about F = 6 for a successor of two int4 rows and F = 10 for
  one of 27 int8 rows, and the plan's case of a next sample that is not
  complete in time covers these.

This review did not run a gate-level or four-state simulation of a release
1.1 netlist, scan shift through its chains, coverage or mutants with the
added bench, or the rewritten unit benches. The 32-lane schedule was worked
by hand only, since it is not built.

The review of release 1.2's plan worked these cases through the plan, the
requantization ECO's RTL and the release 1.1 scripts, records and sign-off
files, and found no fault in them:

* Every input class that gives the defined byte (an infinite or NaN
  ``sa``, ``ba``, ``os``, ``sb`` or ``bb``, or a NaN ``y``) gives
  ``8'h80`` with the change. Once the requantization ECO is in, no finite
  ``y`` gives -128, and the lowest byte, which ``-inf`` also gives, is
  ``8'h81``.
* The int8 dense row does not pass through the requantizer and may carry
  -128, and an int4 dense element of -8 arrives as ``8'hF8``, so the marker
  can hold in the pair section only.
* Samples with F = 1, samples closed early, pad bytes, the result band and
  the packer carry the byte through unchanged, and no assertion expects a
  zero byte with ``res_special``.
* ``out_byte`` has no reset, and neither the output register's clock gate
  nor its scan path changes.
* Each spare cluster contains a NOR2 and an inverter.
* With two small spare gates and their wires, setup at SS was estimated to
  keep about 30 to 70 ps of the requantization stage's +133.0 ps in
  clean-7, and hold can only gain.
  The stage in trial t3 measured +152.7 ps before and +113.4 ps after on
  ``out_byte[7]``, and hold at FF +44.4 ps before and +56.9 ps after.
* The partition's abstract LEF is written with its occupied layers bloated,
  so wires changed on M2 to M4 leave it, the pins and the outline as they
  were.
