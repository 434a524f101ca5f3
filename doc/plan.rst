PIU implementation plan
=======================

The pairwise interaction unit (PIU) sits in a strip between the embedding
gather engine (north) and the top-MLP engine (south). It takes the rows of a
sample, forms the quantized dot product of every pair of rows, corrects it
for the rows' scales, biases and row sums, requantizes it to int8 and streams
the vector to the top-MLP engine. The chip has 16 such strips. This plan is
the specification of the block's structure, timing, floorplan and clocking.
What is seen at the ports is in the interface specification, and the
arithmetic of a pair in the pair arithmetic note.

Levels
------

=========  =============  ===================================================
Level      Module         Contents
=========  =============  ===================================================
top        ``piu``        ingress distributor, row sum, output packer with two
                          256x128 SRAMs, register file, reset synchronizers,
                          band registers, four partitions
partition  ``piu_part``   pair sequencer, 512-bit anchor register, dot-product
                          lanes, correction terms, fused multiply-add,
                          requantization, two 64x256 row SRAMs, two 32x46
                          metadata SRAMs
=========  =============  ===================================================

The partition is hardened once and placed four times (``u_part0`` to
``u_part3``), all R0, so one abstract and one set of port budgets serve every
copy. Sample ``n`` after a core reset runs on partition ``n mod 4``.

Clocks and modes
----------------

=============  ============  ==================  ==========================
Clock          ``func``      ``shift``           Reaches
=============  ============  ==================  ==========================
``clk``        888.88 ps     10 ns               partitions, ingress,
                                                 packer, SRAMs
``reg_clk``    10 ns         10 ns               register file
=============  ============  ==================  ==========================

``reg_clk`` is asynchronous to ``clk``. The only signals that cross are the
request and acknowledge of the scale transfer, the core's valid bit, the
register side's "current" bit and the two status bits, each through a
two-flop synchronizer, and the scale and clear data, which are held stable
while the request is high. Setup is timed at SS (0.63 V, 100 C) and hold at
SS and FF, with 27 ps of setup and 8 ps of hold uncertainty and a 5% derate.

``shift`` holds ``scan_en`` and ``scan_mode`` at 1. Every flip-flop but the
synchronizer stages is a scan flip-flop, so functional flip-flops use
synchronous reset and the reset synchronizers are bypassed in test mode. The
clock gates take ``scan_en`` as their test enable and pass the clock in
shift.

Resets
~~~~~~

Each domain has two reset chains. An asynchronously asserted, synchronously
released chain gates only the handshake outputs (``in_ready`` and
``out_valid``, or ``reg_ack``), so they fall with the reset. A plain two-flop
synchronizer of the raw reset drives every synchronous-reset flip-flop, so an
asynchronous assertion never reaches their D logic inside the setup window.
The partitions get the synchronized core reset through band registers.

Pipeline
--------

A partition issues a pair every 4 cycles at 16 lanes (``64/LANES`` in
general). The issue is the cycle in which the row SRAM is read for the pair's
first word. Anchor row ``i`` is held in flip-flops, and the streamed row
``j`` is read from the row SRAM, 32 int8 elements or 64 int4 elements a word.

===============================================  ======  =======
Stage (16 lanes)                                 Cycles  Done at
===============================================  ======  =======
Row word read                                    2       2
Lane products and lane sum of quarter 0          3       5
Accumulate the four quarters                     4       9
Fused multiply-add with P and C                  5       14
Round half up and saturate                       1       15
Partition output register                        1       16
Band register and packer input register          2       18
Packer staging word                              1       19
Margin against the 21-cycle depth                2       21
===============================================  ======  =======

The depth is a constant for every pair. An assertion in the partition holds
the byte at 16 cycles after the issue, and the project's depth test measures
every pair from its issue to its staging word in the packer.

The correction terms P and C of a pair come from its anchor's term set and
row j's metadata (see Correction datapath). The sequencer generates each
pair 9 cycles before its issue (a lead of 8 delay-line stages), reads row
j's metadata 6 cycles before the issue, and starts the preparation of an
anchor's terms at least 12 cycles before it generates the anchor's first
pair. So P and C reach the fused multiply-add together with D, 9 cycles
after the issue.

The anchor row is refilled in the row SRAM's idle read slots, one cycle
before and one cycle after the new anchor's first issue, so an anchor change
costs no cycle. At a sample switch the new anchor comes from the other
buffer's SRAM, so the switch costs no cycle either when the next sample is
complete.

Throughput
~~~~~~~~~~

At F = 27 a sample has 351 pairs, so a partition needs 351 x 4 = 1,404
cycles a sample. The four partitions run side by side, so four samples take
1,404 cycles plus the switch overhead, and the specification's 1,420 leaves
16 cycles for it. Ingress needs 54 beats a sample (15% of the port at that
rate) and egress 26 words (7%).

Correction datapath
-------------------

A pair reaches ``piu_correct`` once a pair interval (4 cycles at 16 lanes),
so the unit shares a small pool of floating-point units among the steps of
the pair arithmetic note. The anchor terms Ka, La and Ma are computed once
for each anchor and kept in a term set that every pair of the anchor reads.
Release 1.0 built each step once and took a pair every cycle, with eight
multipliers and two adders.

Pool
~~~~

=======  ===============================  ===============
Unit     Build                            Steps
=======  ===============================  ===============
X        binary32 multiplier, 24 x 14     v, t, w1, Ka
         significand bits
Y        binary32 multiplier, 24 x 24     Ma, w2, P, La
Adder    binary32 adder                   u, C
=======  ===============================  ===============

Only La and w2 multiply two full binary32 significands. Every other product
has one operand with at most 14 significant bits, an FP16 value or a row
sum, so X is narrow. A row sum enters X as the binary32 value of the
integer, which is exact. Its product with an FP16 value needs at most 24
bits (11 significand bits times at most 2**13), so X rounds nothing and
gives the same v and t as release 1.0's integer multiplier.

Each unit has an operand register ahead of its three stages. A step selects
its operands in one cycle, and another step can select its result four
cycles later. The operand multiplexers and the conversions of FP16 values
and row sums sit in the select cycle, so values are carried between steps
as narrow as they came in (FP16 scales and biases, 14-bit row sums). Only
unit results are binary32.

Schedule at 16 lanes
~~~~~~~~~~~~~~~~~~~~

Each step selects its operands in a fixed cycle after its pair input or
anchor input:

======  ====================  ====================  ======================
Cycle   X                     Y                     Adder
======  ====================  ====================  ======================
1       v = sb*Rb (pair)
2       t = sa*Ra (anchor)
3       w1 = bb*La (pair)     Ma = os*ba (anchor)
4       Ka = os*sa (anchor)
5                             w2 = Ma*v (pair)
6                                                   u = t + 64*ba (anchor)
8                             P = Ka*sb (pair)
9                                                   C = w1 + w2 (pair)
10                            La = os*u (anchor)
======  ====================  ====================  ======================

The reservation table gives each unit's slot, the cycle modulo 4:

=====  ===========  ===========  ===========
Slot   X            Y            Adder
=====  ===========  ===========  ===========
0      Ka           P            free
1      v            w2           C
2      t            La           u
3      w1           Ma           free
=====  ===========  ===========  ===========

No two steps of a unit share a slot. So pair and anchor inputs that fall on
one 4-cycle grid never meet on a unit, in any mix, and a pair and an anchor
may come in the same cycle. A pair takes four multiplier slots and one adder
slot, and the preparation of an anchor takes the other four and one. In a
sample with F of 4 or more, the first pair of anchor 1 carries the
preparation of anchor 3 (see below), so its interval fills all eight
multiplier slots. A sample with F = 2 or 3 has no anchor 3, and its (1, 0)
takes four slots, or eight when anchor 1 of the next ready sample rides on
it.

P leaves Y in cycle 12 and waits in the output register. C leaves the adder
in cycle 13, when ``out_valid`` is asserted, so the unit's latency from the
pair input is 13 cycles (14 in release 1.0). w1 leaves X in cycle 7 and is
held for C. The inputs of a pair are held in banks of four cycles: sb, bb
and Rb for cycles 1 to 4, then sb for P, and the set index, the special bit
and the tag to the output. The anchor's sa, ba and Ra are held for cycles 1
to 4, then ba for u.

Anchor-term sets
~~~~~~~~~~~~~~~~

The unit keeps four term sets. A set belongs to a row buffer, and anchor k
of buffer b uses set 2b + (k mod 2), so an anchor can be prepared while the
one before it still has pairs. A set holds Ka, La, Ma and the anchor's
input-special bit, which is set when os, sa or ba is infinite or NaN. The
bit is needed because the terms alone do not tell an infinite input from a
finite one whose terms overflow. The special output of a pair is that bit
or'ed with the same test on sb and bb.

The value os of a set is the ``SCALE`` of its own row buffer, read from the
sequencer's register for that buffer, which is loaded with the buffer's
``row_done``. A set prepared ahead for the next sample therefore has that
sample's scale, and no copy is swapped at the sample switch. A subnormal
``SCALE`` reads as zero of its sign, as before.

An anchor writes Ma in its cycle 7, Ka in cycle 8, and La with the special
bit in cycle 14. A pair reads La in its cycle 3, the special bit in cycle 4,
Ma in cycle 5 and Ka in cycle 8. From these times:

* The first pair that uses new terms comes at least 12 cycles after the
  anchor input (three intervals), since La is written last and read first.
* Every write of an anchor falls after the matching read of any pair that
  came no later than the anchor input. So the last pair of the set's old
  anchor may come in the cycle of the new anchor input.
* The ``SCALE`` of a buffer must hold for 10 cycles after an anchor input of
  that buffer, when La reads it.

``piu_pkg`` gives these figures, and assertions in ``piu_correct`` hold the
inputs to them (after the first reset of 8 cycles): no two steps on one
unit in a cycle, every input on the grid of the first, no pair on a set
written fewer than ``ANCHOR_LEAD`` cycles before or never since reset, and
no change of a buffer's ``SCALE`` while one of its anchors is prepared.

===================  ========  ========  ========================================
Parameter            16 lanes  32 lanes  Meaning
===================  ========  ========  ========================================
``PAIR_INTERVAL``    4         2         grid of the pair and anchor inputs
``CORRECT_LATENCY``  13        14        pair input to ``out_valid``
``ANCHOR_LEAD``      12        10        anchor input to the first pair that
                                         reads its terms
``ANCHOR_AFTER``     0         0         last pair of a set's old terms to the
                                         next anchor input of that set
``SCALE_HOLD``       10        10        anchor input to the last read of its
                                         ``SCALE``
``TERM_SETS``        4         6         term sets
===================  ========  ========  ========================================

Only 16 lanes are built, and ``piu_correct`` stops elaboration for any other
value. The 32-lane column is derived below.

Sequencer
~~~~~~~~~

The pair sequencer generates items on a free-running grid of
``PAIR_INTERVAL`` cycles. An item holds a pair, the preparation of one
anchor's terms, or both, and both parts reach ``piu_correct`` at the same
stage, so its inputs keep the grid. Within a sample and across a switch to
a complete sample, pairs follow each other on every grid cycle as before.

======  =====================================================================
Cycle   Step (cycles after the item is generated)
======  =====================================================================
0       item generated on a grid cycle
2       metadata read of the anchor row to prepare
3       metadata read of row j of the pair
5       anchor and pair inputs of ``piu_correct``
9       issue: first row word read of the pair (``LEAD`` of 8 stages)
12      first cycle in which a pair that uses the prepared set can be
        generated
18      P and C reach ``piu_fma`` with D (issue plus 9)
======  =====================================================================

So a preparation uses the metadata SRAM of its own buffer in cycle 2, and a
pair that of its buffer in cycle 3. At most two of the four cycles of an
interval read metadata, where release 1.0 read the anchor row again for
every pair.

The sequencer counts, for each buffer, the anchors prepared so far, in order
from anchor 1. The next anchor k of the sample being generated can be
prepared when k is 1 or 2, or once the last pair of anchor k - 2, the set's
previous user, is generated, in the same item or earlier. In an item where
the current sample has no anchor to prepare, the sequencer prepares anchors
1 and 2 of the next complete sample in the queue, in the sets of the other
buffer, which the sample before no longer uses. A pair that opens anchor k
waits until k is prepared and its set is ready, 12 cycles after the
preparation was generated. A ``row_done`` clears its buffer's count and
ready flags. Assertions in ``piu_pair_seq`` report a pair generated while
its set holds the terms of another anchor, and a preparation that takes the
set of an anchor whose pairs are not all generated.

Densest stretch and sample switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In steady state the last pair of anchor k carries the preparation of anchor
k + 2. Anchor k + 1 has k + 1 pairs, so the first pair of k + 2 comes at
least three intervals later, which is exactly the 12 cycles that a set
needs when k = 1:

========  ===================  ============================
Interval  Pair                 Preparation in the same item
========  ===================  ============================
0         (1, 0)               anchor 3
1         (2, 0)
2         (2, 1)               anchor 4
3         (3, 0)               anchor 5 waits for (3, 2)
========  ===================  ============================

At a switch to a sample that was complete in time, its anchors 1 and 2 were
prepared while the sample before ran, in the first free items after its
``row_done``. So (1, 0) follows the last pair of the sample before in the
next interval, and no cycle is lost at F = 27 (the top-level testbench's
workload runs measure 1,404 cycles for four samples). A sample that becomes
complete only after the partition went idle is prepared when it arrives:
anchor 1 in the first grid cycle, anchor 2 in the next, and (1, 0) three
intervals after anchor 1. Its pairs then issue 11 to 14 cycles later than
in release 1.0 (12 cycles of lead and up to 3 to the grid, less the cycle
that the shorter lead saves), which changes no depth and no throughput
figure. The same holds
after a sample with F = 1, because the sequencer looks for the next sample
only at the queue entry behind the current one.

32 lanes
~~~~~~~~

At 32 lanes the pair interval is 2 cycles, and an anchor change costs one
interval for the anchor refill, so F = 27 takes 351 x 2 + 26 x 2 = 754
cycles a sample. Its 351 pairs and 26 anchors need 351 x 4 + 26 x 4 = 1,508
products, which is 2 x 754, so both multipliers are busy in every cycle of
the sample and the adder in 377 of them. Each pair fills the pool for its
interval, pair and anchor inputs never share a cycle, and each anchor
change interval must carry exactly one preparation.

The same units then work to this schedule, with slots modulo 2:

======  ====================  ====================  ==================
Cycle   X                     Y                     Adder
======  ====================  ====================  ==================
1       v (pair), t (anchor)
5                             w2 (pair), Ma         u (anchor)
                              (anchor)
6       w1 (pair), Ka
        (anchor)
10                            P (pair), La          C (pair)
                              (anchor)
======  ====================  ====================  ==================

w2 and u leave their units in cycle 9 and are held a cycle for C and La, and
P and C leave in cycle 14. An anchor writes Ma in cycle 9, Ka in cycle 10
and La in cycle 14, and a pair reads Ma in cycle 5, La in cycle 6 and Ka in
cycle 10. So a pair that uses new terms comes at least 10 cycles after the
anchor input (9, rounded up to the grid), and the set's old anchor may have
pairs up to the anchor input.

Number the intervals of a sample from its first refill interval. The first
pair of anchor k is in interval T(k) = k(k+1)/2, and its refill interval is
T(k) - 1. We let the refill interval of anchor g prepare anchor g + 2 of
the same stream of anchors:

* Lead. The first pair of anchor g + 2 comes T(g+2) - T(g) + 1 = 2g + 4
  intervals after the preparation, at least 6 intervals (12 cycles) for
  g = 1, against the 5 needed.
* Sets. Anchor g + 2 cannot share a set with anchor g or g + 1, which are
  still to run, but it can take the set of anchor g - 1, whose last pair is
  in the interval before. So 32 lanes need three sets a row buffer (anchor
  k in set k mod 3), six in all.
* Switch. The refill intervals of anchors F - 2 and F - 1 (25 and 26 at
  F = 27) prepare anchors 1 and 2 of the next sample, in the other buffer's
  sets, and the switch interval before its anchor 1 prepares its anchor 3.
  So anchors 1 and 2 are prepared during the previous sample, which needs
  the next sample complete about 106 cycles before the switch (the refill
  interval of anchor 25 is 53 intervals before the end at F = 27).

In a run of samples with F = 2 each sample has one refill interval, and the
anchor two ahead in the stream belongs to a sample that cannot be complete
yet, because its buffer is still in use. Such samples, and a next sample
that is not complete in time, get idle intervals at the switch. At 16 lanes
every interval has the four slots of a preparation besides its pair, so
none of this is needed there.

Sizes
~~~~~

Synthesis of ``piu_correct`` alone and of the partition with the flow's
synthesis script (``DESIGN=piu_correct`` and ``DESIGN=piu_part``), on this
release's RTL and on release 1.0's, gives:

==================================  =================  =================
Item                                Release 1.0        Release 1.1
==================================  =================  =================
Multipliers                         8 (six binary32,   2 (24 x 14 and
                                    two FP16 times     24 x 24)
                                    row sum)
Adders                              2                  1
Flops of ``piu_correct``            2,672              1,343
Cells of ``piu_correct``            27,001             12,612
Flops of ``piu_pair_seq``           452                491
Cells of ``piu_pair_seq``           1,706              2,013
Cells of the partition              47,849             34,810
==================================  =================  =================

The flops of the new unit come to 388 in the four term sets (three binary32
terms and the special bit each), 146 in the input banks, 27 in the valid
pipelines, 192 in the operand registers of the three units, 526 in their
stages (174 in X, 204 in Y and 148 in the adder) and 64 in the held w1 and
P. The sequencer gains the preparation delay line, the counts of prepared
anchors and the ready flags of the sets. The partition figure for release
1.1 includes the clock gates that the SRAM wrappers gained in this release
(the same script gives 48,627 cells for the 1.0 correction with them).

Memories
--------

=================  =====================  ======  ===========================
Memory             Macro                  Count   Use
=================  =====================  ======  ===========================
Row store          ``fakeram7_64x256``    2 each  current and next sample,
                                          copy    word = row * 2 + beat
Metadata           ``fakeram_32x46``      2 each  scale, bias and row sum of
                                          copy    each row
Output buffer      ``fakeram_256x128``    2       bank = partition bit 0, two
                                                  64-word regions a partition
=================  =====================  ======  ===========================

The macros' views are typical only, so every timing figure through them is an
estimate, and the SDC derates them by 10%. ``fakeram7_64x256`` ships no
behavioural model, so the project has its own for all three macros.

Floorplan
---------

The strip is 5:1, its height set by the neighbours. The four partitions and
a centre column stand in one row: ``u_part0`` and ``u_part1`` west of the
column, ``u_part2`` and ``u_part3`` east of it, with a channel between the two
partitions of each side and the inner partitions against the column. The
column holds the output packer between its two SRAMs and the ingress north
of them. The row is centred in the core. A partition narrower than the
outline allows leaves its width at the west and east ends of the strip, so
the row bus and the four result streams, the longest crossings of the strip,
span no more of it than the partitions need.

A 17.28 um north band carries the 256-bit row bus east and west from the
ingress under the ``in_*`` pins, and a 7 um south band carries the result
streams, the register port and the scan wires. The register file sits in the
south band beside its ``reg_*`` pins on the west edge, and its scale transfer
and handshake run along the band to the centre. The bands run on over the
ends, and between them the ends are kept free of logic during placement.
Left open, they drew logic there, the core side of the register crossing
among it, away from the ingress.

Each partition has its row SRAMs flush with its north edge at the west and
east sides, mirrored so that their pins face each other, with the anchor
register and the lanes between them. The row-write pins land on the north
edge between the macros. The correction, fused multiply-add and
requantization stages fill the south half and end at the result pins on the
south edge, and the metadata SRAMs sit beside the correction unit.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route to M6 with their supply pins on M6. The top routes signals
to M7 and its supplies on an M8/M9 mesh joined to the partitions' M6 pins.
The specification's 3% static IR drop is shared out as 1% inside a partition
and 2% at the top, since the drops add. The specification gives the macros' power
as 3.0 mW for a 64x256, 0.5 mW for a 32x46 and 4.0 mW for a 256x128, and
sign-off adds each figure to the SRAM view's own power of about 3.2 mW, so
the flow's grid analysis takes the sums (6.2, 3.7 and 7.2 mW).

Inside a partition, M5 straps stand 2.7 um apart and the M6 straps, which
are the supply pins, 5.4 um apart. A metadata SRAM is only 6.08 um wide, so
it gets six pairs of wide M5 straps of its own across its M4 bars. The top
puts M7 straps over each partition, laid from the partition's middle, where
the grid analysis draws its current, so that every copy and every partition
width sees the same pattern there, and an M8/M9 mesh over the strip. The
partition's grid halo at the top is 0.81 um at the north and south edges,
so that the band rows' rails next to a partition still meet a strap.

Sizes
~~~~~

The plan's first sizes came from an estimate of 0.13 um2 a cell and 26,000
cells a partition. The first synthesis (see the run record of that name) gave
47,628 cells and 5,920 um2 for the partition at 16 lanes and 19,683 cells and
2,703 um2 for the top's own logic, so the sizes below are derived from those
figures. ``LANES`` stays at 16, the smallest the specification accepts.

The partition's core is sized for 54% utilization on the final routed
database, with utilization counted as cells, taps and macros over the core.
The growth from the scan netlist to the routed partition is taken from the
clean run clean-2, whose final partition held 10,659 um2 (52.3% of a core
160.272 um wide): resizing, repair buffers and spares added 3.0% to the scan
netlist, the clock tree 4.0%, and 6,946 hold cells 506.4 um2, which is
0.091 um2 for each flop. Taps stand every 50 um in a row with an end cap at
each end. On clean-2's synthesized netlist the sizing gives:

=====================================  ===========
Item                                   Area (um2)
=====================================  ===========
Standard cells after synthesis         5,993
Scan flop swap (5,557 flops)           405
Repair and spares (3%)                 192
Clock tree (4%)                        256
Hold cells (0.091 um2 a flop)          506
Taps                                   70
Macros (two 64x256, two 32x46)         3,248
Expected final area                    10,670
Core at 54%                            19,758
=====================================  ===========

The core is then 155.52 x 127.17 um (a whole number of 0.432 um steps) and
the die 156.384 x 127.710 um, 19,972 um2, under the outline's 20,100 um2.

The strip is 5:1. Its height is the partition's die plus a north band for
the row bus and a 7 um south band for the result streams, the register port
and the scan wires. The partition's core is 127.17 um high (its north edge
on the 2.16 um grid that keeps the row SRAMs flush and their pins on track),
so it is 155.5 um wide.

The north band is 17.28 um, not the first plan's 14 um. The row bus is one
shared bus tapped by four band registers, and over the row-pin windows of
part1 and part2 it passes the inner partitions' own band registers. At 14 um
the global route overflowed there on M2, M4 and M6 (run record "Placement on
the 5:1 strip"), and at 17.28 um the horizontal overflow is gone.

The core is as wide as the 5:1 outline allows: 5 x 152.55 = 762.75 um less
two 0.432 um margins, 762.048 um in 0.432 um steps. The centre column is sized
by its content, two 16.72 um SRAMs, four 1.08 um halos, two hold bands of
1.20 um and a 79.92 um packer (release 1.0's), which is 120.075 um and
120.096 um in whole steps. The channels are 8.208 um, 19 steps, which keeps
every partition origin on the site and M5 track grids. A partition die ``W``
um wide (a whole number of steps, as the partition flow makes it) gives a row
of 4W + 2 x 8.208 + 120.096 = 4W + 136.512 um, so ``W`` can be at most
156.384 um, and the rest of the core is split between the two ends. Each
micron taken off the partition shortens the row bus and the result stream of
an outer partition by 1.5 um and those of an inner one by 0.5 um.

==========================  ================================================
Item                        Size (um)
==========================  ================================================
Partition die               W x 127.710 (release 1.0: 156.384 x 127.710)
Strip height                152.550 (7.02 south band, 127.71 partition, 17.28 north band, two 0.27 margins)
Strip length for 5:1        762.750
Core                        762.048 x 152.010
Centre column               120.096 (two SRAMs 33.44, halos 4.32, hold bands 2.40, packer 79.92), at x = 321.408 to 441.504
Channels                    8.208, the inner partitions against the centre column
Each end                    312.768 - 2W (release 1.0: 0)
Partition origins           x = 313.200 - 2W, 321.408 - W, 441.504, 449.712 + W (release 1.0: 0.432, 165.024, 441.504, 606.096)
Partition middle to centre  68.256 + 1.5W outer, 60.048 + 0.5W inner, from the strip centre at x = 381.456 (release 1.0: 302.832, 138.240)
Die                         762.912 x 152.550, 5.001:1
==========================  ================================================

The flow derives these figures and prints them in each level's floorplan
sizing report.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered next to its pin inside the partition,
and the top drives or takes it from a band register placed beside the pins.
So a path across the boundary is a register, a short wire and a register,
and one budget set holds in all four placements. The budgets count from the
mean clock arrival at the partition's registers. The top's clock stage puts
that mean on the mean of its own registers at SS and at FF (see Clock
trees), so a band register and a port register see one edge to within the
skew below.

The maximum delays come from setup at SS:

* A cycle less the 27 ps setup uncertainty leaves 861.9 ps.
* Inside, a pin-to-register or register-to-pin path (port buffer, short
  wire, scan flop setup or clock-to-output, up to 30 ps of skew at the port
  registers) needs about 100 to 140 ps at SS.
* Outside, the band register's clock-to-output (50 to 80 ps), a short wire
  and buffer (30 to 60 ps) and up to 40 ps of skew between the levels need
  about 130 to 180 ps.
* The outside gets 500 ps each way, which leaves 362 ps inside, about twice
  what either side needs.

The minimum delays come from hold at FF, where the band registers are
fastest:

* A band register (SDFHx1) takes at least 28 ps from its clock to its
  output at FF with the 5% early derate (1.44 fF, a 5 ps clock edge). Its
  output inverter and wire stand in the SDC as the BUFx2 driving cell.
* A band register may see the edge up to 40 ps before or after the
  partition's mean, the skew between the levels above.
* So an input changes no sooner than 28 - 40 = -12 ps from the mean edge,
  which is its minimum input delay.
* A band register needs its input held for up to 7 ps at FF, so an output
  must not change until 40 + 7 = 47 ps after the mean edge, a minimum
  output delay of -47 ps.

Hold does not depend on the period, so shift has the same minimums, and its
maximum is 4 ns each way, as at the top. Flat timing checks both levels
together.

Scan
~~~~

Every flip-flop but the synchronizer stages is swapped for a scan flip-flop
after the floorplan and stitched by location after global placement, one
clock domain a chain. A partition has 8 chains of about 533 flops. Once the
partition's tree is built, each chain is stitched again leaf by leaf
(leaves in a serpentine by location, flops within a leaf nearest first),
keeping its length, its ports and its first and last flop, so that most
links join two flops of one clock leaf and need no hold cell in shift.
The top
has 3 chains on ``clk`` and 1 on ``reg_clk``. ASAP7's scan flip-flop has only
an inverted output, so every chain inverts. No chain ends on a synchronizer's
first stage. The spare flip-flops for the ECO are left off the chains until
an ECO uses them.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree from ``clk``, with the clock gates as tree
nodes. The registers on the partition's port paths must see the clock within
5% of the period (44 ps) of the mean arrival over all flops at every corner.
The tree builder puts almost every port register on one ungated tree whose
spread is about 55 ps either way at SS, so after the tree is built the
ungated port registers are taken off it and grouped by place into BUFx8
leaves of at most 12 registers within 16 um. Each SRAM is clocked through
the clock gate of its wrapper, enabled by the access, and the gate (swapped
to the SLVT ICGx4 to drive the macro pin) gets a leaf of its own. Nearby
leaves share a BUFx12 trunk, and each trunk is tapped from the net of the
ungated tree that brings its sinks nearest the mean. Registers that only
take an input are aimed ahead of the mean instead, by what their hold
needs, within the 44 ps window less 8 ps for routing, so that their input
paths need few hold cells. A row SRAM's leaf is tapped where its input
pins get their hold margin, which clocks it about 94 ps ahead of the mean
at SS. Gated port registers are moved within
their own branch, or get a buffer of their own where they are early. Clock
pins are held to 55 ps of slew at SS, about 49 ps at TT against the 60 ps
limit.

The top's tree drives its own flops, and each output SRAM gets a buffer of
its own beside its clock pin, fed from a leaf whose arrival matches the
flops that drive the SRAM. The four partition clock pins get a balanced
branch of their own from the clock port, built on clock nets with a buffer
at most 36 um from the next. The partition's flops see the edge one
partition latency after the pin: the mean arrival at its flops, midway
between early and late, written by each timing view's session for its own
corner with the clock port undriven. The pins must see the edge that much
before the top's flops at SS and at FF alike, so the delay ahead of the
branch or of the top's tree root is a mix of RVT and SLVT delay cells solved
for both corners, and each pin must then lie within 30 ps of its target at
both. A top port register that no net of its branch within 100 um brings
into the port window gets a leaf of its own, a chain of one to four BUFx8
beside it whose length sets the added delay (about 20 ps a buffer at SS).
The south bands under the outer partitions need it, since their leaves
are fed from the north edge down about 130 um of wire and arrive late,
while the branch without the register tree's delay buffers arrives about
70 ps early there.

ECO readiness
~~~~~~~~~~~~~

``piu_requant`` keeps its hierarchy through synthesis and placement. About
0.5% of the partition's cells are spare gates and flops, in clusters beside
the requantizer and spread over the core after global placement.
