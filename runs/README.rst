Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with the 27 ps setup uncertainty and a 5% derate. Hold is
not timed before the clock tree. DRC is not run before routing, so that
column is empty until then. Area is the standard-cell area of the level's
own cells, macros and partitions aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - piu_part
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,919.7
     - `First synthesis <synthesis.rst>`_
   * - synth-1
     - piu
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,702.5
     - `First synthesis <synthesis.rst>`_
   * - place-1
     - piu_part
     - placement (212.5 x 95.3 um)
     - +80.3
     - 0
     - not timed
     - 0
     - not run
     - 6,462.6
     - `First placement <first_placement.rst>`_
   * - place-1
     - piu
     - placement (931.8 x 116.9 um, 7.97:1)
     - +8.0
     - 0
     - not timed
     - 7,811
     - not run
     - 3,384.7
     - `First placement <first_placement.rst>`_
   * - place-2
     - piu_part
     - placement (158.976 x 127.710 um)
     - +85.5
     - 0
     - not timed
     - 0
     - not run
     - 6,433.6
     - `Placement on the 5:1 strip <placement_5to1.rst>`_
   * - place-2
     - piu
     - placement (746.496 x 149.310 um, 5.00:1)
     - +71.6
     - 0
     - not timed
     - 7,865
     - not run
     - 3,391.2
     - `Placement on the 5:1 strip <placement_5to1.rst>`_
   * - place-3
     - piu
     - placement (762.912 x 152.550 um, 5.00:1)
     - +86.2
     - 0
     - not timed
     - 224
     - not run
     - 3,344.3
     - `Placement on the 5:1 strip <placement_5to1.rst>`_
   * - crossing-1
     - piu
     - structure and crossings on the placed top
     - 
     - 
     - 
     - 
     - 
     - 
     - `Reset and crossing structure <crossings.rst>`_
   * - mutants-2
     - piu
     - mutants, 24 of 30 caught (bar 26), control group passed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutants <mutants.rst>`_
   * - mutants-4
     - piu
     - mutants, 26 of 30 caught (bar 26), control group passed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutants <mutants.rst>`_
   * - route-1
     - piu_part
     - GDS; sign-off FAIL (SRAM clocks on gated branches)
     - +28.3
     - 0
     - -7.0
     - 0
     - 0 markers
     - 16,535.6 with fill
     - `Partition routing <partition_route.rst>`_
   * - route-2
     - piu_part
     - GDS; sign-off FAIL on rtl, ir, slack, clocks
     - +26.0
     - 0
     - -0.03
     - 0
     - 0 markers
     - 7,225.5
     - `Partition routing <partition_route.rst>`_
   * - top-route-1
     - piu
     - GDS; sign-off FAIL on slack, electrical, clocks, ir
     - -122.0
     - -1,426.5
     - -88.9
     - 0
     - 0 markers
     - 4,666.7
     - `Top routing <top_route.rst>`_
   * - flat-1
     - piu with four partitions
     - flat timing, func and shift at SS, TT, FF
     - -109.9
     - -216.0
     - -103.6
     - 
     - 
     - 
     - `Top routing <top_route.rst>`_
   * - clean-1
     - piu_part
     - GDS from a clean checkout; sign-off FAIL on clocks (open rtl, ir, slack)
     - +41.0
     - 0
     - -4.7
     - 0
     - 0 markers
     - 7,148.7
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-1
     - piu
     - stopped in the clock tree stage (RSZ-0060)
     - 
     - 
     - -73.5
     - 
     - 
     - 
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-2
     - piu_part
     - GDS from a clean checkout; sign-off FAIL on rtl (stale pending row), slack, electrical (open ir, clocks)
     - -41.6
     - -50.2
     - -1.1
     - 0
     - 0 markers
     - 7,351.3
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-2
     - piu
     - GDS from a clean checkout; sign-off FAIL on slack, sdc (open ir, clocks, electrical, levels)
     - -56.2
     - -106.9
     - -55.6
     - 0
     - 0 markers
     - 3,957.2
     - `Clean checkout <clean_signoff.rst>`_
   * - flat-2
     - piu with four partitions
     - flat timing of clean-2, func and shift at SS, TT, FF
     - -56.2
     - -128.0
     - -100.7
     - 
     - 
     - 
     - `Clean checkout <clean_signoff.rst>`_
   * - top-tree-2
     - piu
     - global route, on clean-2's placed top with the shift-repair guard
     - -8.5
     - -8.5
     - -10.0
     - 0
     - 
     - 
     - `Second top tree <top_clock.rst>`_
   * - trial-1
     - piu_part
     - GDS, outline of 156.384 um (commit 7df35e3), no route-eco stage; sign-off with the derived port budgets: ir, electrical and setup pass, hold and clocks fail
     - +40.0
     - 0
     - -24.0
     - 0
     - 0 markers
     - 7,270.4
     - `Power grid <power_grid.rst>`_
   * - trial-2
     - piu_part
     - GDS with the port-register leaves and the route-eco stage (commit 0a09c53 with the derived budgets); every sign-off check passes, judged in three runs of the command on the same build (the first stopped before routing and ir to free memory)
     - +7.7
     - 0
     - +9.4
     - 0
     - 0 markers
     - 7,300.0
     - `Partition clock tree <partition_clock.rst>`_
   * - top-trial-1
     - piu
     - GDS of commit f49de1a with the route-eco stage, on trial-1's partition views; sign-off slack and ir pass, clocks (port skew 52.8 ps, slew 77.3 ps) and two slew pins fail
     - +1.4
     - 0
     - +8.1
     - 0
     - 0 markers
     - 4,025.2
     - `Boundary timing <boundary_timing.rst>`_
   * - clean-3
     - piu_part
     - GDS from a clean checkout (8bd4cc4); sign-off of its build with the later pending list: SIGNOFF PASS; the run stopped in the top's route-eco stage when the machine's runs were ended, so its top, own checks and ECO have no result
     - +7.7
     - 0
     - +9.4
     - 0
     - 0 markers
     - 7,300.0
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-4
     - piu_part
     - GDS from a clean checkout (b9ad76f) with the metadata grid's new vias: SIGNOFF PASS in the run's own sign-off
     - +0.9
     - 0
     - +9.0
     - 0
     - 0 markers
     - 7,300.1
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-4
     - piu
     - GDS of the same run resumed at 1ac54b5 from the top's clock stage: sign-off fails only on three stale pending rows and stays open on 21 M4.W.3 markers; flat SS setup -12.6 ps
     - +2.8
     - 0
     - +8.0
     - 0
     - 21 markers
     - 3,971.4
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-5
     - piu_part
     - GDS from a clean checkout (9dec8d6, moved to c774099) with the M4 strips over the metadata SRAM bars: SIGNOFF PASS in the run's own sign-off
     - +7.8
     - 0
     - +9.4
     - 0
     - 0 markers
     - 7,300.0
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-5
     - piu
     - GDS of the same run with the post-route balance of the partition clock pins: drc passes (M4.W.3 gone); sign-off fails on gatesim (one random start), port skew 52.8 ps and one slew pin; flat timing passes all six sessions
     - +5.2
     - 0
     - +9.6
     - 0
     - 0 markers
     - 4,012.1
     - `Clean checkout <clean_signoff.rst>`_
   * - route-eco-2
     - piu
     - trial of the route-eco stage's second round on clean-5's route-eco database (bb208fb): slew pins 1 -> 0, port registers' worst offset at SS +52.8 -> +29.0 ps (0 of 735 beyond 44.4); stage figures, no sign-off
     - +5.0
     - 0
     - +10.0
     - 0
     - 0 markers
     - 
     - `Second route-eco round <route_eco_second.rst>`_
   * - handoff-6
     - both
     - ``make handoff`` from clean-6's final and ECO databases: GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, func and shift SDC of each level; 10 read-back comparisons pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `Hand-off <handoff.rst>`_
   * - clean-6
     - piu_part
     - GDS from a clean checkout (7d770f9, moved to 405353e) with the routing-marker stage: SIGNOFF PASS; ECO partition SIGNOFF PASS
     - +9.1
     - 0
     - +9.9
     - 0
     - 0 markers
     - 7,269.8
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-6
     - piu
     - GDS of the same run with the second route-eco round: SIGNOFF PASS (28 checks), top with the ECO partition SIGNOFF PASS (29); flat timing passes all six sessions; release 1.0
     - +18.1
     - 0
     - +9.2
     - 0
     - 0 markers
     - 3,953.8
     - `Clean checkout <clean_signoff.rst>`_
   * - causes-1
     - piu_part
     - counts on clean-6: power at the workload by group (macros 19.83 of 35.21 mW), 6,222 hold cells by endpoint class (scan links 2,408, input ports 2,201), cells by module with the hierarchy kept (73,044 against 47,849 flat)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.0 by cause <release_1_0_causes.rst>`_
   * - t1d
     - piu_part
     - GDS of the 1.1 RTL with the first hold-at-cause clock stage (f687327): sign-off fails port skew (49.4 ps, early input registers), mutants (23 of 30) and record; power 25.03 mW
     - +31.3
     - 0
     - +10.0
     - 0
     - 0 markers
     - 5,178.4
     - `Release 1.1 trials <release_1_1_trials.rst>`_
   * - t2
     - piu_part
     - GDS of 44a70b4 (trimmed early trunks, core sized for the expected hold cells): sign-off 28 passed, only record fails; 2,073 hold cells, 54.0% utilization, 25.02 mW
     - +30.9
     - 0
     - +10.0
     - 0
     - 0 markers
     - 5,175.1
     - `Release 1.1 trials <release_1_1_trials.rst>`_
   * - causes-2
     - piu_part
     - counts on trial t2 (44a70b4): power at the workload by group (SRAMs 9.89 of 25.02 mW, with about 9.82 of the 9.95 mW saved on them from their clock gates, an estimate, and the correction up from 2.29 to 2.85 mW), cells by module with the hierarchy kept (51,075 against 34,810 flat)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.1 power by group <release_1_1_power.rst>`_
   * - t2-top
     - piu
     - top flow on t2's partition views with the chained port leaves (0a269cc), then the far-load buffer (348df7c): port registers 29.3 ps at worst; the skid gate's SE pin 376 ps before the buffer, under the limit after it (sign-off electrical, slack and clocks pass)
     - +4.7
     - 0
     - +9.9
     - 0
     - 0 markers
     - 
     - `Release 1.1 trials <release_1_1_trials.rst>`_
   * - clean-7
     - piu_part
     - GDS from a clean checkout (d6b041f), one uninterrupted run at 6 threads, byte for byte trial t2: SIGNOFF PASS (27 checks); ECO partition SIGNOFF PASS (28 checks, 184 instances, 0.474%)
     - +30.9
     - 0
     - +10.0
     - 0
     - 0 markers
     - 5,175.1
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-7
     - piu
     - GDS of the same run: SIGNOFF PASS (28 checks), top with the ECO partition SIGNOFF PASS (29 checks); flat timing passes all six sessions; every own check passes; release 1.1
     - +6.2
     - 0
     - +6.4
     - 0
     - 0 markers
     - 4,055.5
     - `Clean checkout <clean_signoff.rst>`_
   * - t3
     - piu_part
     - metal ECO for the marked byte on t2's requantization ECO partition (byte for byte clean-7's): 2 spare cells rewired at one pin, 5 nets routed on M2 to M4, masks M1 to M4 and V1 to V3, nothing from V4 up; SIGNOFF PASS piu_part_metal_eco (28 checks, 0 changed cells)
     - +30.9
     - 0
     - +10.0
     - 0
     - 0 markers
     - 5,173.9
     - `Metal ECO, trial t3 <eco_marker_route.rst>`_
   * - t3
     - piu
     - t2's top with 348df7c, route-eco again at a 10 ps setup margin after flat timing missed by 0.06 ps at 5 ps: SIGNOFF PASS piu (30 checks) and piu_metal_eco (30 checks); flat timing passes all six sessions with either partition
     - +9.0
     - 0
     - +9.6
     - 0
     - 0 markers
     - 4,051.7
     - `Metal ECO, trial t3 <eco_marker_route.rst>`_
   * - clean-8
     - piu_part
     - GDS from a clean checkout (0f4cd9c) at 6 threads, not byte for byte clean-7 from the clock stage on: SIGNOFF PASS (27 checks); requantization ECO SIGNOFF PASS (28 checks); metal ECO failed sign-off's routing on one M2 corner spacing, then with 579f3b1's region DRC (3 rounds, one neighbour rerouted, one keep-out) SIGNOFF PASS piu_part_metal_eco (28 checks, 0 changed cells, 6 nets rerouted)
     - +31.9
     - 0
     - +9.7
     - 0
     - 0 markers
     - 5,175.2
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-8
     - piu
     - GDS from empty with the 10 ps route-eco margin (route-eco left +8.8 / +6.8 ps); sign-off killed by the out-of-memory handler in the run, then run again on its build: SIGNOFF PASS (28 checks); flat timing passes all six sessions with either partition (func hold at FF +0.66 and +0.64 ps)
     - +10.1
     - 0
     - +7.0
     - 0
     - 0 markers
     - 4,110.1
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-9
     - both
     - a fresh clone of 900dced, stopped after 18 minutes in the partition's placement when the top's empty clock gate cluster was found; no result
     - 
     - 
     - 
     - 
     - 
     - 
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-10
     - piu_part
     - GDS from a clean checkout (7dac8c8), one uninterrupted run at 6 threads, final DEF and netlist byte for byte clean-7's: SIGNOFF PASS (27 checks); requantization ECO SIGNOFF PASS (28 checks); metal ECO SIGNOFF PASS (28 checks, 0 changed cells, 5 nets, masks M1 to M4 and V1 to V3); release 1.2
     - +30.9
     - 0
     - +10.0
     - 0
     - 0 markers
     - 5,175.1
     - `Clean checkout <clean_signoff.rst>`_
   * - clean-10
     - piu
     - GDS of the same run with 348df7c and the 10 ps route-eco margin: SIGNOFF PASS (28 checks), with the requantization ECO partition SIGNOFF PASS (29 checks) and with the metal ECO partition SIGNOFF PASS (29 checks); IR 0.57% with every clock gate copy loaded; flat timing passes all six sessions with either partition (func hold at FF +6.14 and +6.88 ps); every own check passes
     - +9.0
     - 0
     - +9.6
     - 0
     - 0 markers
     - 4,051.7
     - `Clean checkout <clean_signoff.rst>`_
   * - g0
     - piu_part_1250
     - placement at 800 ps, released flow and RTL with both patches (2e35544, 8 threads), ideal clocks; the released flow then reached global route at -7.0 ps
     - +49.6
     - 0
     - 
     - 
     - 
     - 4,816.5
     - `1.25 GHz grade trial <grade_trial.rst>`_
   * - g0
     - piu_1250
     - placement at 800 ps with the partition's placed views (6 threads), ideal clocks; worst at ``in_ready``
     - +1.7
     - 0
     - 
     - 
     - 
     - 3,309.7
     - `1.25 GHz grade trial <grade_trial.rst>`_
   * - g1
     - piu_part_1250
     - GDS at 800 ps, clock stage's port window from the period (40.0 ps), 6 threads: SIGNOFF PASS (27 checks, with --record); port register skew 33.3 ps, IR 0.146%, 27.53 mW; own checks of the partition pass
     - +7.1
     - 0
     - +9.8
     - 0
     - 0 markers
     - 5,191.2
     - `1.25 GHz grade partition <grade_partition.rst>`_
   * - g1
     - piu_1250
     - global route at 800 ps with g1's partition views and the top's spare clusters (6 threads): -44.8 ps, TNS -2,171.6 ps, hold -7.0 ps, on the ingress inputs behind hold cells; detailed route 0 violations; the route-eco stage's second round went from -33.1 ps (208 endpoints) to -3.6 ps and stopped on RSZ-0074 (net u_ingress.head_load routed to 1 of 4 pins); no final database, not signed off
     - -3.6
     - 
     - 
     - 0
     - 0 violations
     - 3,328.7
     - `1.25 GHz grade top <grade_top.rst>`_
   * - g2
     - piu_1250
     - GDS attempt at 800 ps, c342920's files (6 threads): SDC read again on the routed estimates and hold cells shrunk at global route (-27.6 ps, TNS -49.0 ps, hold -8.6 ps); detailed route 0 violations; route-eco first round func -5.9 ps (1 endpoint, head clock gate enable), hold +9.7 ps, shift clean; second round stopped on RSZ-0074 (u_ingress.head_load) and OpenROAD on signal 11; no final database, not signed off
     - -5.9
     - 1
     - +9.7
     - 0
     - 0 violations
     - 
     - `1.25 GHz grade top <grade_top.rst>`_
