Sign-off from a clean checkout
==============================

``make -k signoff RECORD=1 NUM_THREADS=8`` was run in a fresh clone whose
``build`` folder was an empty link to a cache folder, so every stage of
both levels ran from committed files.

Clean-1 (commit 45de7e2)
------------------------

The partition went through to GDS and sign-off in about 75 minutes. The top
stopped in its clock tree stage, and the own checks that need the top failed
for want of its netlist.

- The partition's netlist differed from route-2's, since the RTL had had
  its assertion-only edits since route-2 was synthesized. Sign-off gave
  FAIL: setup +41.0 ps, hold -4.7 ps at FF on 4 of 11,340 endpoints (a
  metadata SRAM input register), port register skew 28.8 ps (within the
  bar, so the pending row for it no longer matched and the check failed on
  that row), clock slew 169.9 ps at TT on 3 of 5,349 pins (spare flops'
  clock pins), IR 1.25% on VDD and 1.22% on VSS at the metadata SRAM, and
  the ``rtl`` check left 60 of 5,699 registers differing or unmatched.
- The top's hold repair in the clock tree stage stopped at its buffer limit
  (RSZ-0060) after 15,335 buffers, with -73.5 ps left at the output SRAM
  inputs. The earlier top-route-1 had passed the same stage with its
  placement at 8 threads and later stages at 10; at 8 threads throughout,
  it did not.
- ``check-final-piu_part`` stopped on a method that odb's wires lack; the
  check's routed-wire loop had never run on a routed database before.

What followed from it: the synthesis change that keeps registers named and
present for the ``rtl`` check, the second version of the top's clock tree
with HB hold cells (`Top clock tree, second version <top_clock.rst>`_), the
floorplan check's wire decoder, and a clock gate model for the own
simulations.
