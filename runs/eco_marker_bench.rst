Marked-byte ECO bench
=====================

The marked-byte patch (``eco/marker.patch``) is applied after
``eco/requant.patch`` to a copy of its own in ``build/eco/marker/src``
(``make eco-marker-src``). It changes the defined byte from 0 to -128 in
``piu_requant``, the model and the documents, and regenerates the expected
words that change with it: 608 bytes in ``anchor_special``, 48 in
``special``, 6 in ``requant``, 4 in ``unit_edges`` and 3 in ``core_reset``
(``NAME.words_changed.hex``), and the ``z'`` field of 324 lines of
``arith.hex`` and 268 of ``arith_reuse.hex``. Every changed byte goes from
``00`` to ``80``, and in ``arith.hex`` exactly the lines with a flag set
have ``z' = 80``. Besides the case files the patch changes three benches:

* The top-level testbench builds probes of its own, and ``probe_byte``
  returned ``8'h00`` for an infinite or NaN input. It returns ``8'h80``
  now. With the testbench left as the requantization patch leaves it, the
  marked RTL fails ``special`` (2 mismatched words, the probes with an
  infinite row scale and a NaN ``SCALE``) and ``resets_core`` (1).
* ``piu_part_tb`` did not check ``res_special`` on a zero byte from finite
  inputs, since that could be a NaN result. It now requires
  ``res_special`` on exactly the bytes of ``8'h80``.
* ``model/test_model.py`` expected 0 from the current rule for a NaN ``y``,
  an infinite or NaN input and an infinite ``SCALE``, and expects -128
  now.

The added bench reads ``NAME.words_changed.hex`` only and is unchanged.

Runs
----

The checks ran with ``NUM_THREADS=4`` and without ``-j``, in a clone of
commit 896daed with the files of this change, whose build folder started
empty. ``make eco-check-marker eco-marker-synth`` ran again in the
repository's build folder at b0ed957, with the same results, in 868 s. A
last edit of two comments in ``piu_requant`` laid the copy anew, and
``make eco-check-marker eco-marker-synth eco-marker-test`` then rebuilt
the two benches of the marked RTL and synthesis, kept the benches with the
requantization ECO's requantizer, whose sources had not changed, and
passed in 538 s.

=====================================  ===============================  ==================================
Target and leg                         RTL                              Result
=====================================  ===============================  ==================================
``eco-marker-bench``                   marked copy                      PASS, design 14 of 14, bench
                                                                        16 of 16 items
``eco-marker-sim-rtl``, top            marked copy                      12 of 12 runs pass
``eco-marker-sim-rtl``, added bench    marked copy                      5 of 5 runs pass
``eco-marker-sim-requant-rtl``, top    marked copy with the             3 of 3 fail on mismatched words,
                                       requantization ECO's             9 of 9 pass
                                       ``piu_requant``
``eco-marker-sim-requant-rtl``, added  the same                         2 of 2 fail on mismatched words,
bench                                                                   3 of 3 pass
``eco-marker-test``                    marked copy                      20, 9,611 and 94 passed, none
                                                                        failed
``eco-marker-synth``                   marked copy                      ``piu_requant`` 270 cells (277
                                                                        in the requantization ECO's
                                                                        synthesis), the rest of the
                                                                        partition equal
``eco-check``                          both earlier copies              12 of 12 pass, 12 of 12 fail, both
                                                                        sign-off benches PASS
=====================================  ===============================  ==================================

The twelve runs under sign-off simulated for 25.0 s of the bench's 40 s
budget (``rtl_simulation_s``), and the throughput figure stays at 1,404
cycles.

The failing leg takes its requantizer from ``build/eco/src``, the first
patched copy. The tests that must fail there are found from the case files
(``SPECIAL`` in a status that the test checks) and from the testbench's
own probes, and the list is printed before the runs:

.. code-block:: text

   with a defined byte: special requant resets_core:1; without: workload_int8 workload_int4 workload_mixed sizes malformed stalls:1 scales resets_register:2 resets_both:3
   special: RESULT special: 1835 words in 359 vectors checked, 34 mismatched, 0 errors, 0 port violations
   requant: RESULT requant: 207 words in 35 vectors checked, 2 mismatched, 0 errors, 0 port violations
   resets_core:1: RESULT resets_core: 285 words in 44 vectors checked, 1 mismatched, 0 errors, 0 port violations
   expecting fail: 3 of 3 runs as expected
   expecting pass: 9 of 9 runs as expected
   with a defined byte: anchor_special unit_rounding; without: scale_switch anchor_density core_reset
   anchor_special: RESULT anchor_special: 67 mismatched, 0 errors, 0 port violations, 7666 clk cycles
   unit_rounding: RESULT unit_rounding: 4 mismatched, 0 errors, 0 port violations, 3308 clk cycles
   expecting fail: 2 of 2 runs as expected
   expecting pass: 3 of 3 runs as expected

``core_reset`` passes on both RTLs although its words change. Its only
defined bytes are in vector 20, the sample with infinite anchor scales,
which the second core reset drops (a ``+trace`` run shows vector 20
opened at cycle 3079 and never out), and its status steps expect
``SPECIAL`` clear.

Times
-----

Wall times on the shared machine, with a load average between 5 and 16
from other runs:

===================================================  ==========  =========
Target                                               From empty  Warm
===================================================  ==========  =========
``make eco-check``                                   895 s       144 s
``make eco-check-marker``                            1,094 s     123 s
``make eco-checks``, Verilator C++ at ``-O0``        866 s
``make eco-marker-synth``                            58 s
``make eco-marker-test``                             37 s
===================================================  ==========  =========

The own builds of the top-level testbench take most of it, 446 and 457 s
for the two marked builds, against 35 s for each build of the added bench
and about a minute for each sign-off bench. A warm run rebuilds nothing
and spends its time in the sign-off benches (two for ``eco-check``, one
for ``eco-check-marker``) and the runs. The ``-O0`` row overrode
``ECO_VERILATOR`` on the command line with
``-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"``, which cuts a
top-level build to about 38 s and makes each run two to three times
slower (``special`` 11.2 s against 4.6 s). From an empty build folder, as
in CI, neither ECO check fits beside the checks that CI runs now within
its 20-minute aim.

Checks of the checks
--------------------

Each leg was given the RTL of the other leg, through a scratch makefile
that calls the same ``eco_run`` on the built benches:

.. code-block:: text

   special: RESULT special: 1835 words in 359 vectors checked, 0 mismatched, 0 errors, 0 port violations
   special: not the expected fail
   expecting fail: 0 of 3 runs as expected
   special: RESULT special: 1835 words in 359 vectors checked, 34 mismatched, 0 errors, 0 port violations
   special: not the expected pass
   expecting pass: 0 of 3 runs as expected
   anchor_special: RESULT anchor_special: 0 mismatched, 0 errors, 0 port violations, 7666 clk cycles
   anchor_special: not the expected fail
   expecting fail: 0 of 2 runs as expected

An unknown test in the failing leg (``nosuchtest``, which ends with BENCH
FAIL and no mismatched word) gave ``not the expected fail`` on both
benches. The list step failed for a test with no named sets
(``nosuchtest:2: no case sets named``), for a set with its status file
removed (``requant: no status in the case files``) and for a test list
with nothing to fail (``every test on one side``).

The sign-off bench of the marked copy with the requantization ECO's
``piu_requant`` gave ``FAIL bench 13 of 16 items passed`` and ``SIGNOFF
FAIL`` with exit status 1, failing ``special``, ``requant`` and
``resets_core``. The marked copy's unit tests with that requantizer failed
881 of 9,611 arithmetic checks and 3 of 94 partition checks (result bytes
of ``special``, ``anchor_special`` and ``requant``). A mutant of the marked
``piu_requant`` that registers ``in_special`` alone as ``out_special``
fails the new ``res_special`` check on ``special`` and ``requant``
(``res_special 0 on byte 80``), and the same mutant of the first copy
passes that copy's partition bench.

Not covered
-----------

* The patched bench was not run on a netlist of the metal ECO, and no
  target here builds one. Equivalence, gate-level simulation, mutants and
  coverage of the marked copy belong to its sign-off.
* ``doc/plan.rst`` does not state the defined byte, so the patch leaves it
  as it is.
