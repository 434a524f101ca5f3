Marked-byte ECO
===============

After the requantization ECO every pair that has a value saturates to
[-127, 127], so the code -128 (``8'h80``) no longer occurs in the pair
section. The top-MLP engine needs to tell a pair without a value from a pair
whose value is 0, element by element. ``STATUS.SPECIAL`` cannot do that,
because it is sticky for the whole run and is read at the register port. We
therefore move the defined byte from 0 to -128, so that the byte itself
marks the pair.

The change is made as a metal-only ECO on the requantization ECO's final
partition, as on a taped-out database that only a metal respin may change.
The frozen tree and ``eco/requant.patch`` stay as they are, so that make
still rebuilds that start database. The RTL, model, test and document
changes are a second patch, ``eco/marker.patch``, which ``eco/marker.mk``
applies after ``eco/requant.patch`` to a copy of its own in
``build/eco/marker/src``. ``eco/metal.mk`` runs the stage
``flow/piu_part/eco_marker.tcl`` on the start database and writes the result
to ``build/piu_part_metal_eco``. The levels are judged as
``piu_part_metal_eco`` and ``piu_metal_eco``.

Figures without another run named are those of trial t3, the stage run on
release 1.1's requantization ECO partition before the release's clean run,
from the stage's report ``eco_marker.rpt``.

The change
----------

Only the next state of ``out_byte[7]`` in ``piu_requant`` changes. Before
the change the defined byte is ``8'h00``, so setting bit 7 whenever
``defined`` is asserted gives ``8'h80`` and leaves every other byte as it
was:

========================  ===================  ===============================
Signal                    Release 1.1          Marked byte
========================  ===================  ===============================
defined byte              0 (``8'h00``)        -128 (``8'h80``)
next ``out_byte[7]``      bit 7 of the value   ``defined | bit 7 of the value``
next ``out_byte[6:0]``    bits 6 to 0          unchanged
========================  ===================  ===============================

==================  =====  ======
Register            Width  Change
==================  =====  ======
``out_byte``        8      next state of bit 7 only
``out_special``     1      none
``out_tag``         tag    none
``out_valid``       1      none
==================  =====  ======

No register is added or removed, and the clock gate, its enable and the
scan path of the output register stay as they are. ``out_byte`` has no
reset. The byte keeps its cycle, so the latency (``REQUANT_LATENCY``) and
the measured depth of 19 cycles are unchanged. ``SPECIAL``, ``res_special``
and the dense row are not touched either. The dense row carries the elements of
row 0 as received and bypasses the requantizer, so -128 can occur there (an
int8 element of -128, while an int4 element of -8 gives ``8'hF8``). The
marker therefore holds in the pair section only, whose place in the vector
the output order fixes. The result band and the packer pass the pair byte
on untouched, and the pad bytes of a vector's last word stay 0.

Cases
-----

The table gives the byte of each input class. "Release 1.1" is the byte
after the requantization ECO. ``os`` is ``SCALE``.

==================================================  ==========  ============  ============  ===========
Input class                                         ``y``       Release 1.1   Marked byte   ``SPECIAL``
==================================================  ==========  ============  ============  ===========
infinite or NaN ``os``                              any         0             ``8'h80``     set
infinite or NaN ``sa`` or ``ba``                    any         0             ``8'h80``     set
infinite or NaN ``sb`` or ``bb``                    any         0             ``8'h80``     set
finite inputs, NaN result (inf * 0 in the steps)    NaN         0             ``8'h80``     set
finite inputs, overflow                             ``+inf``    127           127           clear
finite inputs, overflow                             ``-inf``    -127          -127          clear
finite inputs                                       >= 127.5    127           127           clear
finite inputs                                       <= -127.5   -127          -127          clear
finite inputs                                       otherwise   half to even  unchanged     clear
==================================================  ==========  ============  ============  ===========

An infinite or NaN input gives the defined byte whatever ``y`` is, an
infinite ``y`` included (design review S5). After the requantization ECO no
finite ``y`` gives -128, and the most negative byte of a pair with a value
is ``8'h81`` (-127), which ``-inf`` from finite inputs also gives. So in the
pair section a byte is ``8'h80`` exactly when it is the defined byte and its
pair sets ``SPECIAL``.

The patch at one pin
--------------------

Both ``u_requant/out_byte[7]_reg`` and ``u_requant/out_special_reg`` store
the true value at D. The D net of ``out_special_reg`` carries ``defined``,
so the new D of ``out_byte[7]_reg`` is the OR of the two D nets, built from
a spare NOR2 and a spare inverter. Had the byte bit been stored inverted, a
NOR2 alone would serve. In the start database the two D nets are
``u_requant/eco_net_199`` and ``u_requant/eco_net_147``, named by the
requantization ECO. The stage fails if either net is missing or if both are
one net.

===================================  =========================  =========================
Pin                                  Start                      After the ECO
===================================  =========================  =========================
``spare_4_2/A`` (NOR2)               ``spare_tie_net_4``        ``u_requant/eco_net_199``
``spare_4_2/B``                      ``spare_tie_net_4``        ``u_requant/eco_net_147``
``spare_4_2/Y``                      open                       ``u_requant/marker_nor``
``spare_4_4/A`` (INV)                ``spare_tie_net_4``        ``u_requant/marker_nor``
``spare_4_4/Y``                      open                       ``u_requant/marker_byte``
``u_requant/out_byte[7]_reg/D``      ``u_requant/eco_net_199``  ``u_requant/marker_byte``
===================================  =========================  =========================

The stage compares the net of every signal pin and every port with the
start and fails unless exactly these six pins changed.

We do not map a new synthesis of the requantizer onto the routed gates, as
the requantization ECO did. That ECO changed only the next state of
``out_byte[0]``, yet the mapping rewired all nine D pins of the output
register (``out_byte[7:0]`` and ``out_special``) and rebuilt 200 of the 257
gates of the patched module. Sign-off counted 25 cells added, 35 removed,
103 resized and 21 moved in clean-7. A metal-only change may add, remove,
resize or move no cell, and the same mapping for this change would need new
and resized cells (design review R21). The synthesis of the twice-patched
RTL (``build/piu_part_metal_eco/1_synth.v``) is therefore used only by
sign-off's equivalence check.

Spare cells
-----------

The spares are placed after global placement (``flow/piu_part/eco.tcl``) in
clusters of ten cells around a ``TIELOx1`` tie cell that holds their inputs
low: two NAND2x1, two NOR2x1, an INVx2, an AOI22x1, an OAI22x1, an XOR2x1, a
BUFx2 and an SDFHx1 scan flop that no chain reaches. Every cluster thus
holds a NOR2 and an inverter. Release 1.1's partition has 187 spare cells,
tie cells included, in 17 clusters: 8 on a ring of 4 um radius around the
requantizer's centre at (71.7, 3.1) um and 9 on a grid over the core (spare
cell report of clean-7). The requantization ECO of clean-7 took 4 of the
153 spare gates.

A spare is free while each of its inputs is on its cluster's tie net and
its output drives nothing. The stage takes the cluster whose free NOR2 lies
nearest ``out_byte[7]_reg``, and that cluster's nearest free inverter.
Distances are between cell centres.

=============  ========================  ================  ====================
Cell           Master                    Origin (um)       To the byte register
=============  ========================  ================  ====================
``spare_4_2``  ``NOR2x1_ASAP7_75t_R``    (67.770, 4.050)   2.42 um
``spare_4_4``  ``INVx2_ASAP7_75t_R``     (67.446, 2.970)   2.43 um
=============  ========================  ================  ====================

Both are in the cluster of ``spare_tie_net_4``, one of the eight beside the
requantizer.

Routing
-------

Five nets gain or lose a pin: the two D nets, the tie net (which loses three
inputs), and the new nets ``u_requant/marker_nor`` and
``u_requant/marker_byte``. The stage removes their wires, writes the
database as a DEF and starts a scratch OpenROAD session
(``flow/piu_part/eco_marker_route.tcl``) on it. The session turns every
other net into special wiring with the same shapes, the router's patches
included, and routes the five nets on M2 to M4 with the global and detailed
routers. The detailed router never moves special wiring, so neighbours and
clock trunks stay where they are. The session writes the wire codes of the
five nets, and the stage replays them into its own database with a wire
encoder and checks that the replayed shapes equal the session's. No other
net of the stage's database is touched. The session reads the DEF rather
than the database, since the conversion to special wiring is reported to
crash on a database read from the ``.odb`` (not tried here).

In trial t3 the session held 39,154 nets with 696,712 shapes as special
wiring, and the detailed route ended with 0 markers.

The router does not hold a new wire to every rule against special
wiring. On the clean run clean-8's start database, whose partition differs
from clean-7's from the clock stage on, its route ended with 0 markers
while sign-off's routing check found an M2 corner spacing between the new
route of ``u_requant/eco_net_147`` and the held ``u_requant/eco_net_159``.
The stage therefore judges each round with a region DRC of its own: the
detailed router's check (``drt::check_drc``) over a window of every pin of
the routed nets and both spare cells, 10 um wider on each side, once on
the start database and once after each round, each time on a saved
database in a session of its own (``flow/piu_part/eco_marker_drc.tcl``),
where every net is a plain net. A marker found after and not before is
new. A plain signal net with no wire from V4 up that meets a routed net in
a new marker joins the routed nets for the next round; a new marker with
no such neighbour becomes a keep-out, an obstruction 45 nm wider than the
marker on its layer, in the scratch session only. The stage makes at most
four rounds and fails with any new marker left. Routed wires must stay
2 um inside the window.

The flow's own ECO routing cannot be used here. It clears every non-default
rule, clock nets included, and runs a full detailed route, in which the
router moves neighbours and clock trunks (M4 to M6 in the partition). One
moved trunk changes a mask from V4 up and shifts clock arrivals, where port
register skew has 2.8 ps to spare (41.6 ps against 44.4 ps in clean-7) and
flat timing about 4 ps (design review R22).

Masks
-----

The stage compares every shape of every net with the start, layer by layer,
and counts a layer with any difference as a changed mask. Each via is
counted as one box on each of its layers.

=====  =============  ============  =====  =======
Layer  Shapes before  Shapes after  Added  Removed
=====  =============  ============  =====  =======
M1     117,151        117,153       11     9
V1     1,375,143      1,375,145     11     9
M2     515,005        515,014       80     71
V2     259,082        259,087       37     32
M3     426,996        427,005       66     57
V3     64,430         64,430        3      3
M4     93,952         93,952        5      5
=====  =============  ============  =====  =======

Seven masks change: M1 to M4 and V1 to V3. No layer from V4 up changes, so
V4, M5, V5 and M6, which carry the power grid and the clock trunks, keep
their masks. No wire is routed on M1, so M1 and V1 change only through the
vias that reach the cell pins of the rerouted nets.

Checks
------

The stage compares its result with the start before it writes the final
database. A miss leaves the database as ``6_final_failed.odb`` and fails the
stage.

========================================  ===============================  ==========================
Check                                     Bar                              Trial t3
========================================  ===============================  ==========================
cells added, removed, resized or moved    0 (fill and taps included)       0 of 104,823
signal pins changed                       exactly the six of the patch     six
routing markers of the scratch route      0                                0
new region DRC markers                    0                                not run in t3
changed layers from V4 up                 0                                0
slack at the two D pins, SS and FF        not negative                     see below
largest clock arrival shift               1 ps at each corner              0.014 ps SS, 0.009 TT,
                                                                           0.005 FF (4,361 pins)
port register skew (383 registers)        the port window, 44.4 ps         41.6 -> 41.6 ps SS,
                                                                           27.2 -> 27.2 TT,
                                                                           19.6 -> 19.6 FF
========================================  ===============================  ==========================

An arrival is taken at every ``CLK`` pin (registers and clock gates), midway
between early and late, with the extracted parasitics of the start and of
the result. Clock nets are not rerouted, so an arrival can move only by the
coupling of the new wires. The 1 ps tolerance keeps such a shift well inside
the 2.8 ps that port register skew has to spare.

Sign-off judges the result with the locked limits of ``piu_part`` and
``piu``:

* ``piu_part_metal_eco``: the ``[frozen]`` table takes the requantization
  ECO's final database as its start and keeps ``base_layers``, ``pins``,
  ``pin_order`` and ``outline``, and the layers V4, M5, V5 and M6. The goal
  ``eco_changed_cells`` (cells added, removed, resized or moved) has a
  maximum of 0. The equivalence check compares the ECO netlist with the
  synthesis of the twice-patched RTL.
* ``piu_metal_eco``: the top's database is a copy of the signed-off one, and
  only its GDS is streamed again with the new partition. Its ``[frozen]``
  table keeps the top's netlist, placement, pins and outline against the
  DEF of the signed-off top, and the goal ``eco_top_changed_cells`` has a
  maximum of 0. The top is judged with the new partition's LEF, Liberty,
  GDS and sign-off report.
* The gate-level simulation, mutants and coverage run from the twice-patched
  tree under these configurations, as for the requantization ECO.

``make metal-checks`` runs flat timing of both levels with the metal ECO
partition's netlist and parasitics.

``make eco-checks`` runs the bench checks of both ECOs (design review R23).
``eco-check`` is the requantization ECO's, unchanged. ``eco-check-marker``
runs the top-level testbench of the twice-patched tree under the sign-off
command, and then runs every test of ``ECO_TESTS`` and the added bench's
five tests on the copy's RTL, where each must pass. Finally it runs them
again with ``piu_requant.sv`` taken from the requantization ECO's copy. A
test whose checked status sets ``SPECIAL`` must then fail on mismatched
words alone, and every other test must pass, because it has no defined
byte. The make target sorts the tests from the case files and fails if
either side is empty. By the case files of the patched trees the tests
sort as follows:

==============  ==================================  =================================================
Bench           Must fail on the older RTL          Must pass on both
==============  ==================================  =================================================
top-level       ``special``, ``requant``,           ``workload_int8``, ``workload_int4``,
                ``resets_core``                     ``workload_mixed``, ``sizes``, ``malformed``,
                                                    ``stalls``, ``scales``, ``resets_register``,
                                                    ``resets_both``
added bench     ``anchor_special``,                 ``scale_switch``, ``anchor_density``,
                ``unit_rounding``                   ``core_reset``
==============  ==================================  =================================================

``special`` and ``resets_core`` fail whatever their case sets hold, because
the bench's own probes in these tests have an infinite row scale or a NaN
``SCALE``. The frozen tree's ``piu_requant.sv`` does not serve as the older
RTL here, since it also fails on rounding.

Timing of the changed path
--------------------------

The changed path runs from the fused multiply-add register through
``defined`` and the two spares to ``out_byte[7]_reg``. A miss on it could be
mended only with spare cells, a spare buffer for hold included. Worst func slack, from
the stage's own OpenSTA session with extracted parasitics before and after
the ECO:

=================================  =========  ==========  ==========
Endpoint                           Check      Start       After
=================================  =========  ==========  ==========
``u_requant/out_byte[7]_reg/D``    setup, SS  +152.7 ps   +113.4 ps
``u_requant/out_byte[7]_reg/D``    hold, FF   +44.4 ps    +56.9 ps
``u_requant/out_special_reg/D``    setup, SS  +404.0 ps   +397.5 ps
``u_requant/out_special_reg/D``    hold, FF   +40.1 ps    +41.8 ps
=================================  =========  ==========  ==========

The NOR2 and inverter with their wires cost 39.3 ps of setup on bit 7, and
hold improves, so no spare buffer is needed. The requantization stage as a
whole had +133.0 ps of setup at SS after the requantization ECO in clean-7.
The new load on ``out_special``'s D net costs that endpoint 6.5 ps. The
stage's timing report of the whole partition after the ECO gives +30.9 ps
of setup at SS and +10.0 ps of hold at FF, equal to the figures of release
1.1's partition sign-off.

What is not covered here
------------------------

* The verdicts of sign-off at both ECO levels, flat timing and the bench
  checks belong to the run records. This note gives the stage's own figures
  from trial t3.
* The stage's timing, arrival and skew figures come from its own OpenSTA
  session with the flow's extraction, not from sign-off.
* The masks are counted from the database's shapes. The GDS of the start and
  the result were not compared layer by layer.
* The stage does not compare the partition's abstract LEF with the start's.
  Its pins and outline are held by sign-off's ``[frozen]`` tables at both
  levels.
