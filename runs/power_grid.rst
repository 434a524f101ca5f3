Power grid and static IR drop
=============================

Clean-2 failed the sign-off ``ir`` check at both levels. The sign-off
command feeds the partition over its 24 M6 pin shapes and the top over its
M9 pins, with the workload's activity and each macro at its view's power
plus the specification's figure.

::

    piu_part drop/VDD fail 1.4486 % (at most 1), 10.1 mV at row_buffer[1].u_meta_ram.u_sram (110.284, 5.712)
    piu_part drop/VSS fail 1.3973 % (at most 1), 9.78 mV at row_buffer[1].u_meta_ram.u_sram (110.284, 5.712)
    piu drop/VDD fail 23.645 % (at most 2), 166 mV at clkbuf_1_0_1_clk (226.962, 136.08)
    piu drop/VSS fail 12.723 % (at most 2), 89.1 mV at delaybuf_44_clk (265.626, 6.21)

Causes
------

- A metadata SRAM (32x46) is 6.08 um wide, and its supply pins are M4 bars
  across that width. The partition's M5 straps stood 5.4 um apart, so one
  or two straps crossed each bar and carried the SRAM's whole current
  (3.7 mW with the view's own power).
- At the top, the partitions' grid halo kept the core grid's straps 1.08 um
  from each partition edge, so the rails of the band rows next to a
  partition met no strap for the partition's whole width (156 to 161 um).
  The worst cells of both nets sit in those rows beside ``u_part1``.
- The top's M7 straps, which join the M8/M9 mesh to the partitions' M6
  pins, were laid from the strip's origin, so each copy met a different
  pattern and some M6 pin pairs were joined far from their middle, where the
  grid analysis draws the partition's current.
- The flow's own grid analysis took the specification's macro figures
  only, not the views' own power that sign-off adds, and fed the top over
  bump points that the sign-off command does not model.

Changes
-------

- Partition: M5 straps every 2.7 um. Each metadata SRAM has a macro grid of
  six pairs of 0.216 um M5 straps over its bars, and the core grid's straps
  stop 0.3 um from it.
- Top: the partitions' grid halo is 0.81 um at the north and south edges,
  so the core grid's straps reach the first band rows' rails. Each
  partition gets M7 straps of the top's grid, laid from its own edge with a
  pair astride its middle. M8 straps every 5.4 um beside the M6 pin pairs,
  M8 and M9 pairs 1.0 um apart. The partition's own layout stays within M6.
- The flow's analysis takes the macros at view power plus the
  specification's figure (6.2, 3.7 and 7.2 mW) and feeds the top over its
  M9 pins, as sign-off does. The top's analysis still carries each
  partition's current at its M6 pins.

Results
-------

The trial databases were routed on the wider partition of the grid trial
(161.136 um) and a top placed on it; sign-off ``ir`` read:

::

    piu_part drop/VDD pass 0.20943 % (at most 1), 1.47 mV at row_buffer[1].u_meta_ram.u_sram (108.88, 5.712)
    piu_part drop/VSS pass 0.20829 % (at most 1), 1.46 mV at row_buffer[1].u_meta_ram.u_sram (108.88, 5.712)
    piu drop/VDD pass 0.54829 % (at most 2), 3.84 mV at delaybuf_29_clk (273.672, 5.94)
    piu drop/VSS pass 0.50557 % (at most 2), 3.54 mV at clkbuf_leaf_9_clk (126.954, 136.89)

On trial-1, the partition re-floorplanned to 156.384 um (commit 7df35e3,
routed, no route-eco stage), sign-off ``ir`` read the same 0.209% and 0.208%
at the same SRAM.

Trial-2 (the partition with its new clock tree) read 0.209% and 0.224%,
and top trial-1, the top of commit f49de1a on trial-1's partition views,
0.58% and 0.49%.

=====================  ===========  ===========  ===========  ============
Drop (%)               clean-2      grid trial   trial-1      trial-2 / t1
=====================  ===========  ===========  ===========  ============
piu_part VDD / VSS     1.45 / 1.40  0.21 / 0.21  0.21 / 0.21  0.21 / 0.22
piu VDD / VSS          23.6 / 12.7  0.55 / 0.51  not run      0.58 / 0.49
=====================  ===========  ===========  ===========  ============

The flow's own analysis in the final stage reads 2.69% and 2.93% on
trial-1's partition, because it gives every input a toggle rate of 0.1 and
sums 150 mW against sign-off's 35.1 mW from the workload's activity. It is
only used for the drop map below, which is the final stage's map of the
partition in clean-6.

.. image:: piu_part_ir.png

The top's map from clean-6's final stage (the partitions carry their
current at their M6 pins and are drawn as blocks):

.. image:: piu_ir.png

The top's new M6/M7 vias were not checked by sign-off's ``drc`` in the
grid trial; that check waits for the next top run.

M4.W.3 on the metadata SRAM grid
--------------------------------

Top trial-1's sign-off ``drc`` (247 of 1,232 windows drawn) reported 21
markers of one rule, all within 1.3 um of (109.7, 8.4) um, inside
u_part0's footprint beside its east metadata SRAM (``violations.txt``):

::

    M4.W.3 109.732 8.346 109.732 8.442
    M4.W.3 109.948 8.346 109.948 8.442
    M4.W.3 109.06 8.73 109.06 8.826
    ...

The deck's rule reads "M4 vertical width may not be an even integer
multiple of its minimum width": each marker is the 96 nm side of a
0.216 x 0.096 um M4 rectangle. Read from the top's GDS with KLayout, every
one of those rectangles is the M4 layer of the via cell
``VIA_via4_5_216_96_2_1_250_58``, which pdngen drew where the metadata
grid's 0.216 um M5 straps cross the SRAM's 96 nm M4 supply bars: the
platform's rule ``M5_M4widePWR0p864`` matches straps of exactly 0.216 um
and fills the whole crossing with M4. The SRAM's GDS cell is empty, so that
M4 stands alone. The deck's M4 rules alone, run hierarchically on clean-3's
partition GDS and on top trial-1's GDS, found this one via cell and no
other source of M4.W.3; the row SRAMs' grid uses ``VIA45_1_2_58_58``,
whose M4 is 24 nm high. The partition's own sign-off had not drawn a
window over a metadata SRAM.

A first change (commit b9ad76f) took that rule away from the metadata
grid's M4-M5 connection (``-dont_use_vias M5_M4widePWR0p864``). A pdngen
session on clean-3's partition floorplan with the change drew 348 vias of
``VIA45_1_3_58_58`` in place of the 348 wide ones; only their names were
read then, not their shapes. Clean-4 was built with it, and its top's
``drc`` found 28 markers of M4.W.3 at the same place (window 189, edges at
(109.732, 8.346) um and beside them): ``VIA45_1_3_58_58`` also fills the
crossing, its M4 is 0.216 x 0.096 um as well, read from clean-4's
partition GDS. Forcing the fixed via (``-fixed_vias VIA45``) gave the same
array in a second pdngen session. The cause stands: any via that pdngen
draws on these crossings takes the SRAM bar's full 96 nm height in M4.
The M4.W.3 row stays in ``signoff/pending``.

Second fix (``metadata_bar_strips`` in ``flow/piu_part/floorplan.tcl``,
after pdngen): each row of V4 arrays on a metadata SRAM bar gets an M4
strip of its net from its first array to its last, 12 nm beyond the bar
above and below, so 120 nm high (an odd multiple of 24 nm); the SRAM
obstructs M4 over its whole body, so no signal wire can run there. On
clean-4's partition floorplan database the procedure covered 58 rows. The
grid's M4 (every via's M4 and every M4 strip of VDD and VSS, 48,400
rectangles), merged in KLayout, had 696 vertical edges whose length is an
even multiple of 24 nm without the strips and 0 with them. The strips
were then added to clean-4's final partition database, streamed to GDS
by the flow's script, and the platform deck's rules for V3, M4, M5 and V4
alone (run hierarchically in KLayout on the whole partition, outside
sign-off) compared with the same rules on clean-4's own GDS:

======================  =================  ==============
Rule                    clean-4's GDS      with strips
======================  =================  ==============
M4.W.3                  2 (one via cell)   0
M4.S.5                  1,470              1,470
M5.S.5                  208                208
M4.S.3                  78                 78
M4.S.4                  32                 32
V5.M6.AUX.2             13                 13
V4.M5.AUX.2             5                  5
======================  =================  ==============

The other counts are the same in both; which of them sign-off judges was
not read here (its partition ``drc`` passed on the 168 windows drawn from
clean-4's GDS, and those rules were not traced further).
The partition's floorplan stage of commit 5130f99 ran on clean-4's
synthesized netlist with the step in place: 58 rows covered, its supply
and macro checks 0 faults.

Clean-5 was the first clean run with the strips (run record "Sign-off
from a clean checkout", section Clean-5). The top's ``drc`` ran on 247
windows and found no judged marker: it failed only on the pending row
``piu:drc:rule/M4.W.3``, under which nothing failed any more, and that row
is removed. The partition's ``drc`` passed on its 42 windows and on 126
more drawn with seeds 11 to 13. Static IR in clean-5's sign-off: partition
0.23%, top 0.79% (worst net).
