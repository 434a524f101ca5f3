1.25 GHz grade top
==================

Runs g1 and g2 of the grade's top are recorded here; g2 follows g1's
findings.

Run g1 of the grade's top started from synthesis with the views of g1's
routed partition (``make grade-gds DESIGN=piu NUM_THREADS=6`` in the
grade's tree, 951619b's files, from 01:44), with the top's spare clusters
and otherwise the released top flow at 800 ps. This record covers it to the
route-eco stage, which stopped on an error in its second round.

Placement
---------

The placed top has 21,095 cells (3,328.7 um2), 10.0% SLVT, and 132 spare
cells in 12 clusters, four beside each of the ingress, the packer and the
register block. With ideal clocks its worst setup is +0.4 ps.

Clock tree
----------

::

    Corner ss, worst setup and hold endpoints, placement parasitics, after repair
    u_ingress.u_skid_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL) 1221.93 1233.69  -11.76 (VIOLATED)
    u_ingress.head_row_bias[15]_reg/D (SDFHx1_ASAP7_75t_L) 1327.71 1324.11    3.60 (MET)

The tree left -109.4 ps of setup and -138.2 ps of hold before repair, and
-11.8 ps of setup after it, at the skid clock gate's enable, which
``in_valid`` drives. Hold repair inserted 2,549 cells for 2,074 endpoints.

Global route
------------

::

    worst slack max -63.2       (before repair)
    tns max -142.6
    worst slack min -68.7
    worst slack max -44.8       (after repair)
    tns max -2171.6
    worst slack min -7.0
    u_ingress.skid_data_q[100]_reg/D (SDFHx1_ASAP7_75t_L) 1339.59 1384.41  -44.82 (VIOLATED)
    u_ingress.skid_data_q[45]_reg/D (SDFHx1_ASAP7_75t_L) 1339.28 1381.10  -41.82 (VIOLATED)
    u_ingress.head_row_scale[3]_reg/D (SDFHx1_ASAP7_75t_L) 1348.39 1387.96  -39.57 (VIOLATED)

Hold repair at global route found 839 endpoints and its cells cost setup
on the top's input paths, the class that the trial found on clean-10's
layout. Timed again on the saved database (SS and FF, global-route
parasitics), ``in_data[100]`` reaches ``skid_data_q[100]`` through three
HB4 cells (``hold9720``, ``hold6120``, ``hold6121``): 366.7 ps at SS, where
setup misses by 17.9 ps, and 123.7 ps at FF, where hold passes by 43.0 ps,
so one HB4 more than hold needs.

The cause lies in the input's reference clock. The port budgets count from
the register nearest the mean arrival at every corner, here
``u_packer.g_stage[1].word_q[32]_reg``, clocked at 637.0 ps at SS and
356.4 ps at FF, while the top's mean is 622.0 and 403.9 ps. The skid
register, behind the skid gate's copy 3, is clocked at 588.3 ps at SS and
436.0 ps at FF: 49 ps ahead of the reference at SS but 80 ps behind it at
FF, because its branch has more wire and fewer cells than the reference
register's. Each hold cell gives about three times its FF delay at SS, so
every FF picosecond of that spread costs about three at SS on all 256
``in_data`` bits and the side inputs.

Detailed route
--------------

Detailed routing ended with 0 violations. On the extracted wires, before
the route-eco stage's repair, the top read:

::

    before the ECO: func  setup -38.9 ps (98 endpoints), hold -10.5 ps (20 endpoints), slew 11, capacitance 0
    before the ECO: shift setup +5126.2 ps (0 endpoints), hold -5.8 ps (2 endpoints), slew 11, capacitance 0
    post-route balance: partition clock pins from their target before the post-route balance: ss +24.9 +29.9 +21.4 +16.8; tt +10.6 +14.9 +7.8 +3.8; ff -0.0 +3.8 -2.5 -6.1 (2723 ps2)

The route-eco stage balanced the partition clock pins in one round (7
cells changed, the pins within 5.4 ps of their targets at every corner) and
then repaired on the extracted wires. Its first setup repair stopped with
``RSZ-0062`` (unable to repair all setup violations) at -3.0 ps on the head
clock gate's enable, and after its reroute the second round started from
-33.1 ps at ``u_ingress.head_second_reg/D`` with 208 endpoints failing.
That repair reached -3.6 ps (33 endpoints, at the head clock gate's
enable and ``head_data_q``), and the stage then stopped:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_25646_/Y' and net 'u_ingress.head_load' at grid (351975, 115425): found route to 1 pins, expected 4
    Error: route_eco.tcl, 348 RSZ-0074

The stage left only ``5_3_eco_unchecked.odb``, so the top has no final
database and has not been through sign-off. The net is the ingress head
load, one of those that the repair had buffered in the round.

At global route, the stage reads the SDC before it has parasitics, so the reference
register is chosen on clock arrivals without wires. Read again after
``estimate_parasitics -global_routing``, as sign-off reads it after the
SPEF, the SDC names ``u_ingress.meta_bias_q[7]_reg`` instead, and the same
path reads -46.0 ps of setup at SS and +62.8 ps of hold at FF. The hold
cells are then further from what the path needs, and one HB4 less (about
37 ps at FF and 110 ps at SS on this path) would meet both.

Next attempts
-------------

* Find why the second round's incremental global route left
  ``u_ingress.head_load`` with a route to one of its four pins, and make
  the grade's copy of the stage reroute such a net before the repair
  reads it.
* Read the SDC after the parasitics in the grade's copies of the global
  route and route-eco stages, so that the flow's reference register is the
  one that sign-off picks.
* Remove the hold cells that an input path does not need once the
  database is final, in the grade's copy of the route-eco stage: a cell
  whose FF delay is below the path's hold slack less a margin goes, where
  the path misses setup. A scratch session that tried this on the global
  route database (placement parasitics, 21 endpoints failing at -9.8 ps)
  crashed twice with signal 11 while it walked the failing paths' points,
  so it gave no figure yet.
* Build the ingress skid and head branches with the same mix of cell and
  wire delay as the tree's middle, so that their FF and SS arrivals keep
  the reference's ratio, and aim them within the 40 ps window at both
  corners.
* If neither closes the class at global route, a plain input register
  ahead of the skid, clocked at the mean, is a third patch with its
  specification, model and bench changes. It adds no pair depth, since a
  pair's depth counts from its issue in the partition, so both spare
  cycles stay held.

Run g2
------

Run g2 started from synthesis with c342920's files (``make -f Makefile
DESIGN=piu NUM_THREADS=6 gds`` in the grade's tree, 21:31 to 23:16), on a
partition rebuilt from 1a94b0d's files in this run's build folder, whose
sign-off gave the same figures as g1's (SIGNOFF PASS piu_part_1250, 28
checks: setup +7.1 ps SS, hold +9.8 ps FF, 27.53 mW). The grade's copy of
the global-route stage changes only the top (its new steps are gated by the
top's settings), so the partition's global route was not run again
(``-o build/piu_part/5_1_grt.odb``). Against g1 the top's global-route stage
reads the SDC again on the routed estimates and then shrinks hold cells on
paths below 20 ps of setup while their hold stays at 15 ps, and the second
route-eco round goes on when a repair stops on a tool error.

Placement and the tree are as in g1 (the stages' inputs are unchanged):
after the tree -11.8 ps at the skid clock gate's enable, 2,549 hold cells
for 2,074 endpoints.

::

    global route, before repair   worst setup -54.7 ps, TNS -218.5 ps, worst hold -68.7 ps
    hold cell trim: 304 candidates below 20.0 ps of setup, 131 resized, 0 undone for shift hold
    global route, after repair    worst setup -27.6 ps, TNS -49.0 ps, worst hold -8.6 ps
    u_ingress.u_skid_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)  -27.56 (VIOLATED)
    u_ingress.close_scale_q[10]_reg/D (SDFHx1_ASAP7_75t_L) -19.90 (VIOLATED)

Read after the routed estimates, the SDC leaves the input class about
where sign-off puts it: hold repair at global route inserted 608 cells, and
the total negative slack fell from -2,171.6 ps (g1) to -49.0 ps. The worst
hold, -8.6 ps at ``core_ack_reg/SI`` at FF, is a scan path behind three
HB4 cells that holds by +12.6 ps on placement estimates of the same
database.

What remains is the skid clock gate's first copy, ``u_icg``: its sinks
are the 34 ``skid_scale_q`` registers, which the placer puts at the
strip's south edge beside the scale's source, so the gate sits at y =
4.9 um while its enable comes from ``in_valid`` on the north edge. On
placement estimates the enable arrives through an input buffer, an AND5,
an OA21 and a BUFx16f wire buffer with 84.5 ps of the path spent going
south, and misses by 16.9 ps; the five other copies, on the north edge,
pass by 14.9 to 34.8 ps. The head gate's first copy also sits in the
south with the 32 ``head_scale_q`` registers (+12.7 ps there).

Detailed routing ended with 0 violations (22:03 to 22:40). The route-eco
stage read, on the extracted wires:

::

    before the ECO: func  setup -7.9 ps (1 endpoints), hold -12.2 ps (14 endpoints), slew 4, capacitance 0
    before the ECO: shift setup +5130.5 ps (0 endpoints), hold -3.8 ps (2 endpoints), slew 4, capacitance 0
    after the ECO:  func  setup -5.9 ps (1 endpoints), hold +9.7 ps (0 endpoints), slew 0, capacitance 0
    after the ECO:  shift setup +5098.3 ps (0 endpoints), hold +10.3 ps (0 endpoints), slew 0, capacitance 0

After the first round one endpoint missed, ``u_ingress.u_head_gate.u_icg/ENA``
by 5.9 ps. The second round's setup repair stopped at once with RSZ-0074 on
the same net as in g1 (``u_ingress.head_load``, routed to 1 of its 4 pins
by the incremental global route) before it changed any cell. The round went
on as g2's stage now lets it, with no cell changed, and OpenROAD then
stopped with signal 11 in the round's reroute. The stage left only
``5_3_eco_unchecked.odb``, so g2 has no final database and no sign-off.

Next attempts after g2
~~~~~~~~~~~~~~~~~~~~~~

* Run the second round only when it has a cell to change, and build its
  global routes afresh from the first round's database (a new session
  reading ``5_3_eco_unchecked.odb``) instead of reusing the incremental
  router's routes, which twice held ``u_ingress.head_load`` with a route to
  one of its four pins.
* Keep the ingress's scale registers (``skid_scale_q``, ``head_scale_q``)
  with the rest of the ingress at the north edge, or give the first copy of
  each of the two gates a clock that arrives later by what the enable
  lacks, so that the gates' enables from ``in_valid`` stop missing.
