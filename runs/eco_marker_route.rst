Metal ECO for the marked byte, trial t3
=======================================

The metal ECO stage (``flow/piu_part/eco_marker.tcl``, commit b0ed957 with
the bad-input settings added after it) ran by ``make metal-eco`` at 4
threads on trial t2's build, whose partition and requantization ECO
partition are byte for byte those of clean-7 (release 1.1), and whose top
includes 348df7c. The stage took 11 minutes, its scratch routing session
78 seconds and 4.3 GB at its peak.

Patch
-----

The stage took the NOR2 and the inverter of the spare cluster nearest
``out_byte[7]_reg`` and changed six pins, all of them the patch's own:

::

  Spare cells taken (cluster of spare_tie_net_4)
    spare_4_2      NOR2x1_ASAP7_75t_R     at (67.770, 4.050) um, 2.42 um from the byte register
    spare_4_4      INVx2_ASAP7_75t_R      at (67.446, 2.970) um, 2.43 um from the byte register

  Pins changed
    spare_4_2/A                        spare_tie_net_4 -> u_requant/eco_net_199
    spare_4_2/B                        spare_tie_net_4 -> u_requant/eco_net_147
    spare_4_2/Y                        (open) -> u_requant/marker_nor
    spare_4_4/A                        spare_tie_net_4 -> u_requant/marker_nor
    spare_4_4/Y                        (open) -> u_requant/marker_byte
    u_requant/out_byte\[7\]_reg/D      u_requant/eco_net_199 -> u_requant/marker_byte

  cells added, removed, resized or moved: 0 of 104823

The scratch session held 39,154 nets (696,712 shapes) as special wiring
and routed the five changed nets on M2 to M4: 20 um of wire, 75 vias, no
marker after the detailed router's last pass. Their wire codes were
replayed into the database and gave exactly the scratch session's shapes.

Masks
-----

::

  M1   117151 shapes before, 117153 after: 11 added, 9 removed
  V1   1375143 shapes before, 1375145 after: 11 added, 9 removed
  M2   515005 shapes before, 515014 after: 80 added, 71 removed
  V2   259082 shapes before, 259087 after: 37 added, 32 removed
  M3   426996 shapes before, 427005 after: 66 added, 57 removed
  V3    64430 shapes before,  64430 after: 3 added, 3 removed
  M4    93952 shapes before,  93952 after: 5 added, 5 removed
  layers from V4 up changed: 0

Seven masks change, M1 to M4 and V1 to V3. M1 and V1 change only at the
pin vias of the rerouted nets. The cut nets had M4 segments of their own,
so routing them on M2 and M3 alone would not spare M4 or V3.

.. image:: piu_part_metal_eco_region.png
   :alt: The patch's region, 3 um beyond the two registers and the two spares

The picture is drawn by ``scripts/eco_picture.py`` from the stage's dump:
cell outlines grey, ``out_byte[7]_reg`` and ``out_special_reg`` light
blue, the two spares orange, the changed nets before the ECO pale grey and
after it M2 blue, M3 green, M4 red, vias black.

Timing and clock
----------------

::

  Worst func slack (ps), extracted parasitics: before -> after
    u_requant/out_byte\[7\]_reg/D      setup SS +152.7 -> +113.4, hold FF +44.4 -> +56.9
    u_requant/out_special_reg/D        setup SS +404.0 -> +397.5, hold FF +40.1 -> +41.8

  clock arrivals at 4361 clock pins, largest shift (ps): ss 0.014 tt 0.009 ff 0.005
  port register skew at 383 registers (ps), before -> after:
    ss  41.6 -> 41.6
    tt  27.2 -> 27.2
    ff  19.6 -> 19.6

The NOR2, the inverter and their wires cost the byte's path 39.3 ps at SS,
and hold gains, so no hold repair was needed. The largest arrival shift,
from the new wires' coupling, is within the stage's 1 ps bound.

Sign-off
--------

``make signoff-piu_part_metal_eco RECORD=1`` on the result: SIGNOFF PASS
``piu_part_metal_eco`` (28 checks). ``frozen`` found 0 changes in
``base_layers``, pins, pin order, outline and the layers V4, M5, V5 and M6;
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
are 0 and ``nets_rerouted`` is 5; ``equiv`` proved 4,271 registers' next
states and 12 outputs equal to the twice-patched RTL's synthesis; mutants
27 of 30 (control 19 of 20). Setup +30.9 ps at SS, hold +10.0 ps at FF, port
skew 41.6 ps, clock slew 40.5 ps, IR drop 0.16% and 25.02 mW are those of
the requantization ECO's partition.

Bad inputs
----------

``make metal-eco-bad`` ran the stage with the layers held from M3 up and no
clock arrival shift allowed. It failed as it must:

::

  FLOW ERROR: metal ECO: 0 routing markers, 0 changed cells, 3 changed layers from M3 up, 0 negative slacks,
  0 port skews over 44.4 ps, clock arrival shift 0.014 ps

and ``scripts/eco_picture.py`` refused a dump with a short cell line.

Top and flat timing
-------------------

``make signoff-piu_metal_eco RECORD=1`` on t2's top, which carries 348df7c
and the 5 ps setup margin of its route-eco stage: SIGNOFF PASS
``piu_metal_eco`` (29 checks). ``frozen`` found 0 changes in the top's
netlist, placement, pins and outline, ``eco_top_changed_cells`` is 0, and
``levels`` read the partition's PASS. Setup +4.5 ps at SS, hold +9.6 ps at
FF, port skew 29.3 ps, clock slew 54.2 ps, worst data slew 311.7 ps at
``_17897_/Y`` (limit 320), IR drop 0.57% and 116.43 mW.

Flat timing of the same top with this partition (``make flat-timing-metal``)
passed all six sessions, at +0.55 ps setup in ``func`` at SS and +6.60 ps
hold at FF. With the partition before the metal ECO (``make flat-timing``)
the same top failed ``func`` at SS by 0.06 ps at one endpoint:

::

  func   ss          -0.06      23.44          -0.06           0.00          1          0  fail

Both worst paths run from ``in_side[38]`` through three HB4 hold cells into
``u_ingress.skid_side_q[38]_reg``, on the strip's ingress budget. The top's
own session read the path at +4.7 ps of setup and +57.7 ps of hold at FF.
Flat timing counts the port budgets from the register nearest the mean
arrival over every flop, partitions included (here
``u_part0/u_fma.c_4[27]_reg``, and ``u_part2/u_dot.product[12][8]_reg``
with the metal partition, 0.6 ps apart), so the top's 5 ps setup margin was
not enough for it. The metal ECO does not cause the miss, which lies in the
top and stands with either partition.

The path had 57.7 ps of hold to spare at FF, so the top's route-eco stage
now repairs setup to 10 ps over the limit (``flow/piu/eco.tcl``). Its
stages from route-eco to GDS ran again in t2's build with the commands of
the Makefile at 6 threads (the setting is also read by global placement,
whose stamp the by-hand run left alone; nothing before route-eco reads the
margin). The stage's second round ended at +9.1 ps setup and +9.9 ps hold
(against +4.7 and +9.9 ps). Then, on the same partition databases:

=================================  ================  ================  ================
Figure                             clean-7           t3, 5 ps margin   t3, 10 ps margin
=================================  ================  ================  ================
Top route-eco                      before 348df7c    348df7c           348df7c
``piu`` sign-off                   PASS, 28          levels, record    PASS, 30
                                                     fail (see below)
``piu_metal_eco`` sign-off         --                PASS, 29          PASS, 30
Top setup SS / hold FF (ps)        +6.2 / +6.4       +4.5 / +9.6       +9.0 / +9.6
Port skew, clock slew (ps)         30.0, 54.1        29.3, 54.2        29.3, 54.2
Worst data slew (ps)               310.5             311.7             311.7
Top power, IR drop                 116.40 mW, 0.57%  116.43 mW, 0.57%  116.41 mW, 0.57%
Placed cells                       26,073            26,034            26,036
Flat, base partition (ps)          +4.02 / +5.79     -0.06 / +6.14     +4.33 / +6.14
Flat, metal partition (ps)         --                +0.55 / +6.60     +7.52 / +6.88
=================================  ================  ================  ================

Flat figures are ``func`` setup at SS and hold at FF. The t3 power of the
5 ps top is that of its ``piu_metal_eco`` run. Its ``piu`` run had no
partition record in t2's build, so it failed ``levels`` and ``record`` (its
power read the top alone) and passed the other 28 checks. ``piu_part`` was
then signed off again in t2's build (SIGNOFF PASS, 29 checks). The worst
data slew moved from the skid gate's SE pin (clean-7) to ``_17897_/Y``.

The stage of f421da9 (with the bad-input settings and the refactored wire
procedures) ran again on t2's requantization ECO partition at 4 threads and
wrote the same DEF, netlist, region dump and report, byte for byte. CI
(``.ci/run`` with an empty ``HOME``) passed in a fresh clone of f421da9 in
960 s, and of 0527545 in 1,497 s while the top's route-eco and a partition
sign-off shared the machine.

No clean run has yet made this partition from an empty build.

Clean-8: a corner spacing that the scratch route did not see
------------------------------------------------------------

In the clean run clean-8 (commit 0f4cd9c, runs/clean_signoff.rst,
section Clean-8) the partition came out different from clean-7's from the
clock stage on, so the metal ECO started from another requantization ECO
partition. The stage took the same spare cells and changed the same six
pins, and its scratch route again ended with 0 markers, but sign-off's
routing check failed ``piu_part_metal_eco`` on one marker:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 570 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_requant/eco_net_147 and u_requant/eco_net_159 at 67.129 3.573 um

``u_requant/eco_net_147`` is one of the routed nets, ``eco_net_159`` a
neighbour held as special wiring in the scratch session. The detailed
router does not hold a new wire to its corner spacing against special
wiring. The detailed router's own check (``drt::check_drc``) over a window
round the patch, on the stage's result with every net a plain net, shows
the marker; the same check a second time in the same session reported
shorts between the new nets and the tie net, since the router keeps the
connectivity of its first check, so each check now runs in a session of
its own on a saved database.

The stage now makes a region DRC of every round (doc/eco_marker.rst,
section Routing). Run outside make on clean-8's requantization ECO partition,
at 4 threads, from the stage's file at the commit that adds it (10
minutes):

.. code-block:: text

   nets routed on M2 to M4: 6 (u_requant/eco_net_199, u_requant/eco_net_147, spare_tie_net_4, u_requant/marker_nor, u_requant/marker_byte, u_requant/eco_net_159); routing markers 0
   neighbours rerouted for region DRC: 1 (u_requant/eco_net_159)
   region DRC in window 54854 -7570 79174 15130 (dbu): 14 markers before the ECO, 14 after, 0 new
     round 1: 5 nets routed, 0 keep-outs, 1 new markers
     round 2: 6 nets routed, 0 keep-outs, 1 new markers
     round 3: 6 nets routed, 1 keep-outs, 0 new markers
     keep-out (scratch session only): M3 67401 3406 67509 3496

Round 1 gave sign-off's marker; ``eco_net_159`` joined the routed nets. Round
2 gave a corner spacing on M3 between the tie net and ``u_requant/_033_``,
which has wires from V4 up and so may not be rerouted; it became a
keep-out, and round 3 left no new marker. The 14 markers that the window
holds on the start database (end-of-line keep-outs and spacings of single
nets, and two corner spacings of the clock net ``clknet_leaf_63_clk_regs``,
which has a non-default rule) are there before the ECO too; sign-off's
routing check passed that database under ``piu_part_eco``.

=========================================  ==========================
Figure (clean-8 start, region DRC stage)   Value
=========================================  ==========================
cells added, removed, resized or moved     0 of 104,831
nets routed                                6 (one neighbour)
changed masks                              M1, V1, M2, V2, M3, V3, M4
layers from V4 up changed                  0
``out_byte[7]`` D, setup SS / hold FF      +151.8 -> +110.8 / +44.7 -> +57.5 ps
``out_special`` D, setup SS / hold FF      +401.2 -> +395.0 / +40.1 -> +41.7 ps
largest clock arrival shift                0.092 ps SS, 0.063 TT, 0.046 FF
port register skew, SS / TT / FF           41.6 / 27.4 / 19.7 ps, unchanged
=========================================  ==========================

The arrival shift is larger than in t3 (0.014 ps), since the rerouted
neighbour runs beside a clock leaf; it stays under the stage's 1 ps bound.

The stage with the region DRC then ran again under ``make metal-eco`` in
clean-8's build at 6 threads (commit 579f3b1, ``make -k -j2 metal-eco
signoff-metal-eco metal-checks NUM_THREADS=6 RECORD=1``) and gave the
DEF of the run outside make byte for byte and its report line for line
(but the start database's path). Its region:

.. image:: piu_part_metal_eco_clean8_region.png
   :alt: The patch's region in clean-8 with the region DRC, the neighbour eco_net_159 not drawn

Drawn by ``scripts/eco_picture.py`` from that run's dump, with the colours
above. The dump holds the five changed nets only, so the rerouted
neighbour ``u_requant/eco_net_159`` is not drawn.
