Mutants
=======

``signoff run signoff/piu.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs every bench on each. The
first run, with the main bench alone, caught 23 of 30 over all modules
(76.7%, bar 85%) and passed the control group. One survivor was the scan-mode
branch of the register reset gate:

.. code-block:: text

   survivor 24 (all): rtl/piu_reset_sync.sv:32: u_reg_reset.rst_n stuck at 1 in
   'scan_mode ? rst_n : chain[1]', in the logic of u_reg_reset.gate_n

The main bench never enters test mode, so a bench of its own
(``tb/piu_scan_reset_tb.sv``, an ``[[extra_bench]]`` of the top) now asserts
each reset with ``scan_mode`` high, eight times across a ``reg_ack`` cycle,
and requires ``reg_ack``, ``in_ready`` and ``out_valid`` to be low 50 ps
later. It passes on the design and fails on a copy with that mutant written
in by hand (``reg_ack is 1 50 ps after reg_rst_n fell in test mode``). The
second run caught 24 of 30 (80.0%) and again passed the control group, in
462 s on 6 cores.

The six survivors left:

.. code-block:: text

   rtl/piu_fma.sv:255       '|normalized[WINDOW-27:0]' stuck at 0 (sticky bit)
   rtl/piu_fp_booth.sv:54   triple[2] stuck at 0 in the negation of a Booth digit
   rtl/piu_fp_add.sv:138    sum_2[4] stuck at 0 in the zero test of the sum
   rtl/piu_fp_half.sv:26    normalized[2] stuck at 0 in the FP16 subnormal shift
   rtl/piu.sv:72            bit 2 of the reset value of started_q inverted
   rtl/piu_fp_csa.sv:41     bit 7 of a carry term stuck at 1 in a CSA tree

The first five datapath ones change low-order bits of a binary32 value,
which the int8 byte shows only when the pair value lies close to a rounding
boundary, or for a subnormal row scale of one particular leading-zero count.
Two samples added to the special set for this (subnormal row scales of
random shift, and biases as large as the scales, with the pair values spread
over the unsaturated range) did not catch any of them in a third run (24 of
30, 322 s on 10 cores). Samples built for each survivor (pair values placed
near a rounding tie, each subnormal shift in every partition) are not
written yet. The arithmetic unit test, which
compares every binary32 step on 3,071 vectors, is not a bench of the top and
does not count here. The miss stands in ``signoff/pending``.

Fourth run
----------

The bench gained probes placed on requantization ties: dense-row biases that
make ``C`` exact and ``y = SCALE*(D + b)`` rounded once, and subnormal row
scales at ``SCALE`` = 2**21, each sample repeated so that it runs in every
partition. With them the mutant check passes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 52 s
   mutants      2 of 3 items passed, 260 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 100.0% by the design's own bench alone, which is what binds at a release

26 of 30 are caught over all modules (bar 26), so the row in the pending list
was removed. Four survivors are left without a better test: the Booth
negation, the adder's zero test, the CSA tree bit (all low-order effects of
the correction terms) and the ``started_q`` reset value, which the scale
transfer masks because it always takes longer than the four-cycle start-up
delay.

Fifth run
---------

We read each of the four survivors in the mutated netlist of the fourth run
and answered two of them with samples from the model, appended to the
special set (``model/gen_cases.py``, which regenerates every file of
``tests/cases/`` byte for byte). The ``special`` run sends the set four times
with a single-row sample between passes, so every sample runs once in each
partition. The set now holds 40 samples.

* ``piu_fp_add.sv:138`` (``u_part1.u_correct.u_c``). The zero test of the
  sum misses only the sum ``0x10``, that is two ulps of the larger operand
  after a cancellation. Six samples make ``w1`` and ``w2`` lie in one binade
  and differ by exactly two ulps: integer row scales, biases of +-1.0, the
  anchor on elements 0 to 31 and the dense row on 32 to 63, so ``D = 0``
  and ``y = C = +-SCALE`` with ``SCALE`` = 1.0 or 8.0. The mutant gives
  ``C = 0`` and a zero byte.
* ``piu_fp_csa.sv:41`` (``u_part0.u_correct.u_la``). A carry bit forced to 1
  adds a low-order bit to the product ``SCALE*u``, which changes ``La`` only
  when the exact product is a tie. Twelve samples make ``SCALE*sa*Ra`` a tie
  whose lower neighbour is even (three values of ``SCALE``), with a dense
  row of -1 so that ``D = -Ra``, ``C = La`` and ``y`` is the rounding error
  of ``La``, of 2**z with z from -1 to 5. The mutant rounds ``La`` up and
  flips the sign of ``y``. Two more samples make the product exact, so that
  ``y`` cancels to an exact zero (this also covers the exact-zero branch of
  ``piu_fma``).

Before the signoff run, we checked the new samples on the bench built over
the fourth run's mutated netlist (``+signoff_mutant=N``, run ``special``):

.. code-block:: text

   no mutant   BENCH PASS, 1835 words in 359 vectors, 19462 clk cycles
   13          MISMATCH sample 21 word 4: expected ...ff, got ...00   BENCH FAIL
   29          MISMATCH sample 28 word 4: expected ...08, got ...f8   BENCH FAIL
   8           BENCH PASS

``signoff run signoff/piu.toml --only lock,design,bench,coverage,mutants``
draws the same 50 mutants and now catches 28 of 30 over all modules (93.3%,
bar 85%) and 20 of 20 in control logic, both survivors 13 and 29 by
``test=special``. The bench passes at both levels (15 of 15 items at the
top, 14 of 14 at the partition). The whole run took 228 s, the mutants
225 s of it.

========================  ==========  ==========
Draw                      Fourth run  Fifth run
========================  ==========  ==========
all modules (bar 26)      26 of 30    28 of 30
control logic (bar 14)    20 of 20    20 of 20
========================  ==========  ==========

Two survivors are left, and no test can catch either of them under the
specified clocks:

* ``piu_fp_booth.sv:54`` (``u_part2.u_correct.u_w2``). The net named
  ``booth_digit[6].triple[2]`` is bit 13 of the multiplier, which is also
  ``triple[0]`` of digit 7. The mutated operand is the one in digit 7's
  negate term, so the mutant sets ``negate[7] = triple[2]`` and differs only
  for the triple 111, a digit of zero. The row of a negated zero is then
  ``(2**25 - 1) << 14`` instead of ``2**25 << 14``, and the negate bit adds
  ``1 << 14`` to row 8, so the sum of the partial products modulo 2**48 is
  the same for every input. The two carry-save rows that are registered
  differ, but their sum, the product, does not. The mutant is equivalent.
* ``piu.sv:72`` (``started_q``). A reset value of ``0100`` raises
  ``partitions_up`` one cycle after the core reset releases instead of four.
  ``in_ready`` also needs the core's valid bit, which the core reset clears
  and only a new capture sets, and the synchronized current bit, which the
  register side raises only after the handshake has closed. With ``clk``
  running, both cannot be high within three cycles of the release. We
  checked this with a PDR proof (SymbiYosys, ``abc pdr``) of the register
  side, the core side, both reset synchronizers and both versions of
  ``started_q``, asserting that ``core_valid & scale_current`` never meets
  a difference in ``started_q[3]``. It passes with ``clk`` toggling every
  step and ``reg_clk`` at any rate up to ``clk``'s, with both resets held for
  their minimum lengths, and also with ``scan_mode`` and ``scan_en`` free.
  It fails when ``clk`` may stop: with ``clk`` held for several ``reg_clk``
  cycles the handshake closes while the core still sees a stale request,
  which it captures in the first cycle after the release. The same
  environment with the assertion weakened to ``core_valid & scale_current &
  started_q[3]`` fails, as it must, so the assumptions are not vacuous. The
  specification gives ``clk`` as the 1.125 GHz core clock and describes no
  stopped clock, so we list this mutant as equivalent under the specified
  clocks, not as caught. The proof is repeated by ``make test-formal`` (see
  the formal test of the started flag below).

With ``+changed`` (the requantization change) the six tie samples with
z = -1 give a zero byte either way, so they no longer tell the CSA mutant
apart. The other six still do. No mutant run was made with ``+changed``.

Formal test of the started flag
-------------------------------

The ``started_q`` survivor (``piu.sv:72``) is equivalent to the design under
the specified clocks, and the formal test of the started flag now repeats
the proof with ``make test-formal``. The mutant is not caught: no bench can
tell it apart while ``clk`` runs, and the mutant check still counts it as a
survivor.

The test reads ``piu.sv`` itself. The ingress, the packer, the bands and the
partitions are black boxes whose outputs are left free, while the reset
synchronizers, ``piu_regs``, ``piu_core_regs``, the clock gates and
``started_q`` are the RTL as written. A property module bound into ``piu``
runs the mutant's register (reset value ``0100``) beside ``started_q`` and
asserts that bit 3 of the two agrees whenever ``core_valid`` and
``scale_current`` are both high, from the first edge at which the core reset
has acted. In the ingress, ``partitions_up`` reaches only ``in_ready`` and
``accept``, and both AND it with those two bits, so the mutant then changes
no output. That last step was read in the RTL and is not part of the proof.

The environment has four named assumptions:

* ``power_on_reset``: both resets are low in the first step, because flops
  power up unknown.
* ``clk_runs``: ``clk`` toggles in every step, as the free-running core
  clock.
* ``rst_length`` and ``reg_rst_length``: a reset is released only after 16
  rising edges of ``clk`` or 4 of ``reg_clk``.

Every other input is free: ``reg_clk``, which may therefore run at any rate
up to ``clk``'s or stop, the scan pins, the register port, and the assertion
of either reset at any time. Flops start from unknown values. This is wider
than the environment of the fifth run, which fixed a minimum ``reg_clk`` half
period and started from zeros. Every task uses ``abc pdr``, which returns
either a proof for all depths or a counterexample. No wide sum is involved,
and a counterexample is replayed into its trace with z3 (``aigsmt z3``), so
no task uses Yices.

The two other tasks show that the harness is not vacuous and what a stopped
clock does. Both also hold the scan pins at rest, so that their
counterexamples show normal operation. Since that only narrows the
environment, the weakened task's failure holds for the proof's environment
too.

============  =====================================  =======  ========  ========
Task          Assertion and environment              Verdict  Steps     Time
============  =====================================  =======  ========  ========
``proof``     bit 3 agrees, as above                 PASS     --        1 to 2 s
``weakened``  ``core_valid``, ``scale_current`` and  FAIL     111-211   4 to 11 s
              ``started_q[3]`` never high together
``stopped``   bit 3 agrees, ``clk_runs`` removed     FAIL     49-88     4 to 8 s
============  =====================================  =======  ========  ========

The figures are the ranges over five runs of ``make test-formal``, the last
with ``HOME`` empty. The steps are those of the failed assertion, and they
vary from run to run because ``abc pdr`` retries on internal time limits. The
whole target took 11.5 to 20.6 s of wall clock. It passes only on these three
verdicts, each counterexample naming its expected assertion. An UNKNOWN, a
timeout (120 s a task), an error or a missing ``sby`` fails it.

In the weakened trace that we read (115 steps) both resets release, a
transfer completes and the start-up delay passes, so ``in_ready`` could
rise. We read two of the stopped traces (49 and 83 steps), which show the
same sequence. The register
side drops its request on a stale acknowledge, one that the core gave before
its reset took effect, and raises ``transfer_current``. ``clk`` is held low
for one or two cycles just before the core reset releases, so the core's
request synchronizer has not seen the request fall. The core captures the
request in the first cycle after the release, with ``scale_current`` already
high, while ``started_q`` is ``0001`` and the mutant's register ``1001``, so
``in_ready`` would differ. The specification gives ``clk`` as the 1.125 GHz
core clock and describes no stopped clock, so the mutant is listed as
equivalent under the specified clocks.

We ran the target once on each of four bad inputs, each a temporary change
that was then undone:

.. code-block:: text

   clk_runs deleted              FORMAL proof: expected PASS, got 'FAIL' with exit code 2
                                 (same_ready failed at step 41, scan pins free)
   weakened assertion always     FORMAL weakened: expected FAIL, got 'PASS' with exit code 0
   true
   timeout 1 s                   FORMAL weakened: expected FAIL, got 'TIMEOUT' with exit code 8
   sby not on the path           FORMAL proof: expected PASS, got 'no verdict' with exit code 127

Not checked: the synchronizers are modelled as ideal flops on a grid of half
``clk`` periods, so a metastable stage that settles either way is not
modelled. The free ``reg_clk`` phase covers some of that uncertainty, not all
of it. The mutant's register is written in the property module from the
survivor's description and is not taken from the mutated netlist.

Release 1.1
-----------

The 1.1 RTL shares the correction datapath (multipliers X and Y and one
adder, scheduled at the pair interval) and prepares anchor terms ahead in
term sets, so the draw holds new mutants there. The top-level testbench
stays locked, and the answers are in the added bench
(``tests/extra/piu_extra_tb.sv``). Two of its runs now send a second set
once the first has drained: ``unit_rounding`` sends ``unit_edges`` and
``anchor_density`` sends ``switch_spacing`` (``tests/extra/README.rst``).

The partition sign-off of trial t1d (``--only design,bench,coverage,mutants``,
with ``-D build`` pointing the netlist files at trial t1's build) caught 23 of 30 over all modules
(76.7%, bar 26) and 19 of 20 in control logic. Seven survivors:

==  ========================  ===================================================  ===========
No  Place                     Change                                               Answer
==  ========================  ===================================================  ===========
31  ``piu_fma.sv:252``        ``u_fma.sticky_4`` stuck at 1                        caught
19  ``piu_fp_lzc.sv:26``      ``u_fma.u_lzc.padded[116]`` stuck at 0 (window bit   caught
                              61 reads as zero)
5   ``piu_fp_mul.sv:39``      ``u_correct.u_y.b_0[28]`` stuck at 1 in the zero     caught
                              test of Y's b operand
3   ``piu_pair_seq.sv:253``   ``queue[0]`` inverted in ``next_buffer``             caught
2   ``piu_fp_lzc.sv:35``      ``u_fma.u_lzc.padded[127]`` stuck at 0 in            equivalent
                              ``partial``
29  ``piu_fp_booth.sv:54``    ``~(triple[1] & triple[0])`` stuck at 1 in Y's       equivalent
                              negate term
30  ``piu_fp_add.sv:46``      ``u_correct.u_add.b_0[29]`` stuck at 0 in            equivalent
                              ``smaller``
==  ========================  ===================================================  ===========

The four that change an output:

* 31. A sticky bit of 1 rounds every tie of y away from zero. Next to a
  positive boundary h = k + 1/2 this never moves the byte, because the
  neighbour below h has an odd significand and the tie goes up anyway.
  Next to a negative one it does: y = -(h + ulp/2) rounds to -h (even) and
  gives -k, the mutant gives -(h + ulp) and -k - 1. ``unit_edges`` makes
  this y with SCALE = 0.5, ``C = La = -h`` and ``P*D = -ulp/2`` for k = 0,
  2, 37 and 100.
* 19. C lands in the fused multiply-add's window with its leading one at
  bit 26 plus the exponent distance of C over P, so window bit 61 leads
  only when C is 35 binades above P. The mutant's count then skips that
  bit, and y loses its leading one. ``unit_edges`` puts C = +-(whole + 1/4)
  34, 35 and 36 binades above P (sb = 2**-24 or 2**-23, Ra = 2048 or
  4096), with a small D so that the product is not bypassed.
* 5. Multiplier Y never sees its b operand as zero, so a zero ba, u, v or
  sb is taken as 2**-127. That shows only with a large a: with SCALE = 2**127,
  Ma and La become 1.0 instead of 0, and P = inf*0 (Ka overflowed) becomes
  inf instead of a NaN. ``unit_edges`` has both, the first with D = 0 and
  y = C = 0, the second with the defined byte and ``SPECIAL``.
* 3. While a sample is generated, the preparation of the next sample looks
  at the running sample's buffer instead. There only anchor 2 can qualify,
  and the current sample's own preparation takes it first, so nothing is
  prepared ahead. The next sample's anchors 1 and 2 are then prepared at
  the switch, which costs three pair intervals and no byte. Four samples
  of F = 27 take 1,416 cycles, inside the specification's 1,420, so the
  workload figure did not fail a run. ``switch_spacing`` sends eight
  samples of F = 27 back to back and requires each vector to leave at most
  1,404 cycles (351 intervals) after the vector four before it.

We ran the two extended runs on t1d's mutated partition netlist
(``+signoff_mutant=N``) before the sign-off runs:

.. code-block:: text

   no mutant   BENCH PASS on both, every spacing 1404 cycles
   31          unit_edges vector 0 word 4: expected ...00, got ...ff              BENCH FAIL
   19          unit_edges vector 16 word 4: expected ...3a, got ...1a             BENCH FAIL
   5           unit_edges vector 32 word 4: expected ...00, got ...14             BENCH FAIL
   3           vector 4 left 1416 cycles after vector 0, more than 1404           BENCH FAIL
   2, 29, 30   BENCH PASS on both

The other three cannot change an output, for any input:

* 2. ``padded[127]`` is bit 72 of the sum's magnitude in the 74-bit
  window. C sits at bits 71:48 at most, so it is below (2**24 - 1) *
  2**48, and the product, 8 times P's significand times D, is below 2**48
  for any 24-bit significand and 22-bit D. The magnitude is then below 2**72, the bit is
  always 0, and the mutant differs only when it is 1.
* 29. The net is digit 7 of Y's multiplier (bits 13 to 15). The mutant
  sets ``negate = triple[2]``, which differs only for the triple 111, a
  digit of zero. Its row is then ``(2**25 - 1) << 14`` instead of
  ``2**25 << 14``, and the negate bit adds ``1 << 14`` to row 8, so the sum
  of the rows modulo 2**48, the product, is the same. This is the argument
  of the fifth run's survivor in ``u_w2``, on the shared unit.
* 30. The zero test of the smaller operand loses exponent bit 6 when b is
  the smaller, so a b of biased exponent 64 (magnitude in [2**-63,
  2**-62)) is taken as zero. For u, b is 64 * ba, whose exponent is 0 or at
  least 109. For C, b is w2, and C changes only when w2 is not below half
  an ulp of w1 and not above w1, so C is below 2**-36 in magnitude. A byte
  other than 0 needs a y of nearly 0.5 in magnitude, so P*D is above 0.49
  and, with D at most 2**20, P above 2**-22. w2 / P is ba * Rb / sa to
  within four roundings, at least 2**-24 / 65504 > 2**-40, so such a pair
  has w2 above 2**-62. A w2 of exponent 64 comes only with y below 0.26,
  where both bytes are 0. NaN, infinity and ``SPECIAL`` take the operands
  before the mutated test.

The same sign-off, ``signoff run signoff/piu_part.toml --only
design,bench,coverage,mutants`` with the same ``-D build``, now
catches 27 of 30 over all modules and passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 280 s
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/piu_fp_lzc.sv:35: u_fma.u_lzc.padded[127] stuck at 0 ...
           note: survivor 29 (all): rtl/piu_fp_booth.sv:54: '~(triple[1] & triple[0])' stuck at 1 ...
           note: survivor 30 (all): rtl/piu_fp_add.sv:46: u_correct.u_add.b_0[29] stuck at 0 ...
           note: survivor 97 (control): rtl/piu_pair_seq.sv:445: u_pair_seq.tail_free inverted ...

At the top, ``signoff run signoff/piu.toml --only
design,bench,coverage,mutants`` draws its own 50. It caught 27 of 30 and 19
of 20 in control logic before these sets. The control survivor was 98,
``candidate_anchor[0]`` stuck at 1 in the ready flag of
``u_part0.u_pair_seq``, so that a pair of an even anchor waits for the
ready flag of the odd anchor's set. Bytes stay right, the spacing goes to
1,500 cycles and ``switch_spacing`` now fails it. The committed added
bench, rebuilt on this run's mutated netlist, passes all five runs with
mutant 98 on and fails ``unit_rounding`` with 8 and 14, the two survivors
that set was written for. The three survivors over all modules are
left, none of them able to change an output:

* 13, ``piu_fp_round.sv:26`` in ``u_part0.u_fma``, the overflow test
  ``exponent == 254 && carry`` stuck at 0. The normal path then packs
  exponent 254 plus the carry and the incremented fraction of all ones,
  which is ``{sign, 8'hFF, 0}``, the word of the overflow path.
* 17, ``piu_fp_mul.sv:38`` in ``u_part0.u_correct.u_x``, a NaN test of X's
  a operand stuck at 0. That operand is sb, sa, SCALE or the La of a set.
  A NaN sb, sa or SCALE is a special input itself, and La is finite unless SCALE, sa or ba is infinite or NaN, since u is below
  2**30, so a NaN there always comes with a special input. Such a pair
  gives the defined byte and ``SPECIAL`` from the input tests, whatever X
  returns.
* 25, ``started_q``, equivalent under the specified clocks (see Formal
  test of the started flag).

===============================  ==========  ==========
Draw                             Before      After
===============================  ==========  ==========
partition, all (bar 26)          23 of 30    27 of 30
partition, control (bar 14)      19 of 20    19 of 20
partition, locked bench alone    22 of 30    22 of 30
top, all (bar 26)                27 of 30    27 of 30
top, control (bar 14)            19 of 20    20 of 20
top, locked bench alone          25 of 30    25 of 30
===============================  ==========  ==========

The locked bench alone catches 19 of 20 in control logic at both levels.
The mutant check took 280 s at the partition and 483 s at the top, both
on 4 cores. The added bench's five runs take 3.6 s together on the RTL in
Verilator (one thread), about 0.6 s more than before (``unit_rounding``
0.33 s, ``anchor_density`` 0.82 s). With the ECO patch's ``piu_requant``,
both extended runs pass with ``+changed`` and fail without it.

Open and not checked:

* Survivor 97 of the partition's control draw has no test that catches
  it. The next section argues that no sequence at the top's ports lets it
  change an output. That is an argument, not a proof, and the mutant check
  still counts 97 as a survivor.
* The five equivalences rest on the arguments above. Sign-off's own proof
  of each was undecided, and it still counts them as survivors. Two of
  them, 13 and 29, are now proved module by module (section Proofs of two
  survivors); 2, 17 and 30 depend on what feeds their module and remain
  arguments.
* The ECO levels' mutant draws now run the added bench on the patched
  tree, which reads the changed words. In the release run clean-7 they
  caught 27 of 30 at both ECO levels (control 19 of 20 and 20 of 20),
  where the locked bench alone catches 23 of 30 (partition) and 25 of 30
  (top). The non-ECO levels in clean-7 gave the figures of the table
  above (the top's 27 with one survivor proved equivalent by sign-off).
* ``switch_spacing`` times only switches between samples of F = 27 whose
  next sample was complete in time. A lost slot at other switches shows
  only where it changes a byte.

Survivor 97: buffer release in the sequencer
--------------------------------------------

.. code-block:: text

   survivor 97 (control): rtl/piu_pair_seq.sv:445: u_pair_seq.tail_free inverted as the
   condition of 'busy_next[tail_buffer] = 1'b0;'

``row_free`` is built from ``tail_free`` itself, so the credits to the
ingress do not change. Only ``busy`` does, and apart from an assertion it
steers only ``fill``, the buffer that the row port writes. With the mutant,
the flag of the buffer whose pair last passed the free stage is cleared in
every cycle without ``tail_free``, and one cycle late at ``tail_free``. The
delay line is not reset, so this holds after a core reset too. Two cases
can leave ``fill`` on a buffer whose sample is still to be read:

* A, the running buffer. Its flag falls once its first pair has passed the
  free stage. When the partition's next sample closes in the other buffer,
  ``fill`` goes back to the running one. If that sample has F = 1, it is
  released one cycle after the running sample's last pair is generated, and
  the credit that it returns fills the running buffer.
* B, a waiting buffer. A sample closed in the buffer whose pair last passed
  the free stage loses its flag in the next cycle. If the other buffer's
  sample is still marked busy at that moment, ``fill`` stays on the waiting
  sample, and the partition's next sample would be written into it while it
  runs.

Case A, with E the cycle in which the running sample's last pair is
generated (``LEAD`` = 8, ``FREE_STAGE`` = 10):

=======  =================================================================
Cycle    Event
=======  =================================================================
E        last pair generated
E+1      F = 1 sample released, ``row_free`` out of the sequencer
E+2      ``row_free`` in the partition's output register
E+3      ``row_free`` in the north band
E+4      credit in the ingress, the next sample opens at the earliest
E+5      ``row_we`` in the ingress register
E+6      ``row_we`` in the north band
E+7      first row write on the SRAM pins, after the partition's input
         register
E+9      last pair issued
E+11     last row read on the SRAM pins (issue + 2), ``tail_free``
=======  =================================================================

A credit becomes a row write in 6 cycles, and the running sample reads its
buffer for 10 cycles after the credit, so the credit alone would put the
first write at the last issue minus 2, in the cycle of a read of the pair
before it. What holds the write back is the output slots. The sample behind
the F = 1 one in that partition is eight samples after the running one, and
``piu_ingress`` opens a sample only while fewer than eight vectors are
outstanding. ``piu_packer`` frees a vector after its last word has left the
bank, and the vector is complete only once its last pair byte is staged, 19
cycles after that pair's issue. With W words to read out, one a cycle, the
first write comes at least 19 + W + 3 cycles after the last issue, and a
vector with a pair has W of at least 5. The probe runs below gave 25 + W.

Case B is a race inside the partition's own stream. The waiting sample's
flag falls only while the other buffer's sample has no pair at the free
stage yet. That first pair reaches the free stage 24 to 27 cycles after its
sample's ``row_done`` reaches the sequencer (anchor 1 is prepared at the
next grid slot, its set is ready 12 cycles later and the pair takes 11 to
the free stage). The partition's next sample is four openings later, and
the ingress opens a sample only after the packer's dense-row buffer has
drained the one before (about 11 cycles for a short sample). With
well-formed samples of F = 1 and 2 back to back, the next ``row_done`` came
44 cycles after the first, 18 cycles after the first pair had passed the
free stage. Holding the first sample open until the next opening beat (a
framing error), with that beat held back 7 or 8 cycles, brought it down to
35 cycles, still 10 cycles after. Even then, the write only meets a read
if the waiting sample runs long enough, since the next sample also waits
for its output slot.

We checked the cycle counts on the RTL and on a scratch copy with that one
condition inverted, with a monitor bound into ``piu_pair_seq`` that reports
every first write of a sample into a buffer and any read of a buffer after
such a write. The probe builds are not kept. Runs were the added bench's
five, the main bench's eleven and nine scratch sets of the added bench's
format: F = 32, 27, 6 or 2 in one partition followed there by F = 1 and
then a short sample, with F = 1 in the other partitions, and short
samples after a drained partition, with and without the framing error
(the opening beat after it held back 0 to 20 cycles, on the mutant only).
Every word matched on both, and every run passed except the two
framing-error sets, whose scratch status checks expected no ``FRAME`` and
failed alike on both. No read followed a new sample's write, and the
assertion ``row write and read on one SRAM`` never fired. The mutant put
18 samples in the other buffer:

=============================  =======  ===================================
Run                            Samples  First write after the buffer's
                                        last read, cycles
=============================  =======  ===================================
``anchor_density`` (added)     8        58 or more
``sizes`` (main)               2        58 or more
``malformed`` (main)           5        50 or more
scratch, F = 6, 27, 32 first   3        28, 49, 58
=============================  =======  ===================================

To see that the output slots are what bound case A, we took the test of
outstanding vectors out of ``room`` in ``piu_ingress``, in scratch copies
of both. On the F = 32 set the RTL then wrote the next sample into its free
buffer 6 cycles after the F = 1 release, two cycles before the long
sample's last issue, while the mutant wrote the running buffer in that
cycle and stopped on the assertion ``row write and read on one SRAM``.

The partition's unit bench (``make test-part``) writes a sample on every
credit and has no output slots, so it runs short samples back to back in
one partition. On the mutant it fails 18 of 85 checks (the first is the
byte of pair (1, 0) of sample 7 of ``sizes``), and it passes on the RTL. It
is not a bench of the partition's sign-off, so it does not change the
count.

This is an argument over the RTL, with the probe runs as examples. No
formal check of the top was run, so it is not a proof, and the mutant
check still counts 97 as a survivor of the partition's control draw (19 of
20 in the t1d run above).

Proofs of two survivors
-----------------------

``make test-survivors`` (in ``make test``, and so in CI) proves two of the
survivors above equivalent to the RTL, each on its own module with every
input free. ``tests/formal/mutant_proof.py`` copies the module's source,
replaces one text that must occur exactly once, renames the copy, and
builds a miter (``tests/formal/miter_round.sv``, ``miter_booth.sv``) whose
one output is high where the two differ. Yosys maps the miter to an AIG
and ABC's ``dprove`` decides it. Only ``UNSATISFIABLE`` (equivalent) or
``SATISFIABLE`` (different), matching the expected verdict, passes; an
undecided run, a time-out (600 s), a missing tool or a text found other
than once fails. Each proof has a near twin, a change beside it that does
alter the result and must be found different, so that a miter comparing
nothing cannot pass. The mutated copies are written from the survivors'
descriptions and are not taken from the mutated netlists.

================  ==================================================  ==========  =====
Run               Change                                              Verdict     Time
================  ==================================================  ==========  =====
``survivor_13``   ``piu_fp_round``: ``exponent == 254 && carry``      equivalent  0.3 s
                  stuck at 0 in the overflow test
``near_13``       the underflow test's ``exponent == 0 && !carry``    different   0.2 s
                  stuck at 0
``survivor_29``   ``piu_fp_booth`` with Y's parameters (24 x 24,      equivalent  65 s
                  unsigned): digit 7's negate is ``triple[2]``
``near_29``       digit 7's negate is ``triple[2] & ~triple[1]``      different   1.8 s
================  ==================================================  ==========  =====

The times are those of one run of ``make test-survivors`` (68 s for the
target) while a clean run's partition was in detailed route.

What each proof covers:

* 13 is equivalent outright: ``piu_fp_round``'s result is the same for
  every input, so no mode and no neighbour can tell it apart.
* 29 is proved for the product: the sums of the two carry-save rows agree
  modulo 2**48, and ``piu_fp_mul`` uses nothing else of them in
  functional operation. The rows themselves differ for a digit of 111,
  and ``tree_1``, which holds them, is on a scan chain, so a capture in
  shift mode would show the mutant. It is equivalent in ``func`` mode, not
  as a stuck-at fault for manufacturing test. The fifth run's survivor,
  the same change in ``u_w2`` of release 1.0's correction unit, is not
  proved here; that multiplier is no longer in the RTL.

The script was seen to fail on four bad inputs, each run once outside make:

.. code-block:: text

   near_13 expected equivalent   MUTANT PROOF bad_expect: FAIL, expected equivalent, dprove found the mutant different (0.3 s)
   text that does not occur      MUTANT PROOF bad_find: FAIL, the text to mutate occurs 0 times in rtl/piu_fp_round.sv, not once
   survivor_29 with --timeout 5  MUTANT PROOF bad_timeout: FAIL, dprove took more than 5 s, undecided
   yosys-abc not on the path     MUTANT PROOF bad_path: FAIL, yosys-abc is not on the path

Sign-off's mutant check still counts 13 and 29 as survivors; these proofs
change no count.
