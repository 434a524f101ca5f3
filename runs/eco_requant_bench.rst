Requantization ECO bench
========================

The requantization patch (``eco/requant.patch``) was applied to a copy of
the committed tree at commit 7df35e3 by ``make eco-src`` and judged on its
RTL and on two partition netlists. The patched bench is the frozen bench
with three changes: it expects the words of the new rule
(``NAME.words_changed.hex``), its own probes round half to even and
saturate at -127, and it has a twelfth run, ``test=requant``, on the new
set of boundary values. The unit tests of the copy read the ``z'`` field of
``arith.hex`` and the new words too.

Runs
----

All runs were made from the repository's root with ``NUM_THREADS=4`` and
``eco/eco.mk`` included on the command line
(``make -f Makefile -f eco/eco.mk TARGET``).

=============================  ===============================  ===================  ==========================
Target                         Design                           Bench                Result
=============================  ===============================  ===================  ==========================
``eco-bench``                  patched RTL                      patched, sign-off    PASS, 16 of 16 items
``eco-bench-base``             frozen RTL                       frozen, sign-off     PASS, 15 of 15 items
``eco-sim-rtl``                patched RTL                      patched, Verilator   12 of 12 runs pass
``eco-sim-frozen-rtl``         frozen ``piu_requant``           patched, Verilator   12 of 12 runs fail on
                                                                                     mismatched words only
``eco-bench-netlist-fails``    routed partition of clean-2      patched, Verilator   12 of 12 runs fail on
                                                                                     mismatched words only
``eco-bench-netlist``          the same netlist with the        patched, Verilator   12 of 12 runs pass
                               logical patch of the ECO plan
``eco-test``                   patched RTL                      model, arithmetic    14, 6,142 and 67 passed,
                                                                and partition tests  none failed
=============================  ===============================  ===================  ==========================

The sign-off runs wrote ``build/eco/signoff/bench_piu`` and
``build/eco/signoff/bench_base_piu``. Both give the throughput figure
unchanged:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 52 s
   figures: bench_cycles_per_4_samples=1404
   SIGNOFF PARTIAL piu (not signed off): 2 passed; ...

The twelve patched runs together simulated for 20.9 s of the bench's
40 s budget (``rtl_simulation_s``, 21.0 s for the eleven frozen runs), and
the ``requant`` run takes 1,962 clk cycles.

The netlist was ``/var/cache/piu-clean2-build/piu_part/6_final.v`` in all
four partition places of the top's RTL, with the kit's cells from the
typical Liberty (``scripts/cell_models.py``) and no delays. Its build took
about 9 minutes, and each run at most 1.4 s. Every run fails, each
with mismatched words alone:

.. code-block:: text

   requant: RESULT requant: 207 words in 35 vectors checked, 64 mismatched, 0 errors, 0 port violations
   special: RESULT special: 1835 words in 359 vectors checked, 68 mismatched, 0 errors, 0 port violations
   workload_int8: RESULT workload_int8: 520 words in 20 vectors checked, 197 mismatched, 0 errors, 0 port violations
   resets_both:3: RESULT resets_both: 432 words in 48 vectors checked, 87 mismatched, 0 errors, 0 port violations
   expecting fail: 12 of 12 runs as expected

The 64 mismatched words of the ``requant`` run are exactly the 64 words in
which ``requant.words.hex`` and ``requant.words_changed.hex`` differ, for
example (expected first):

.. code-block:: text

   MISMATCH 579000 ps: sample 0 word 4: expected last 0 81edf61519815b817f81fa627e81c0fc, got last 0 80edf61519805b807f80fa627e80c0fc

No netlist of the physical ECO existed yet, so the passing netlist run used
a copy of the same routed netlist with the ECO plan's logical patch typed
in (``u_requant/_379_`` pin ``B`` moved to ``_137_``, and an AOI22 and an
INV before ``out_byte[0]_reg``), without placement. It passes all twelve
runs. It stands in for the ECO netlist only as a check of that patch, and
the physical ECO netlist still has to be run with
``make eco-bench-netlist NETLIST=...``.

The frozen RTL with the patched bench fails all twelve runs by mismatched
words, with the same counts as the frozen netlist.

Checks of the checks
--------------------

Each own-simulation target was fed a case it must reject:

.. code-block:: text

   $ make ... eco-bench-netlist NETLIST=.../piu-clean2-build/piu_part/6_final.v ECO_TESTS=requant
   requant: not the expected pass
   expecting pass: 0 of 1 runs as expected
   make: *** [eco/eco.mk:133: eco-bench-netlist] Error 1

   $ make ... eco-bench-netlist-fails NETLIST=... ECO_TESTS="requant nosuchtest"
   nosuchtest: RESULT nosuchtest: 0 words in 0 vectors checked, 0 mismatched, 0 errors, 0 port violations
   nosuchtest: not the expected fail
   make: *** [eco/eco.mk:133: eco-bench-netlist-fails] Error 1

An aborted run therefore never counts as the failure sought. The copy is
laid anew when the commit or the patch changes: the move of HEAD from
44dbe28 to 7df35e3 during this work relaid it (``src: tree or patch
changed``), and a second ``make eco-src`` with nothing changed did nothing.

Exhaustive sweep of piu_requant
-------------------------------

A scratch harness (C++ on a Verilator model of the module, outside the
repository in ``/var/cache/piu-build/exp/eco_rtl``) clocked every one of the
2**32 values of ``y`` through ``piu_requant``, with ``in_special`` low, and
one value in 4,096 again with it high, against a reference written from the
specification (``nearbyint`` or ``floor(y + 1/2)`` in double precision,
saturated). The two rows against the wrong rule ran on one range of ``y``
each, to see the harness fail.

==================================================  ========  ==========
Module                                              Rule      Result
==================================================  ========  ==========
patched RTL                                         new       0 wrong
frozen RTL                                          earlier   0 wrong
frozen RTL                                          new       1,114,114 wrong of the 2,097,664 inputs of one range
patched synthesized module with the plan's patch    new       0 wrong
frozen synthesized module                           earlier   0 wrong
frozen synthesized module                           new       wrong at ``3F000000`` (0.5), the one tie of the range run
==================================================  ========  ==========

Over all 2**32 inputs, the two rules' bytes differ in bit 0 alone, for
1,015,087,231 inputs (set for 1,015,087,104, cleared for 127).

Timing estimate
---------------

A scratch OpenSTA session read the clean-2 routed netlist, its SS and FF
parasitics and ``constraints/piu_part.sdc`` in func, and timed the
requantizer's registers. With the logical patch typed into the netlist the
new nets have no parasitics, so those figures are estimates:

=========================  ===========  =========  =================
Endpoint                   Check        Before     With the patch
=========================  ===========  =========  =================
``out_byte[0]``            setup, SS    251.1 ps   76.6 ps
``out_byte[5]`` (worst)    setup, SS    237.2 ps   100.7 ps
``out_byte[0]``            hold, FF     45.4 ps    28.5 ps
``out_byte[7]`` (worst)    hold, FF     31.0 ps    31.0 ps
=========================  ===========  =========  =================

Not run or not checked
----------------------

* ``eco/eco.mk`` is not yet included by the Makefile, and the runs above
  named it on the command line.
* The sign-off command's gate simulation, coverage and mutants were not run
  on the patched tree. The netlist runs above are own Verilator runs.
* The hierarchical synthesized netlist (``1_synth.v``) was not run through
  the patched bench; only the routed netlist was.
* The timing figures are not sign-off figures, and shift mode was not
  timed.
