1.25 GHz grade
==============

The 1.25 GHz grade is a second implementation of the block for the chip's
faster bin, with release 1.2's function: the released RTL with the
requantization and marker patches applied. It is built beside the released
grade and changes none of its files. Its two levels are ``piu_part_1250``
(the partition) and ``piu_1250`` (the strip with four copies of it), judged
under limits of the same names. Clocks, modes, corners, ports and port
prefixes are those of the released block.

================================  =================  =================
Figure                            Release 1.2        1.25 GHz grade
================================  =================  =================
``clk`` in ``func``               888.88 ps          800 ps
Setup / hold uncertainty          27 / 8 ps          27 / 8 ps
``reg_clk``, ``shift``            10 ns              10 ns
Top input / output budgets        350 / 320 ps       350 / 320 ps
Partition port budget (outside)   500 ps             450 ps
Port register skew bar            44.4 ps            40.0 ps
Depth, issue to staging word      19 of 21 cycles    at most 21 cycles
SLVT share                        at most 35%        at most 35%
Partition utilization (routed)    53.5% to 55%       53.5% to 55%
Strip outline (um)                762.912 x 152.550  unchanged
SRAM power, 64x256                3.0 mW             3.34 mW
SRAM power, 32x46 and 256x128     0.5 and 4.0 mW     0.56 and 4.45 mW
Throughput, four samples at F=27  1,404 cycles       at most 1,420
================================  =================  =================

Build
-----

The grade is built in a tree of its own (``make grade-src``): the files of
the checked-out commit, both locked patches applied as the ECOs apply them,
then every file under ``grade/tree`` copied over its released namesake. The
released Makefile then runs in that tree, with a build folder of its own,
so the grade's databases keep the level names ``piu_part`` and ``piu`` and
every released flow script and check runs on them unchanged. A flow script
that the grade must change is changed in its copy under ``grade/tree``.
An RTL change, if one is needed, is a third patch (``grade/rtl.patch``)
applied after the two locked ones. A run in the tree holds a lock, and a
new tree is never laid while one runs.

``make signoff-1250`` builds both levels to GDS in the tree, runs the
sign-off command on ``signoff/piu_part_1250.toml`` and
``signoff/piu_1250.toml`` from the tree, and runs the grade's own checks
there. ``make signoff`` stays release 1.2's six configurations.

Budgets at 800 ps
-----------------

A register-to-register path at SS has 800 less 27 ps of uncertainty,
773 ps, for the launch flop's clock-to-output, logic and wire at the 5%
late derate, the capture flop's setup time and the skew between the two.
An SDFHx1 takes 60 to 130 ps from its clock, depending on its load, and
about 20 ps of setup, so about 620 to 690 ps remain for logic, wire and
skew. The trial showed the partition's stages within that at placement
(+49.6 ps, the correction datapath's adder the worst) and the released
tree spending up to 81.5 ps of skew between gated branches on the same
stage, so the grade's tree must keep gated branches on one stage within
about 40 ps of each other.

==================================  ==================  ======================================================
Path class                          Budget (ps)         Basis
==================================  ==================  ======================================================
Partition register to register      773                 period less setup uncertainty
SRAM read to register               773                 with the 10% derate on the typical-only SRAM views
Clock-gate enable                   773 less insertion  the gate sees the edge 60 to 100 ps ahead of its flops
Partition input to register         323                 period less the 450 ps outside and 27 ps
Partition register to output        323                 as above
Top input (``in_*``) to register    423                 period less 350 ps and 27 ps
Top register to output (``out_*``)  453                 period less 320 ps and 27 ps
Scan ports in ``func``              200 each way        a quarter of the period, as released
``clk`` and ``reg_clk`` crossing    800                 one core period, by set_max_delay
==================================  ==================  ======================================================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The released derivation holds (see the implementation plan, "Port budgets
of the partition"), with the shorter cycle and the smaller skew bar:

* A cycle less the 27 ps setup uncertainty leaves 773 ps.
* Outside, the band register's clock-to-output (50 to 80 ps), a short wire
  and buffer (30 to 60 ps) and up to 40 ps of skew between the levels need
  about 130 to 180 ps.
* Inside, a pin-to-register or register-to-pin path needs about 100 to
  140 ps, plus the input hold delay that the smaller window adds (below),
  about 40 to 60 ps at SS.
* The outside gets 450 ps each way, which leaves 323 ps inside, about
  twice what the inside needs and two and a half times what the outside
  needs. The trial's partition ports kept +102.9 ps at placement and
  +33.9 ps on clean-10's layout.

The minimum delays do not depend on the period and stay as released:
-12 ps on inputs and -47 ps on outputs.

Port register skew and input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the registers on port paths within 5% of the period of the
mean arrival, 40.0 ps at 800 ps, and the released partition reads 41.6 ps.
The released clock stage aims registers that only take an input ahead of
the mean by what their hold needs (about 57 ps at SS and 39 ps at FF), but
no further than a window of 44.4 ps less 8 ps for routing and the trunk's
own spread. The grade's copy of that stage takes the window from the SDC's
period (40.0 ps), so such a register is aimed at most about 32 ps ahead at
SS, less its trunk's spread. The 25 to 30 ps of hold that this no longer
covers at SS, about 12 to 15 ps at FF, goes to hold cells on the 367 input
paths: about one small HB cell each, 40 to 60 ps of setup at SS inside the
323 ps above, and about 30 um2 of area, which the partition's sizing
allowance for hold cells (0.039 um2 a flop, 166 um2) covers.

Depth
~~~~~

The requirements allow 21 cycles from a pair's issue to its byte in the
output buffer, and the released pipeline takes 19. The grade may add at
most two stages on a pair's path, partition and strip together. The trial
found no class that calls for one at placement. One cycle is held for the
fused multiply-add's alignment (a retimed cut), the other for the strip
(a second band register on the result streams). A register ahead of the
ingress skid lies before a pair's issue and costs no cycle of depth.
Either cycle is spent only when a
placed path report at 800 ps shows that the implementation cannot close
the path, and then as the grade's RTL patch with its specification, model
and bench changes. The throughput does not move with the depth, and the
sample switch stays within the 16 cycles that the throughput leaves.

SLVT
~~~~

================  =====================  ==========================
Level             Release 1.2 (routed)   Grade plan
================  =====================  ==========================
Partition         25.5%                  at most 32%, 3 points in reserve
Top               11.5%                  at most 20%
================  =====================  ==========================

The trial placed the partition at 27.5% and the top at 10.0%, the same
shares as release 1.2 at that stage.

Spare cells
~~~~~~~~~~~

The partition keeps its clusters (0.5% of its cells, half beside the
requantizer). The top gains its own, about 0.5% of its cells, in clusters
beside the ingress, the packer and the register block, whose flops run on
``reg_clk``. The top's cells are new there, so the top of this grade has no
released netlist to compare with.

Changes from release 1.2
------------------------

* The period is 800 ps in the grade's SDCs and design files, and the
  partition's port budget is 450 ps outside.
* The partition's clock stage takes its port window from the period.
* The top places spare cells.
* The power goal of the partition scales with the clock, as the SRAM power
  of the limits does (31.1 mW against 28.0 mW). The cell goal stays.
* The top's global-route stage reads the SDC again once it has the routed
  estimates, so that the input budgets count from the register that
  sign-off picks, and then shrinks hold cells (HB4 to HB1) on paths below
  20 ps of setup while their hold slack stays at 15 ps or more in both
  modes (the top's run g1; the partition keeps the released stage, with
  which it passed).
* A repair of the top's second route-eco round that stops on a tool error
  no longer ends the stage; the round legalizes and reroutes what it
  changed, and a net left without wires still fails the stage.

Any further change follows the trial's classes and is recorded with the run
that called for it (see the run records under "1.25 GHz grade").
