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

Clean-2 (commit ea663a5)
------------------------

Both levels went from committed files through GDS, and the sign-off command
judged each in full, both modes. The first attempt was killed by the
kernel's out-of-memory killer in the partition's detailed routing, while
three other detailed routes of trial databases shared the machine (about
62 GB asked of 47). The run was then resumed in the same clone with
``make -k -j3 signoff RECORD=1 NUM_THREADS=8``: make kept the stages it had
finished (synthesis through global route of the partition) and built the
rest, 2 hours 0 minutes of wall time. Under ``-j3`` the own checks, which
have no file prerequisites, started before any layout existed and failed,
so they were run again in the same clone once both layouts were final (the
Makefile now makes them wait). ``runs/signoff.csv`` holds this run's
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - piu_part
     - piu
   * - Verdict
     - FAIL: rtl (a pending row that no longer matched), slack, electrical;
       open: ir, clocks
     - FAIL: slack, sdc; open: ir, clocks, electrical, levels
   * - Setup WNS at SS (ps)
     - -41.6, row_data[196] through five hold cells
     - -56.2, packer into the output SRAM address
   * - Hold WNS (ps)
     - -1.1 at FF, one scan input
     - -55.6 at FF on 48 endpoints, in_valid into a skid gate copy's
       enable, partition results into the result bands
   * - Port register skew (ps, bar 44.4)
     - 47.5, 6 of 380 over
     - 80.8, 1 of 734 over (scale[21])
   * - Clock slew at TT (ps, bar 60)
     - 110.0 at one spare flop
     - 86.3 on 14 of 4,944 pins
   * - Signal slew
     - 156 pins over, worst 728 ps, on tie nets
     - 9 pins over, worst 1.03 ns, test enables of gate copies
   * - IR drop (bar 1% and 2%)
     - 1.45% VDD, 1.40% VSS
     - 23.6% VDD, 12.7% VSS
   * - Cells, SLVT share
     - 57,419, 23.7%
     - 26,105 own (205,204 over all levels), 11.3%
   * - Power (sign-off workload, TT)
     - 35.07 mW
     - 162.2 mW
   * - rtl, equiv, gatesim
     - rtl: every register paired, none differing; equiv and gatesim pass
     - all three pass, the clock gate copies included
   * - DRC, LVS
     - pass on 45 of 221 windows; LVS passes (SRAMs as black boxes)
     - pass on 247 of 1,232 windows; LVS passes
   * - Mutants
     - 26 of 30
     - 28 of 30

The partition's ``rtl`` check paired all its registers; it failed only
because the pending row for the old naming mismatch had nothing left under
it. The top's ``sdc`` check failed because its configuration still gave the
scan pins half a period in func, where the SDC now gives them a quarter.

The own checks, run again on clean-2's final layouts: floorplan and
utilization at 6_final pass at both levels, SLVT 23.7% and 11.3% pass, scan
shift passes through 8 of 8 partition chains and 36 of 36 top chains, the
four-state reset check passes (8 of 8), depth passes (7,020 pairs), and flat
timing fails in all six sessions:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold endpoints over
   * - func, SS
     - -56.2
     - -52.4
     - 276
   * - func, TT
     - +116.4
     - -79.6
     - 303
   * - func, FF
     - +188.9
     - -100.7
     - 483
   * - shift, SS
     - +5,011.3
     - -7.0
     - 2
   * - shift, TT
     - +5,273.1
     - -11.7
     - 3
   * - shift, FF
     - +5,412.8
     - -22.3
     - 12

Flat timing misses hold by more than the top's own run (-55.6 ps). The
top's run reads the partitions from their timing views, and flat timing
times their paths against the top's tree directly; which paths account for
the difference has not been traced yet.

Fixes made after clean-2 and not yet through a clean run:

- Placement gives each constant load its own tie cell (192 TIELO and 25
  TIEHI on clean-2's placed partition).
- The top's configuration gives the scan pins a quarter period in func.
- Shift-mode hold repair keeps off the nets of func paths within 150 ps of
  failing. On clean-2's placed top, the clock tree stage then ends at
  +3.0 ps setup where clean-2 had -141.2 ps, and global route at -8.5 ps
  where clean-2 had -79.0 ps.
- After copying clock gates, the top's clock stage repairs the enable and
  test-enable nets.

Clean-3 (commit 8bd4cc4, then f139265)
---------------------------------------

A fresh clone with ``build`` an empty link into a cache folder ran
``make -k -j3 signoff NUM_THREADS=8 RECORD=1`` from 15:23. Before the top's
floorplan stage the clone was moved by fast-forward to f139265, whose only
change is the name of the top's output SRAM clock nets (a route-eco stop
seen in top trial-1); no input of a partition stage changed by content, so
the partition stages did not run again. The run shared the machine with
trial runs, and the out-of-memory killer stopped its requantization ECO
(``eco_requant.tcl``, 18.4 GB) while the partition's sign-off and the top's
flow ran beside it, so the ECO and its sign-off have not run in it.

The partition reproduced trial-2 exactly (the same databases at 8 threads,
route-eco +6.2 ps setup and +9.4 ps hold with 131 cells added). The clean
run's own sign-off of it failed only on the four pending rows that trial-2
had already shown to be fixed (nothing failed under them), which were
removed from ``signoff/pending`` after the clean run had started. Run again
on the same build with the pending list of this commit and the
partition's rows of ``runs/signoff.csv`` that the clean run recorded, the
command gave:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS piu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===============================
Partition (clean-3), sign-off figure   Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +7.7 / +117.5 / +175.3
Hold, func, SS / TT / FF (ps)          +26.1 / +15.8 / +9.4
Setup, shift, SS (ns)                  +5.62
Hold, shift, FF (ps)                   +9.4
Port register skew, SS (ps)            21.7 (0 of 380 over 44.4)
Clock-pin slew, TT (ps)                31.8
Mean clock arrival SS / TT / FF (ps)   347.6 / 241.4 / 180.8
IR drop (worst net)                    0.22%
Power (workload, TT)                   35.24 mW
Die                                    156.384 x 127.710 um, 19,972 um2
Utilization, final                     53.7% (56,887 cells, 7,300 um2)
SLVT share                             24.0%
DRC                                    0 judged markers on the drawn windows
=====================================  ===============================

Clean-3 ended without a top result: every run on the machine was ended
while the top was in its route-eco stage. The top
had routed with 0 violations (``5_2_route.log``); the route-eco stage had
read func setup -5.9 ps (10 endpoints, all ``u_ingress.skid_data_q`` from
``in_data``) and hold +0.1 ps, and repaired them to +0.5 ps and +10.0 ps
(10 threshold-voltage swaps, 3 slew buffers, 97 hold buffers) before it
stopped in the reroute. The top's sign-off, the own checks, flat timing and
the ECO did not run in clean-3.

Clean-4 (commit b9ad76f, then 1ac54b5)
--------------------------------------

A fresh clone of commit b9ad76f (the metadata SRAM grid's vias changed)
with ``build`` an empty link into a cache folder ran
``make -k -j3 signoff NUM_THREADS=8 RECORD=1`` from 19:42. A first start
at 19:13 had been stopped in the partition's clock tree stage by a stop
command aimed at a trial run, and was started again from an empty build.
While it ran, the clone was moved by fast-forward three times: twice
before the stages that the change feeds had started, and once after
stopping the stage that it feeds. No input of a stage that was kept
changed by content:

- at 20:24 to ce79d9d (the top's clock stage moves port registers), with
  the partition in detailed route;
- at 20:32 to 2845eaa (the top's route-eco stage keeps a 5 ps setup
  margin), with the partition in detailed route;
- at 22:13 to 1ac54b5 (the top's clock stage moves clock gates first).
  The top's clock tree stage of ce79d9d had then run for 45 minutes and
  left many gated port registers 60 ps after the mean (run record "Top
  clock tree", section Clock gates of port registers); it was stopped,
  and ``make -k -j3 signoff NUM_THREADS=8 RECORD=1`` was run again in the
  same clone. That run rebuilt the top from its clock tree stage and ran
  the partition's sign-off again; every earlier stage was kept by its
  content stamp.

Partition
~~~~~~~~~

Detailed route left 0 violations. The route-eco stage read func setup
-84.8 ps (5 endpoints) and hold +2.6 ps, and left +0.9 ps and +9.0 ps
(132 cells added, 10 resized, 279 nets rerouted, 0 routing markers). The
run's own sign-off:

::

    PASS  drc          3 of 3 items passed, 524 s
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
    SIGNOFF PASS piu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ===============================
Partition (clean-4), sign-off figure   Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +0.9 / +115.8 / +173.7
Hold, func, SS / TT / FF (ps)          +26.1 / +15.3 / +9.0
Setup, shift, SS (ns)                  +5.61
Hold, shift, FF (ps)                   +9.0
Port register skew (ps)                21.8
Clock-pin slew, TT (ps)                31.8
Mean clock arrival, sign-off (ps)      346.4
IR drop (worst net)                    0.25%
Power (workload, TT)                   35.24 mW
Die                                    156.384 x 127.710 um, 19,972 um2
Utilization, final                     53.7% (56,888 cells, 7,300 um2)
DRC                                    0 judged markers on 42 windows
=====================================  ===============================

Three more draws of the deck's windows on the same GDS
(``signoff run signoff/piu_part.toml --only drc --seed N`` for N = 11, 12,
13; 126 windows) found no judged marker either. Against clean-3 the
partition lost 6.8 ps of setup at SS (+7.7 to +0.9 ps): the new vias at
the metadata SRAMs changed the detailed route, and the route-eco stage
started from -84.8 ps at five endpoints.

Top
~~~

The top's clock stage (commit 1ac54b5) moved three gate copies and three
registers and left none of the 735 port registers beyond 30 ps of the mean
on placement estimates. Global route: setup +16.2 ps, hold -2.0 ps, no
overflow. Detailed route: 0 violations. The route-eco stage read func
setup +46.3 ps and hold -4.7 ps (10 endpoints, 8 slew pins), and left
setup +2.6 ps, hold +8.0 ps, no slew miss (200 cells added, 2 resized, 403
nets rerouted, 0 routing markers); the hold repair spent the setup, and
the stage's 5 ps setup margin is applied before it, not after. The run's
own sign-off:

::

    FAIL  electrical   13 of 14 items passed, 103 s
            fail pending/slew/*: nothing fails under the pending row piu:electrical:slew/*: remove the row
    FAIL  clocks       16 of 18 items passed, 450 s
            fail pending/port_skew/*: nothing fails under the pending row piu:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row piu:clocks:slew/*: remove the row
    OPEN  drc          3 of 4 items passed, 1987 s
            fail rule/M4.W.3: 21 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (109.73, 8.39) in piu, (109.95, 8.39) in piu, (109.06, 8.78) in piu and 18 more; stock blocks have none [open: ...]
    SIGNOFF FAIL piu (not signed off): 25 passed; failed: clocks, electrical; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The three failing items are the pending rows of port register skew,
clock-pin slew and data-pin slew, under which nothing fails any more; they
are removed from ``signoff/pending`` in the commit of this record. What
stays open is the M4.W.3 row: the metadata grid's vias, whose change in
b9ad76f did not remove the fault (run record "Power grid and static IR
drop", section M4.W.3). The top was not judged again with the shorter
pending list; with the M4.W.3 row it could give no SIGNOFF PASS.

=====================================  ===============================
Top (clean-4), sign-off figure         Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +2.8 / +168.4 / +232.6
Hold, func, SS / TT / FF (ps)          +26.3 / +17.3 / +8.0
Setup, shift, SS (ns)                  +5.03
Hold, shift, FF (ps)                   +8.0
Port register skew, SS (ps)            41.7 (0 of 735 over 44.4; part2_reset_n_reg)
Clock-pin slew, TT (ps)                57.8 (limit 60)
Data-pin slew, SS (ps)                 313.2 at _17862_/Y (limit 320)
Mean clock arrival, sign-off (ps)      635.1
IR drop (worst net)                    0.79%
Power (workload, TT)                   163.08 mW
Die                                    762.912 x 152.550 um, 116,382 um2
Cells (own)                            25,821, 3,971 um2, SLVT 11.4%
DRC                                    21 markers of M4.W.3 on 247 windows
=====================================  ===============================

Own checks of clean-4 read at this commit: SLVT share 24.0% (partition)
and 11.4% (top), both PASS; the partition's scan shift through its 8 chains
of the final netlist, 8 passed; the four-state reset check of the final
netlists, 8 passed. Flat timing (``make flat-timing``, six sessions):

::

    Flat piu func ss: setup WNS -12.59 ps, hold WNS 26.06 ps, TNS -21.64 / 0.00 ps, violating endpoints 2 / 0, fail in 505 s
    Flat piu func tt: setup WNS 162.57 ps, hold WNS 15.68 ps, TNS 0.00 / 0.00 ps, violating endpoints 0 / 0, pass in 512 s
    Flat piu func ff: setup WNS 235.03 ps, hold WNS 4.33 ps, TNS 0.00 / 0.00 ps, violating endpoints 0 / 0, pass in 410 s
    Flat piu shift ss: setup WNS 5010.73 ps, hold WNS 30.68 ps, TNS 0.00 / 0.00 ps, violating endpoints 0 / 0, pass in 134 s
    Flat piu shift tt: setup WNS 5258.66 ps, hold WNS 17.26 ps, TNS 0.00 / 0.00 ps, violating endpoints 0 / 0, pass in 138 s
    Flat piu shift ff: setup WNS 5392.68 ps, hold WNS 10.04 ps, TNS 0.00 / 0.00 ps, violating endpoints 0 / 0, pass in 163 s

Five sessions pass; hold passes everywhere (+4.3 ps at FF in func). Func,
SS fails setup at -12.59 ps on 2 endpoints
(``in_data[10]`` and ``in_side[39]`` into the ingress skid registers,
+2.8 ps in the top's own sign-off): the session's latency table puts the
partitions' registers 14 to 30 ps after the top's at SS (late means:
u_part0 +30.0, u_part1 +29.6, u_part2 +18.6, u_part3 +14.0 ps), so the mean
that the top's input budgets count from lies later than the top's own (run
record "Timing across the partition boundary", section Flat timing of top
trial-1, for the same effect there). The partition's ECO sign-off
passed (SIGNOFF PASS, 28 checks; run record "Requantization ECO on the
signed-off partition", section Clean-4). The top's scan shift through its
36 chains: 36 passed, 0 failed. The depth test: 19 cycles from issue to
the staging word in every partition. The top's final floorplan checks:
every check passed (utilization 12.3% outside the macros). The
partition's final floorplan checks failed one item:

::

    CHECK scan chains                  FAIL  8 chains traced, lengths 0:694 1:695 2:694 3:695 4:695 (ends at res_data[4], report 695) 5:694 6:695 7:695

Chain 4's last flop, ``res_data[4]_reg``, drives both the port
``res_data[4]`` (through ``output361``) and ``scan_out[4]`` (through
``_86697_``), and the trace stopped at the first port it reached. The
scan shift simulation of the same netlist passed all 8 chains, chain 4
with 695 flops. The fault was the check's: where a chain's last flop also
drives a functional output, the trace reaches two ports and took the first
one as the chain's end. ``scripts/check_floorplan.tcl`` now ends a chain
at its own scan output when that is among the ports reached. Run on
clean-4's final partition database after the change, outside the clean
run: every check passed, chain 4 with 695 flops. Run on a copy of that
database with ``scan_out[4]`` disconnected from its net:
``scan chains FAIL ... 4:695 (ends at res_data[4], report 695)``. The
result in the clean run itself stands as found. The top's ECO sign-off failed on drc
(M4.W.3) and levels (run record of the ECO).

Clean-5 (commit 9dec8d6, then c774099)
---------------------------------------

A fresh clone of commit 9dec8d6 (route-eco: the setup margin also bounds
func hold repair, and the partition keeps 5 ps) with ``build`` an empty
link into a cache folder ran ``make -k -j3 signoff NUM_THREADS=8
RECORD=1`` from 01:24. At 02:21, with the partition in detailed route,
the clone was moved by fast-forward to c774099: the floorplan check's
chain trace, the ECO sign-off's build path, the integration notes and,
for the top, the post-route balance of the partition clock pins in the
route-eco stage. None of these is an input of a partition stage that had
started. At 02:27, once the partition's route-eco stage had started, make
was stopped and run again in the same clone, so that it read the moved
ECO make file; the route-eco stage ran again from its start, and every
earlier stage was kept by its content stamp.

Partition
~~~~~~~~~

Detailed route left 0 violations. The route-eco stage read func setup
-80.4 ps (6 endpoints) and hold +2.7 ps, and left +6.3 ps and +9.4 ps
(131 cells added, 11 resized, 278 nets rerouted, 0 routing markers); its
setup repair now runs to the 5 ps margin and hold repair keeps it. The
run's own sign-off: SIGNOFF PASS piu_part, 27 passed.

=====================================  ===============================
Partition (clean-5), sign-off figure   Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +7.8 / +119.2 / +176.5
Hold, func, SS / TT / FF (ps)          +26.1 / +15.8 / +9.4
Setup, shift, SS (ns)                  +5.62
Hold, shift, FF (ps)                   +9.4
Port register skew (ps)                21.7
Clock-pin slew, TT (ps)                31.8
Mean clock arrival, sign-off (ps)      347.6
IR drop (worst net)                    0.23%
Power (workload, TT)                   35.24 mW
Die                                    156.384 x 127.710 um, 19,972 um2
Utilization, final                     53.7% (56,887 cells, 7,300 um2)
DRC                                    0 judged markers on 42 windows
=====================================  ===============================

Three more draws of the deck's windows on the same GDS (``--only drc
--seed N`` for N = 11, 12, 13, outside the run; 126 windows) found no
judged marker either. These are the first windows judged with the M4
strips over the metadata SRAM bars.

Top
~~~

The top's clock stage left the partition pins -1.6 to -5.4 ps from their
target at SS and -9.5 to -12.5 ps at FF on placement estimates. Detailed
route left 0 violations. The route-eco stage read func setup -9.6 ps (9
endpoints), hold -10.1 ps (3 endpoints) and 5 slew pins. Its new
post-route balance found the pins at +6.5 to +13.3 ps from their target
at SS, -0.7 to +5.0 at TT and -6.8 to -1.9 at FF (518 ps2) and left them
within -0.8 to 0.0 ps at SS, -0.2 to +1.5 at TT and -1.6 to +1.3 at FF
(9 ps2) with 8 cell changes in two rounds (chain cells 0, 1, 3, 4 and 5;
the buffers of legs 0 and 3 and of the east arm to LVT). Repair then left
setup +5.0 ps, hold +9.6 ps and 1 slew pin (150 cells added, 34 resized,
363 nets rerouted, 0 routing markers). The run's own sign-off:

::

    FAIL  electrical   11 of 13 items passed, 103 s
            fail slew/func/SS: 1 pins over; worst part3_row_data[209]_reg/D 0.331 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst part3_row_data[209]_reg/D 0.331 ns (at most 0.32)
    FAIL  gatesim      11 of 22 items passed, 486 s
            fail final/test=workload_int8: fails from seed1: %Error: piu_pair_seq.sv:515: Assertion failed in piu_tb.dut.u_u_part3.u_pair_seq: piu_pair_seq: write to a buffer that holds a sample; ...
            (the same for the ten other tests, from seed 1 alone)
    FAIL  clocks       13 of 16 items passed, 506 s
            fail port_skew/func/SS/clk: 0.052752 ns (at most 0.044444), core_special_reg/CLK at 0.7164, mean 0.6637; 1 of 735 port registers over
            fail port_skew/func/TT/clk: 0.048278 ns (at most 0.044444), core_special_reg/CLK at 0.5503, mean 0.5021; 1 of 735 port registers over
            fail port_skew/func/FF/clk: 0.046539 ns (at most 0.044444), core_special_reg/CLK at 0.4616, mean 0.415; 1 of 735 port registers over
    FAIL  drc          3 of 4 items passed, 2248 s
            fail pending/rule/M4.W.3: nothing fails under the pending row piu:drc:rule/M4.W.3: remove the row
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
    SIGNOFF FAIL piu (not signed off): 24 passed; failed: gatesim, drc, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The M4 strips over the metadata SRAM bars removed every M4.W.3 marker:
the drc check failed only on the pending row, which is removed in the
commit of this record. Three new misses took its place, each traced:

- gatesim: every test failed from random start seed 1 on the final netlist
  (seeds 2 and 3 and the all-ones start passed, and so did every start on
  the synthesized netlist), 3 ns after time 0. The partition's reset
  comes through top flops (the release synchronizer, the centre register
  and the band register) that start random, and a random low of a cycle
  or two on that path set the assertions' ``reset_seen`` before the real
  reset arrived; the partition's state was still random when they were
  judged. Which start hits it depends on the netlist, since the random
  fill follows its variables; clean-4's netlist passed the same seeds.
  The assertions now wait for a reset of 8 cycles in a row (commit
  5d63073, the RTL's checks only; the specification's minimum is 16
  cycles). ``signoff run signoff/piu.toml --only gatesim`` with that RTL
  on clean-5's final and synthesized netlists: 22 of 22 passed.
- clocks: ``core_special_reg`` reaches the clock 52.8 ps after the mean
  at SS. Its leaf, ``clknet_leaf_53_clk_regs``, is fed with another from a
  wire buffer that drives 55.6 fF, and came out of routing later than the
  clock stage's estimate; the clock stage's port-register moves run on
  placement estimates and the route-eco stage moves none.
- electrical: ``part3_row_data[209]_reg/D`` at 331 ps, driven by
  ``wire10692`` (BUFx2, 35.6 fF). The route-eco stage's design repair
  found 29 slew pins in func and buffered them, but the nets it creates
  have no parasitics until the stage's own reroute is extracted (EST-0027:
  wire load models), and the stage does not repair again after that
  extraction.

These three stand in ``signoff/pending`` with their figures.

=====================================  ===============================
Top (clean-5), sign-off figure         Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +5.2 / +172.3 / +243.1
Hold, func, SS / TT / FF (ps)          +21.2 / +15.2 / +9.6
Setup, shift, SS (ns)                  +4.98
Hold, shift, FF (ps)                   +9.6
Port register skew, SS (ps)            52.8 (1 of 735 over 44.4; core_special_reg)
Clock-pin slew, TT (ps)                58.9 (limit 60)
Data-pin slew, SS (ps)                 331 at part3_row_data[209]_reg/D (limit 320)
Mean clock arrival, sign-off (ps)      663.7
IR drop (worst net)                    0.79%
Power (workload, TT)                   163.27 mW
Die                                    762.912 x 152.550 um, 116,382 um2
Cells (own)                            26,163, 4,012 um2, SLVT 11.4%
DRC                                    0 markers judged on 247 windows
=====================================  ===============================

The post-route balance slowed the top's registers against clean-4 (mean
arrival 663.7 against 635.1 ps at SS), as it meant to: the partitions'
registers, whose latency grows more from FF to SS, now meet them.

Own checks and the ECO
~~~~~~~~~~~~~~~~~~~~~~

Flat timing passed all six sessions (func SS setup +0.50 ps, func FF hold
+9.44 ps; table in the run record "Timing across the partition boundary",
section Post-route balance). SLVT share 24.0% (partition) and 11.4% (top),
both PASS. Scan shift through every chain of the final netlists: 8 of 8
(partition) and 36 of 36 (top). The four-state reset check: 8 passed. The
depth test: 19 cycles in every partition (7,020 pairs). The final
floorplan checks: every check passed at both levels, the partition's
chain trace included. The requantization ECO and its sign-offs: partition
SIGNOFF PASS (28 checks), top SIGNOFF FAIL with 26 passed, on the same
three items as the top's own run, ``levels`` and ``drc`` passing (run
record "Requantization ECO on the signed-off partition", section
Clean-5). The run ended at 06:31, 5 hours 7 minutes after it started,
with make's exit status 2 (the sign-offs of ``piu`` and ``piu_eco``).

Clean-6 (commit 7d770f9, then up to 405353e)
--------------------------------------------

A fresh clone of commit 7d770f9 (route-eco extracts each database in a
session of its own and gives a level a second round) with ``build`` an
empty link into a cache folder ran ``make -k -j3 signoff NUM_THREADS=8
RECORD=1`` from 07:07. The RTL of 5d63073 (assertions wait for a reset of
8 cycles) made every stage run again. The clone was moved by fast-forward
and make was stopped and run again in the same clone three times, each
time at a stage boundary or in a stage whose input had changed; every
other stage was kept by its content stamp:

- 07:33 to 07:55, while the partition routed: the top's second route-eco
  round and its report lines, the route lock, and ``select_mode``
  invalidating the timing (401c045 to bb208fb); at 08:45 the emptied
  pending list (c910bfb). At 08:09, as the
  partition's route-eco stage started, make was stopped and run again, so
  that it read the new Makefile (route lock; the ECO no longer waits for
  the top's final database).
- 08:56: the partition's route-eco stage left 27 routing markers (19
  shorts on M2 between new repair nets and their neighbours) that its
  detailed route kept from the 1st iteration to the 64th, after a retry for
  a pin without access (``DRT-1231`` at ``u_dot.word[138]_reg/SI``).
  clean-5's partition had left none. Commit b8e52d3 adds a stage between
  route-eco and final that takes up the wires of every net in a marker and
  routes them again; make ran again from there.
- 09:15: that stage had cleared the markers but stopped on ``VDD``, named
  in one marker and counted as a net without wires; 669892e leaves supply
  nets out, and make ran again. The stage then took up 41 nets and left 0
  markers (111, 2, 0 violations over three iterations, 16 minutes). The
  top's clock procedure of 405353e came by fast-forward before the top's
  clock stage started.

The signoff/pending rows of the top were removed ahead of the top's
sign-off (c910bfb), since a row with nothing failing under it fails
sign-off; the run judges the three items without them.

Partition
~~~~~~~~~

Detailed route left 0 violations. The route-eco stage read func setup
-12.4 ps (3 endpoints) and hold -0.5 ps (1 endpoint), and left +9.0 ps and
+9.5 ps (180 cells added, 1 of them a delay cell, 3 resized, 366 nets
rerouted) with the 27 markers above, which the marker stage cleared. Its
shift setup now reads +5597 ps, where clean-5's stage read -4674 ps from a
stale worst slack. The run's own sign-off: SIGNOFF PASS piu_part, 27
passed (7 not applicable).

=====================================  ===============================
Partition (clean-6), sign-off figure   Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +9.1 / +129.5 / +196.3
Hold, func, SS / TT / FF (ps)          +22.6 / +14.4 / +9.9
Setup, shift, SS / TT / FF (ns)        +5.62 / +5.74 / +5.81
Hold, shift, FF (ps)                   +9.9
Port register skew, SS / TT / FF (ps)  34.3 / 29.0 / 25.7 (0 of 382 over 44.4)
Clock-pin slew, TT (ps)                32.2
Mean clock arrival, sign-off, SS (ps)  351.0
IR drop (worst net)                    0.23%
Power (workload, TT)                   35.21 mW
Die                                    156.384 x 127.710 um, 19,972 um2
Utilization, final                     53.5% (56,375 placed cells, 7,270 um2)
Hold buffers in the final netlist      6,221 (clean-5: 6,316)
DRC                                    0 judged markers on 42 windows
=====================================  ===============================

Top
~~~

The top's clock stage and routing ran on clean-6's partition views.
Detailed route left 0 violations. The route-eco stage read func setup
+21.9 ps, hold -13.8 ps (17 endpoints) and 8 slew pins. The post-route
balance found the partition pins at -6.1 to +10.4 ps from their target at
SS, -12.0 to +1.4 at TT and -15.7 to -4.2 at FF (911 ps2) and left them
within -1.6 to +2.4 ps at SS, -0.9 to +1.3 at TT and -3.0 to +2.7 at FF
(35 ps2) with 10 cell changes. Repair then left setup +18.5 ps, hold
+9.2 ps and no slew pin (162 cells added, 142 of them hold buffers, 14
resized, 345 nets rerouted, 0 routing markers). On those wires no port
register lay beyond 36 ps of the mean, so the second round changed
nothing; the worst offsets were -36.0 ps at SS (``part0_reset_n_reg``),
-23.2 ps at TT and -22.9 ps at FF, 0 of 735 beyond 44.4 ps. The marker
stage found no marker and passed the database on.

The run's own sign-off:

::

    PASS  gatesim      22 of 22 items passed, 457 s
    PASS  clocks       16 of 16 items passed, 485 s
    PASS  electrical   13 of 13 items passed, 119 s
    PASS  drc          3 of 3 items passed, 2658 s
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
    SIGNOFF PASS piu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The three items that failed in clean-5 pass: ``gatesim`` from every start
(seeds 1 to 3 and all ones), port register skew 36.0 ps at SS (0 of 735
over 44.4), and the worst data-pin slew 301.5 ps at SS (limit 320).

=====================================  ===============================
Top (clean-6), sign-off figure         Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +18.1 / +181.3 / +248.1
Hold, func, SS / TT / FF (ps)          +24.5 / +16.1 / +9.2
Setup, shift, SS / TT / FF (ns)        +5.00 / +5.26 / +5.40
Hold, shift, FF (ps)                   +9.2
Port register skew, SS / TT / FF (ps)  36.0 / 23.2 / 22.9 (0 of 735 over 44.4)
Clock-pin slew, TT (ps)                52.8 (limit 60)
Data-pin slew, SS (ps)                 301.5 at clock_split_0/A (limit 320)
Mean clock arrival, sign-off, SS (ps)  659.4
IR drop (worst net)                    0.79% VDD, 0.59% VSS
Power (workload, TT)                   162.70 mW
Die                                    762.912 x 152.550 um, 116,382 um2
Cells (own)                            25,461, 3,954 um2, SLVT 10.9%
Hold buffers in the final netlist      2,259 (clean-5: 3,064; clean-2: 3,424)
DRC                                    0 markers judged on 247 windows
=====================================  ===============================

Own checks and the ECO
~~~~~~~~~~~~~~~~~~~~~~

Flat timing of both final netlists with each partition copy's SPEF passed
all six sessions:

.. code-block:: text

   mode   corner  setup WNS   hold WNS      setup TNS       hold TNS setup ends  hold ends  result
   func   ss          14.15      22.77           0.00           0.00          0          0  pass
   func   tt         177.79      14.45           0.00           0.00          0          0  pass
   func   ff         246.89       9.18           0.00           0.00          0          0  pass
   shift  ss        4982.54      32.51           0.00           0.00          0          0  pass
   shift  tt        5251.37      17.42           0.00           0.00          0          0  pass
   shift  ff        5391.18      10.06           0.00           0.00          0          0  pass

SLVT share 25.0% (partition) and 10.9% (top), both PASS. Scan shift
through every chain of the final netlists: 8 of 8 (partition) and 36 of
36 (top). The four-state reset check: 8 passed. The depth test: 19 cycles
in every partition (7,020 pairs). The final floorplan checks: every check
passed at both levels. The requantization ECO and its sign-offs: SIGNOFF
PASS piu_part_eco (28 checks) and SIGNOFF PASS piu_eco (29 checks: frozen
netlist, placement, pins and outline with 0 changes, ``eco_top_changed_cells``
0, ``levels`` reading the ECO partition's PASS) (run record
"Requantization ECO on the signed-off partition", section Clean-6). The
hand-off built from these databases passed its ten read-back comparisons
(run record "Hand-off of clean-6").

The run ended at 12:27 with make's exit status 0, 5 hours 19 minutes
after it started. The restarts cost the marker stage's first pass (16
minutes, stopped on ``VDD``) and the few minutes that the partition's
sign-off, the ECO and the top's floorplan and global placement had run
before 08:56; each of those ran again from its start. Every level is
at SIGNOFF PASS and every own check passes. Both runs' recorded rows are
in ``runs/signoff.csv``.

After the run, ``make build/piu_part/6_final.gds build/piu/6_final.gds
eco-gds eco-abstract`` in the clone at 405353e reran no stage of either
level (every content stamp matched). It did lay the ECO's patched copy
anew and started the ECO again, and was stopped: the copy's key is the
hash of the whole commit's tree, so any commit lays it anew, and the
ECO's own stages compare dates, not content. In the run itself the ECO's
copy came from the tree of 669892e; the later commits changed only the
top's clock and route-eco files, which the partition ECO does not read.
This is listed as open: the ECO's stages should rerun on a change of the
content that they read.

Clean-7 (commit d6b041f), release 1.1
-------------------------------------

A fresh clone of commit d6b041f with ``build`` an empty link into a cache
folder ran ``make -k -j3 signoff NUM_THREADS=6 RECORD=1`` once, from
23:34:53, with no restart and no commit pulled in. Six threads were
chosen so that the partition would repeat trial t2 (6 threads); its
final DEF and netlist, and the ECO partition's DEF, came out byte for
byte those of t2. A first clone of 0a269cc had been started at 23:19 and
was stopped after three minutes, when the ECO partition's sign-off on t2
showed the ECO configurations without the added bench and with a frozen
exception that matched no change (fixed in d6b041f); the run above began
from a new clone.

Partition
~~~~~~~~~

The partition reached its GDS 68 minutes after the start. Detailed route
and the route-eco and marker stages left 0 markers. SIGNOFF PASS
piu_part, 27 passed (7 not applicable, ``record`` among them, since the
run writes its figures).

=====================================  ===============================
Partition (clean-7), sign-off figure   Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +30.9 / +144.8 / +184.6
Hold, func, SS / TT / FF (ps)          +20.0 / +15.2 / +10.0
Setup, shift, SS / TT / FF (ns)        +5.69 / +5.76 / +5.80
Hold, shift, FF (ps)                   +10.0
Port register skew, SS / TT / FF (ps)  41.6 / 27.2 / 19.6 (0 of 383 over 44.4)
Clock-pin slew, TT (ps)                40.5
Data-pin slew, worst (ps)              258.2 at FF (limit 320)
Mean clock arrival, sign-off, SS (ps)  338.2
IR drop (worst net)                    0.16% VDD, 0.15% VSS
Power (workload, TT)                   25.02 mW (SRAMs 9.89, clock 3.37)
Cells after synthesis                  34,810 (goal at most 36,000)
Die                                    124.416 x 127.710 um, 15,889 um2
Utilization, final                     54.0% (38,822 placed cells, 5,175 um2)
Hold cells, final                      2,073 (at most 3,000)
Coverage                               100% lines, 99.6% branches
Mutants                                27 of 30, control 19 of 20
DRC                                    0 judged markers on 36 windows
=====================================  ===============================

Top
~~~

The top's flow ran on clean-7's partition views. At the clock stage
``core_frame_reg`` took a leaf of three buffers of its own (-70.7 to
+9.1 ps from the mean at SS) and ``core_valid_reg`` joined it, as in the
t2 trial. The route-eco stage read func setup -23.7 ps (15 endpoints),
hold -4.1 ps (7 endpoints) and 5 slew pins before it, and left setup
+4.7 ps, hold +6.4 ps, no slew pin and no timing miss (156 cells added,
39 resized, 386 nets rerouted, 0 markers), so its second round had
nothing to change; the worst port registers lay -30.0 ps from the mean at
SS, 0 of 735 beyond 44.4 ps. Clean-7's top predates the far-load buffer of
348df7c: the skid clock gate's SE pin, which t2's top left at 376 ps,
reads 310.5 ps here, under the 320 ps limit by 9.5 ps. SIGNOFF PASS piu,
28 passed (6 not applicable).

=====================================  ===============================
Top (clean-7), sign-off figure         Value
=====================================  ===============================
Setup, func, SS / TT / FF (ps)         +6.2 / +155.8 / +221.5
Hold, func, SS / TT / FF (ps)          +22.2 / +15.5 / +6.4
Setup, shift, SS / TT / FF (ns)        +5.42 / +5.59 / +5.68
Hold, shift, FF (ps)                   +6.4
Port register skew, SS / TT / FF (ps)  30.0 / 25.6 / 23.2 (0 of 735 over 44.4)
Clock-pin slew, TT (ps)                54.1 (limit 60)
Data-pin slew, SS (ps)                 310.5 at u_ingress.u_skid_gate.u_icg/SE (limit 320)
Mean clock arrival, sign-off, SS (ps)  609.5
IR drop (worst net)                    0.57% VDD, 0.49% VSS
Power (workload, TT)                   116.40 mW (1.0: 162.70)
Die                                    762.912 x 152.550 um, 116,382 um2
Cells (own), after synthesis / placed  19,510 / 26,073, 4,055 um2, SLVT 11.5%
Mutants                                27 of 30 (1 proved equivalent), control 20 of 20
DRC                                    0 judged markers on 247 windows
=====================================  ===============================

Own checks and the ECO
~~~~~~~~~~~~~~~~~~~~~~

Flat timing of both final netlists with each partition copy's SPEF passed
all six sessions:

.. code-block:: text

   mode   corner  setup WNS   hold WNS      setup TNS       hold TNS setup ends  hold ends  result
   func   ss           4.02      22.18           0.00           0.00          0          0  pass
   func   tt         153.15      15.22           0.00           0.00          0          0  pass
   func   ff         220.29       5.79           0.00           0.00          0          0  pass
   shift  ss        5078.31      24.21           0.00           0.00          0          0  pass
   shift  tt        5314.27      15.22           0.00           0.00          0          0  pass
   shift  ff        5444.09      10.11           0.00           0.00          0          0  pass

The top's own run and flat timing differ by 2.2 ps of setup at SS (+6.2
against +4.0 ps) and 0.6 ps of hold at FF (+6.4 against +5.8 ps). SLVT
share 25.5% (partition) and 11.5% (top), both PASS. Scan shift through
every chain of the final netlists: 8 of 8 (partition) and 36 of 36 (top).
The four-state reset check: 8 passed. The depth test: 19 cycles in every
partition (7,020 pairs). The final floorplan checks: every check passed at
both levels, the partition at 54.0% in its 53.5 to 55% band with 2,073
hold cells, the top with channels of 8.208 um.

The requantization ECO on clean-7's partition: the stage changed 163
instances by its own count, 184 by sign-off's (25 added, 35 removed, 103
resized, 21 moved; ``eco_changed_cells_pct`` 0.474, bar 2), took 171 of
206 freed gates and 4 spare gates again, and left 0 routing markers;
setup into the requantization stage went from +227.4 to +133.0 ps at SS.
SIGNOFF PASS piu_part_eco, 28 passed, with mutants 27 of 30 (23 by the
locked bench alone) and ``frozen`` 5 of 5 with 0 changes outside
``u_requant``. SIGNOFF PASS piu_eco, 29 passed: ``frozen`` with 0 changes
to the top's netlist, placement, pins and outline, ``eco_top_changed_cells``
0, and ``levels`` reading the ECO partition's PASS.

The run ended at 03:30:22 with make's exit status 0, 3 hours 55 minutes
after it started. Every level is at SIGNOFF PASS and every own check
passes. Each run of it wrote its figures: the partition's and the top's
into the clone's ``runs/signoff.csv``, the two ECO runs into the patched
copy's, and both sets are now in ``runs/signoff.csv``.

Clean-8 (commit 0f4cd9c), release 1.2 not reached
-------------------------------------------------

A fresh clone of commit 0f4cd9c with ``build`` an empty link into a cache
folder ran ``make -k -j3 signoff NUM_THREADS=6 RECORD=1`` from 10:19:11.
It does not sign off release 1.2, for three reasons found in it:

* The metal ECO partition failed sign-off's routing check on one M2 corner
  spacing that the stage's scratch route did not see (runs/eco_marker_route.rst,
  section Clean-8). The stage now makes a region DRC of every routing round;
  on clean-8's start database it then leaves no new marker, and sign-off's
  ``routing`` and ``frozen`` passed on that result (below). No full
  sign-off of the new result has been run.
* ``signoff run signoff/piu.toml`` and the top ECO's run were killed by the
  kernel's out-of-memory handler at 14:33 and 14:44 (exit status 137),
  while the metal ECO stage was run by hand beside the clean run. They
  were not judged; the top's run was started again on clean-8's build
  (below).
* ``make metal-checks`` ran flat timing before the top's final netlist
  existed and failed on ``missing input build/piu/6_final.v``: the target
  named only the metal partition's files. It now also waits for the top's
  final layout.

The partition did not repeat clean-7's database. Synthesis, floorplan and
both placement stages gave the same files byte for byte; from the clock
stage on they differ. The only difference in the clock stage's log is in
its last detailed placement, which mirrored 15,997 instances against
clean-7's 15,998, with the same inputs and 6 threads. Runs at a fixed
thread count therefore repeat only as a rule, not always, at the clock
stage.

========================================  ==========================  ==========================
Clean-8, sign-off figure                  Partition                   Requantization ECO
========================================  ==========================  ==========================
Verdict                                   SIGNOFF PASS (27 checks)    SIGNOFF PASS (28 checks)
Setup func SS / hold func FF (ps)         +31.9 / +9.7                +31.9 / +9.7
Port register skew, SS (ps)               41.5                        41.6
Clock-pin slew, TT (ps)                   40.4                        40.4
IR drop (worst net)                       0.15%                       0.15%
Power (workload, TT)                      25.02 mW                    25.02 mW
Placed cells, utilization                 38,823, 54.0%               38,813, 54.0%
Mutants, control                          27 of 30, 19 of 20          27 of 30, 19 of 20
ECO cells (sign-off's count)                                          25 added, 35 removed, 103
                                                                      resized, 21 moved (0.474%)
========================================  ==========================  ==========================

The top, built from empty with the 10 ps route-eco margin of f421da9,
reached its GDS at 14:29. Its route-eco stage left func setup +8.8 ps and
hold +6.8 ps after the second round (353 + 11 cells added, 802 + 55 nets
rerouted, 0 markers), port registers at most 39.6 ps from the mean at SS
(0 of 735 beyond 44.4 ps). ``piu_metal_eco``, which judges this top's
netlist and layout with the metal ECO partition's views, passed every check
but ``levels`` (28 passed), which reads the metal partition's FAIL: setup
+10.1 ps at SS, hold +7.0 ps at FF, port skew 39.6 ps, clock slew 54.8 ps,
IR 1.03%, 116.92 mW, 26,496 placed cells, mutants 27 of 30 and 20 of 20,
DRC 0 judged markers on 247 windows.

Flat timing of the base partition in this top passed all six sessions:

.. code-block:: text

   mode   corner  setup WNS   hold WNS      setup TNS       hold TNS setup ends  hold ends  result
   func   ss           4.87      10.26           0.00           0.00          0          0  pass
   func   tt         133.98      10.58           0.00           0.00          0          0  pass
   func   ff         200.44       0.66           0.00           0.00          0          0  pass
   shift  ss        4988.46      24.90           0.00           0.00          0          0  pass
   shift  tt        5244.70      15.76           0.00           0.00          0          0  pass
   shift  ff        5386.69       8.64           0.00           0.00          0          0  pass

Func hold at FF is +0.66 ps flat, against +7.0 ps in the top's own run and
+5.8 ps flat in clean-7: the thinnest margin of this build.

Every own check of the clean run passed but the metal ECO's flat timing
(above): final floorplan checks at both levels, SLVT 25.5% and 11.6%, scan
shift 8 of 8 and 36 of 36 chains, four-state reset 8 passed, depth 19
cycles for all 7,020 pairs, and both ECOs' bench checks (``eco-check``:
12 of 12 fail on the frozen RTL, 12 of 12 pass; ``eco-check-marker``:
special, requant, resets_core, anchor_special and unit_rounding fail on
the requantization ECO's RTL, the other 9 and 3 pass, and all pass on the
marked RTL). The run ended at 15:01:33 with make's exit status 2, 4 hours
42 minutes after it started.

The metal ECO stage with the region DRC, run by hand at 4 threads on
clean-8's requantization ECO partition (runs/eco_marker_route.rst, section
Clean-8), was then judged by ``signoff run signoff/piu_part_metal_eco.toml
--only routing,frozen`` from the twice-patched tree, with ``-D build``
pointing at that result:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 60 s
   PASS  routing      6 of 6 items passed, 225 s
