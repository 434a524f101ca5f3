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

The correction terms P and C of a pair are computed from the metadata of
both rows and the sample's scale in a pipeline of their own, so the
metadata is read a fixed lead ahead of the issue. The sequencer generates
pairs in order, reads their metadata, and issues each pair after the lead.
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

The strip is 5:1, its height set by the neighbours. The four partitions sit
in a row, with the output packer, its SRAMs and the register file in a
centre column. A 17.28 um north band carries the 256-bit row bus east and west
from the ingress under the ``in_*`` pins, and a 7 um south band carries the
result streams, the register port and the scan wires.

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
puts M7 straps over each partition, placed from the partition's own edge so
that every copy sees the same pattern, and an M8/M9 mesh over the strip. The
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

===========================  ======================
Item                         Size (um)
===========================  ======================
Partition die                156.384 x 127.710
Strip height                 152.550 (7.02 south band, 127.71 partition, 17.28 north band, two 0.27 margins)
Strip length for 5:1         762.750
Channels                     8.208
Centre column                120.096 (two SRAMs 33.44, halos 4.32, hold bands 2.40, packer 79.94)
Die                          762.912 x 152.550, 5.001:1
===========================  ======================

The flow derives these figures and prints them in each level's floorplan
sizing report. The register file sits beside its ``reg_*`` pins on the west
edge, and its scale transfer and handshake wires run to the centre in the
south band.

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
clock domain a chain. A partition has 8 chains of about 666 flops. The top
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
leaves of at most 12 registers within 16 um. Each SRAM clock pin gets a
BUFx12 leaf of its own beside the pin, so that the macros are clocked with
the flops that read them and never through a clock gate. Nearby leaves share
a BUFx12 trunk, and each trunk is tapped from the net of the ungated tree
that brings its sinks nearest the mean. Gated port registers are moved within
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
both.

ECO readiness
~~~~~~~~~~~~~

``piu_requant`` keeps its hierarchy through synthesis and placement. About
0.5% of the partition's cells are spare gates and flops, in clusters beside
the requantizer and spread over the core after global placement.
