1.25 GHz grade trial
====================

The trial took release 1.2's function (the released RTL with both locked
patches applied) through synthesis and placement at 800 ps at both levels,
before any change to the flow or the RTL. It ran as trial g0 in the grade's
tree (``make grade-place``, commit 2e35544 with the grade's SDCs and design
files at 800 ps, 8 threads for the partition and 6 for the top), with scan
flops, clock gates, the 5% derates and the 27 ps setup uncertainty in.
The top read the partition's views written from its placed database, so
its crossings of the strip are timed against ideal partition clocks.
Placement has no clock tree, so the ideal-clock slack misses what the tree
and hold repair take. To see that part, the routed databases of the release
run clean-10 were timed at 800 ps with the grade's SDCs and their own SS
parasitics (``grade/trial_paths.tcl`` on clean-10's partition and top).
Those are release 1.2's layouts, built for 888.88 ps, so their figures show
where a layout built for the old period breaks, not what the grade will
reach.

Paths are sorted by their end pins and clocks (``grade/trial_paths.tcl``).
Each endpoint counts once, with its worst setup path at SS, and only
endpoints within 150 ps of failing are listed.

Partition
---------

::

    Setup at SS, 3_place of piu_part, 723 endpoints within 150 ps      (g0, ideal clocks)
    class                    worst_ps   failing     tns_ps  worst endpoint
    partition_internal           49.6         0        0.0  u_correct.u_add.aligned_1[0]_reg/D
    partition_port              102.9         0        0.0  row_meta_we_q_reg/D
    scan_port                   133.5         0        0.0  scan_out[7]

    Setup at SS, 6_final of piu_part, 1928 endpoints within 150 ps     (clean-10 at 800 ps)
    memory_or_gate_enable        24.3         0        0.0  u_correct.u_y.u_operands.bank[0].u_gate.u_icg/ENA
    partition_internal          -58.0       152    -2899.9  u_fma.c_sticky_1_reg/D
    partition_port               33.9         0        0.0  row_meta_we_q_reg/D
    scan_port                    64.8         0        0.0  res_data[2]_reg/SI

The placed partition has 35,582 cells, 27.5% of them SLVT, at 51.7%
utilization on the released die (124.416 x 127.710 um). Release 1.2 had
35,504 cells and 27.5% at the same stage, and +66.8 ps where g0 has
+49.6 ps, so repair at placement already recovered most of the 88.9 ps.

On clean-10's layout the 152 failing endpoints are the correction
datapath's adder and operand registers (``u_correct.u_y.sum_rows``,
``u_correct.u_add.aligned_1``, ``u_correct.u_x.b_0``) and the fused
multiply-add's alignment (``u_fma.c_aligned_1``, ``u_fma.merge_in``). The
worst path launches from ``correct_c[23]_reg`` on the gated branch of
``u_correct.u_add.u_gate_3``, clocked at 370.8 ps behind two delay buffers,
and is captured at 289.3 ps on ``u_fma``'s gated branch, so 81.5 ps of the
period go to skew. Its launch flop (SDFHx1) drives six loads with 175 ps of
slew.

With the released flow, g0's partition went on through the tree at 800 ps.
The tree left -21.9 ps before repair and +5.4 ps after it, and global
routing -40.6 ps before repair and -7.0 ps (-15.2 ps total) after it. The
port register skew of that flow is aimed within the released window of
44.4 ps, which the grade's bar of 40.0 ps does not allow.

Top
---

::

    Setup at SS, 3_place of piu, 62 endpoints within 150 ps            (g0, ideal clocks)
    class                    worst_ps   failing     tns_ps  worst endpoint
    memory_or_gate_enable       110.4         0        0.0  u_core_regs.u_scale_gate.u_icg/ENA
    top_internal                 92.0         0        0.0  scale[21]_reg/D
    top_port                      1.7         0        0.0  in_ready

    Setup at SS, 6_final of piu, 1171 endpoints within 150 ps          (clean-10 at 800 ps)
    memory_or_gate_enable       -52.7        77    -1952.9  u_packer.g_bank[0].u_ram.u_ram/wd_in[87]
    register_crossing            83.1         0        0.0  u_core_reset/_07_/A
    top_internal                 42.6         0        0.0  u_ingress.close_scale_q[29]_reg/D
    top_port                    -58.1       162    -5558.7  u_ingress.skid_side_q[32]_reg/D

The placed top has 20,933 cells, 10.0% SLVT, in the released strip
(762.912 x 152.550 um). No path across the strip, between a band register
and a partition pin, comes within 150 ps of failing in either timing,
because every partition port is registered beside its pin.

The top's ports lose the full 88.9 ps, since their budgets of 350 ps in and
320 ps out stay absolute. At placement the worst is ``in_ready``, which
``core_valid_reg`` drives across 73.5 ps of wire. On clean-10's layout 162
input endpoints fail, all in the ingress (118 ``skid_data_q``, 19
``head_data_q``, the row scale and bias, and the skid and head clock-gate
enables). The worst path carries three HB4 hold cells (370 ps at SS)
between ``in_side[32]`` and its skid register, which then holds by
73.6 ps at FF. The 77 failing SRAM inputs are the output buffer's write
data, behind a select net of fanout 42 (182 ps of slew) and two HB4 hold
cells each. Both were repaired for hold at 888.88 ps, where setup had room
for the extra delay.

What will close each class
--------------------------

=====================  ==========  ===========  ====================================================
Class                  g0 placed   clean-10     Closed by
=====================  ==========  ===========  ====================================================
Partition internal     +49.6       -58.0        Implementation: repair at 800 ps after the tree and
                                                at global route, the routed-database repair, less
                                                insertion on the correction datapath's gated
                                                branches
SRAM and gate enables  >150        +24.3        Nothing further
Partition ports        +102.9      +33.9        Nothing further; the 450 ps outside budget leaves
                                                323 ps inside, against about 200 ps needed with
                                                the input hold delay of the smaller port window
Strip crossings        >150        >150         Nothing further
Top ports              +1.7        -58.1        Implementation: hold repair at 800 ps, so that hold
                                                cells on the ingress inputs stay within setup;
                                                ``in_ready`` buffered from a driver placed nearer
                                                its pin
Top SRAM inputs        >150        -52.7        Implementation: as above, and the packer's select
                                                net split by the repair at 800 ps
Register crossing      >150        +83.1        Nothing further
=====================  ==========  ===========  ====================================================

No class calls for an RTL change at this stage. The two spare cycles of
depth (19 of 21 used) are held back: the first for the fused multiply-add
(a retimed cut of its alignment, the partition's worst class), the second
for the strip (a second band register on the result streams from a
partition to the packer). Neither is spent unless a placed path report at
800 ps shows that implementation cannot close the class. The top's inputs,
where they fail on the released layout, need no cycle of depth: a plain
input register ahead of the ingress skid lies before a pair's issue, from
which the depth counts.

Not run
-------

Hold was not timed at placement. The trial's top used the partition's
placed views, whose clocks are ideal, so strip crossings after the tree
are still to be timed flat. clean-10's databases were timed with the
grade's SDCs only at SS, in func.
