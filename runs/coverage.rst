Coverage
========

The sign-off command measures line and branch coverage of the RTL over every
run of the bench (the eleven runs of ``tb/piu_tb.sv`` and, at the top, the
``scan_reset`` run of ``tb/piu_scan_reset_tb.sv``). A module's instances
count as one, so the four partitions are measured together. The bar is 90%
of lines and 90% of branches at each level. CI runs the check in
``make test-bench``, one sign-off run per level:

.. code-block:: text

   signoff run signoff/piu_part.toml --only lock,design,bench,coverage --out build/signoff/bench_piu_part
   signoff run signoff/piu.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_piu

The partition has no bench of its own. It is measured in the top's bench,
as ``piu_tb.dut.u_part0`` to ``u_part3``.

Results
-------

The first runs, with the bench and test sets as they stood, already passed
at both levels. Two places were not reached:

.. code-block:: text

   rtl/piu_fma.sv:293        piu_fma       if  else if (exact_zero_4)
   rtl/piu_pair_seq.sv:162   piu_pair_seq  if  if (row_done && queue_count == 2'd1 + 2'(pop)) begin

The first is the exact zero of the fused multiply-add, a nonzero product
that cancels ``C`` exactly. Two samples in the special set now give it
(``y = P*D + La`` with ``D = -Ra`` and an exact ``La``, see the mutant
record). The second is excluded, for the reason below. The second runs,
with the new samples and the exclusion, reach every counted point:

==========  =============================  =============================
Level       First run (lines, branches)    Second run (lines, branches)
==========  =============================  =============================
piu_part    99.1% (458 of 462),            100% (460 of 460),
            98.7% (156 of 158)             100% (156 of 156)
piu         99.6% (935 of 939),            100% (937 of 937),
            99.4% (358 of 360)             100% (358 of 358)
==========  =============================  =============================

The second runs were the two commands above with ``--out
build/signoff/cov_piu_part`` and ``build/signoff/cov_piu``. Both benches
passed (14 of 14 items at the partition, 15 of 15 at the top). The
partition's run took 61 s and the top's 228 s, of which the mutants took
225 s. Coverage itself took 59 s and 73 s, beside the bench, whose runs
together take 24 s of simulation.

Exclusion
---------

Both configurations carry the same exclusion, in their coverage section:

======================  ============================================================
Place                   Reason
======================  ============================================================
``piu_pair_seq``,       Unreachable from the top's ingress: a ready sample waits at
second entry of the     the head only while the partition's other buffer is still
ready queue             busy, so no further sample can be written behind it.
======================  ============================================================

In more detail, a sample at the head of the queue is popped by its first
pair, at most three cycles after the last pair of the sample before it. That
sample's buffer is released only when its last row read is on the pins,
later than that, and a sample with F = 1 is popped as soon as no sample is
generating. So a second ready sample never meets a waiting one in a
partition with two buffers. This rests on reading the sequencer. No
assertion or proof checks it.

Not covered
-----------

* Five points in constant functions, or in code that parameters switch off,
  are not counted by the check.
* Toggle coverage is not measured, because all the RTL is hand-written with
  procedures and branches. The SRAM models, the clock-gate cell model and
  the benches are not measured.
* Coverage is taken on the RTL only, not on the synthesized or final
  netlists.
* The partition's figures come from the top's bench alone, so partition
  inputs that the top never drives (a second sample behind a waiting one, as
  above) are not exercised.
