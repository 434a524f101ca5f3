Timing across the partition boundary
====================================

Clean-2 missed hold by 100.7 ps at FF in flat timing and by 55.6 ps in the
top's own run, and the top's tree missed port register skew (80.8 ps at
``scale[21]``) and clock slew (86.3 ps at TT on 14 pins). This record traces
the difference between the two timings, and the fixes made in the top's
clock stage, the partition's abstract and the partition's port budgets.
Every figure below comes from clean-2's build (commit ea663a5) or from
scratch runs of the top's clock tree and global route stages on clean-2's
placed top (``3_place.odb``) with clean-2's partition views.

Where the two timings differ
----------------------------

Flat sessions of clean-2's layouts (``scripts/flat_timing.tcl``, func, one
corner each) grouped the hold misses by where their paths start and end:

.. list-table::
   :header-rows: 1

   * - Paths (func)
     - FF: endpoints, worst (ps)
     - SS: endpoints, worst (ps)
   * - top input port to a top register
     - 434, -100.7
     - 274, -52.4
   * - partition output to a band register
     - 7, -22.3
     - 2, -7.0
   * - top register to top register
     - 36, -20.3
     - 0
   * - inside a partition
     - 4, -2.5
     - 0
   * - top input port into a partition
     - 2, -0.4
     - 0

The largest group is not a boundary path at all. The top's port budgets
count from the mean clock arrival at the registers. In the top's own run
the partitions are views, so the mean is the top's 4,828 flops. Flat, the
mean takes in the partitions' 22,320 flops as well, and those saw the edge
47 to 78 ps before the top's flops at FF:

.. list-table::
   :header-rows: 1

   * - Registers (late arrival, ps)
     - SS
     - TT
     - FF
   * - top flops, mean
     - 720.9
     - 540.7
     - 442.5
   * - u_part0, u_part1 flops, mean less the top's
     - -76.6, -77.1
     - -54.8, -55.3
     - -46.6, -47.1
   * - u_part2, u_part3 flops, mean less the top's
     - -113.0, -107.1
     - -88.1, -82.8
     - -77.6, -72.8

So in flat timing every top input is launched about 45 ps earlier at FF.
The worst path shows it: ``in_valid`` into the enable of skid gate copy 4
has its input delay counted from ``u_part3/u_correct.u_w2_delay.bank[2].held[9]_reg``
at 340.6 ps flat, and from ``u_packer.region_last_q[16]_reg`` at 385.7 ps in
the top's run, which is the 45 ps between -100.7 and -55.6 ps. The
partition-to-band misses come from the same early partition edge
(``u_part2/res_special_reg`` into ``u_result_band2.res_special_out_reg``:
-22.3 ps flat, -25.9 ps in the top's run, so the views are within 4 ps of
flat timing there).

Causes
------

- The partition latency that the top balanced against (367.9 ps) was the
  late arrival at the slowest loaded corner in the partition's final stage,
  with the SDC's ``BUFx2`` driving the clock port. Measured in each view's
  own session with the port undriven, midway between early and late as the
  port budgets count, it is 297.8 ps at SS, 211.6 at TT and 161.7 at FF.
- The balance ran at SS alone, on placement estimates, and the estimate
  of the hand-drawn branch was slow. Its nets were made as signal nets, so
  at the clock stage they were estimated with the signal wires'
  resistance (pins at 367 ps at SS). On clean-2's final database, where
  they are clock nets, the estimate gives 335 ps and extraction 302 ps
  (west) and 268 to 271 ps (east). The branch had 50 to 85 um between
  buffers and one net across two partition pins (85 um each way), whose
  slew the estimate put at 118 ps where extraction gave 58, and the east
  arm went partly on M6 while the west arm stayed on M4, 33 ps apart.
- Nothing checked FF or TT. The partition side (RVT tree behind an SLVT
  branch) and the top side (RVT delay cells ahead of an SLVT tree) scale
  differently between corners: with RVT delay cells alone the balance
  stops 11 ps early at SS and 10 ps late at FF.

The views themselves hold. The views of clean-2 are byte for byte those
that ``flow/stages/abstract.tcl`` writes again from clean-2's final
partition, and a view written with the clock port driven by ``BUFx2`` has
17.8 ps more on every arc at FF (``res_special`` 244.8 against 262.6 ps at
1.44 fF, clock tree path 129.0/224.7 against 145.2/242.5 ps), so the
driver was kept off the clock port. Their clock-to-output agrees with flat
timing: 232.7 ps early at FF for ``u_part2/res_special`` in the top's run,
233.0 ps flat. Measuring the latency ahead of ``write_timing_model`` in the
same session changed the view by 7 ps at FF and 14 ps at SS, so it is
measured after the view is written.

The top's own misses:

- ``scale[21]`` is the chain end of ``scan_in[32]`` and so a port register.
  Its gate (``u_core_regs.u_scale_gate.u_icg``) hung on a leaf of the main
  tree with three buffer levels below it, so all 32 flops of the core's
  scale copy were 40 to 48 ps after the mean at the clock tree stage and
  69 to 78 ps after it at SS once routed. The gate balancing moved no gate on
  clean-2: it ran before ``repair_clock_nets``, whose buffers then moved
  the branches again.
- Clock slew: the tree builder's cluster put the two row-sum flops
  ``group_q[6][0..1]`` 94 um from their leaf (83 ps at TT at the clock
  stage, 86.3 ps routed). Each output SRAM was hung on a flop leaf up to
  80 um away, which gave the SRAM clocks 170 and 214 ps at TT once routed
  and the four ``u_packer.size_total_q`` flops on one of those leaves 61 to
  79 ps. The register clock's
  ``reg_rdata`` leaf reached 62 ps.

Fixes
-----

- ``flow/stages/abstract.tcl`` writes ``reports/clock_latency_CORNER.rpt``
  in each Liberty session, after the view: the partition's mean register
  arrival midway between early and late, clock port undriven.
- ``flow/piu/clock.tcl`` balances the partition pins at SS and FF against
  the sign-off's own mean of the top's registers (``mean_clock_arrival``)
  less that corner's latency. One RVT and one SLVT delay cell are placed
  and measured, the counts of each that null both corners are solved from
  those two steps, and single cells then trim while they help. Each pin
  must end within 30 ps of its target at both corners.
- The branch has a buffer at most 36 um from the next, and each of the
  four legs ends in a buffer under its partition pin.
- The gates are balanced after ``repair_clock_nets``, which is run again
  after the moves.
- Each output SRAM gets a buffer of its own beside its clock pin, fed from
  the input of the leaf that it used to join.
- A flop clock pin over 55 ps after the pin moves gets a buffer of its
  leaf's kind beside it, fed from the leaf's input, together with the
  leaf's sinks within 20 um. The top keeps 55 ps at every loaded corner,
  because the wire sets these slews (83 ps at TT and 88 at SS on one pin).
- ``constraints/piu_part.sdc`` derives its minimum delays from the 40 ps
  of skew that the plan allows between the levels: inputs 28 ps (a band
  register's clock-to-output at FF with the early derate) less 40, so
  -12 ps, and outputs -47 ps (40 ps and a band register's 7 ps hold time
  at FF). Both were 0.

Results
-------

Clock tree stage and global route of the top (``flow/stages/cts.tcl`` and
``global_route.tcl``, 4 threads, SS and FF loaded, func) on clean-2's
``3_place.odb`` with clean-2's partition views, once with the flow of
commit 7df35e3 ("before") and once with these changes ("after"). The
arrivals come from a separate session of each stage's database with SS, TT
and FF loaded and placement parasitics, midway between early and late,
against the latencies above.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Before
     - After
   * - Partition pins from their target, SS / TT / FF (ps)
     - -45 / -23 / -12
     - +12 / +4 / -2
   * - Port registers on ``clk``, worst from the mean, SS / TT / FF (ps)
     - +40.2 / +45.1 / +47.8 at ``scale[21]``, 1 over 44.4
     - -33.8 / -27.7 / -24.0, none over
   * - Core scale copy from the mean, FF (ps)
     - +40 to +48
     - +16 to +27
   * - Band registers launching into the partitions, earliest, FF (ps)
     - -28.3
     - -15.3
   * - Band registers taking their outputs, latest, FF (ps)
     - +33.1
     - +1.6
   * - Clock pins over 60 ps at TT
     - 7, worst 83.2 (``group_q[6][0]``)
     - none, worst 47.6 (``u_packer.stage_address_q[24]``)
   * - Hold cells at the top
     - 2,829
     - 2,146
   * - Stage's own setup / hold WNS (ps)
     - +3.0 / +3.0
     - +10.8 / +7.2

.. list-table::
   :header-rows: 1

   * - Global route (global-route parasitics)
     - Before
     - After
   * - Setup WNS / TNS at SS (ps)
     - -36.8 / -586.0
     - +5.5 / 0.0
   * - Hold WNS / TNS (ps)
     - -14.5 / -525.2
     - -4.6 / -4.7, two endpoints (``u_row_band0.row_meta_we_in_reg``, ``u_ingress.head_row_bias[0]_reg``)
   * - Hold cells at the top
     - 3,530
     - 2,525

On the global-routed database the same session reads the partition pins
at +11 to +14, +3 to +6 and -1 to -3 ps (SS, TT, FF), and no port register
beyond 44.4 ps.

An earlier version of these changes, with the branch left on signal nets,
balanced to +3 / -1 / -5 ps at the clock stage and then read -17 to -21,
-21 to -24 and -25 to -27 ps on its global-routed database. The branch's
cells had not changed, but global routing had marked its nets as clock
nets, which the estimate then takes at the clock wires' M5 resistance. That version also ended global route at -30.9 ps hold (TNS
-2,355 ps, at ``u_ingress.skid_scale_q`` from the core's scale copy) with
2,510 hold cells. The branch nets are clock nets from the start now.

The partition's new minimum delays were read on clean-2's final partition
at FF (``scripts/flat_timing.tcl`` with ``FLAT_DESIGN=piu_part``): func goes
from -1.1 ps on 1 endpoint to -13.3 ps on 2 (the new one ``scan_out[2]``),
shift from +2.2 ps to -2.5 ps on 3 outputs (``row_free``, ``scan_out[3]``,
``scan_out[4]``). No input path fails. The 1,951 hold cells that clean-2's
partition has between its input ports and their registers are therefore not
set by the minimum input delay, and the new budget neither adds to them nor
removes any. They come from the port registers seeing the edge after the
partition's mean (20 ps at FF and 32 ps at SS in clean-2's flat timing) and
from the 5% derate on the clock paths. Clean-2's flat hold slacks of those
input paths at FF, less the partitions' offset from the top, leave 8 to
48 ps, so they would still hold with the levels balanced.

Routed top trial
----------------

Top trial-1 built the top of commit f49de1a to GDS, with the route-eco
stage, on the views of trial-1's partition (its clock latency 300.3,
214.0 and 163.9 ps at SS, TT and FF). The clock stage put the partition
pins 3 ps early at SS and 14 ps early at FF against their targets. The
route-eco stage stopped once on its own SPEF: the new output SRAM clock
nets kept the escape characters of the SRAM's name
(``u_packer_g_bank\_0\__u_ram_u_ram_clock``, STA-1670), fixed in commit
f139265 and renamed by hand in the trial's database. Sign-off (``--only
ir,timing,layout,drc``, partition as its views):

::

    FAIL  slack        42 of 44 items passed (only the two pending rows of clean-2 failed: nothing under them)
    setup_slack_func_SS_ns=0.001411 hold_slack_func_FF_ns=0.008078 hold_slack_shift_FF_ns=0.008078
    fail port_skew/func/SS/clk: 0.052807 ns (at most 0.044444), part0_reset_n_reg/CLK at 0.6998, mean 0.647; 3 of 735 port registers over
    fail port_skew/func/TT/clk: 0.046186 ns (at most 0.044444), part0_reset_n_reg/CLK at 0.5443, mean 0.4981; 2 of 735 port registers over
    fail slew/func/TT: 77.3 ps (at most 60), u_reg_reset/chain[0]_reg/CLK; 4 of 4944 pins over
    fail slew/func/SS: 2 pins over; worst _17772_/Y 0.3251 ns (at most 0.32), _18164_/Y 0.3208 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed (0.58% VDD, 0.49% VSS; only the pending row of clean-2 failed)

.. list-table::
   :header-rows: 1

   * - Top, routed and extracted (sign-off)
     - clean-2
     - top trial-1
   * - Setup at SS, func (ps)
     - -56.2
     - +1.4
   * - Hold at FF, func / shift (ps)
     - -55.6 / -25.9
     - +8.1 / +8.1
   * - Port register skew, worst (ps)
     - 80.8 at FF (1 over)
     - 52.8 at SS (3 of 735 over)
   * - Clock-pin slew at TT (ps)
     - 86.3 (14 pins over)
     - 77.3 (4 pins over, ``reg_clk`` reset synchronizer)
   * - IR drop VDD / VSS
     - 23.6% / 12.7%
     - 0.58% / 0.49%
   * - Hold cells at the top
     - 3,424
     - 2,885
   * - Route-eco stage, func setup / hold before and after (ps)
     -
     - -19.0 / -8.9 -> +2.4 / +8.1, 256 cells added, 25 resized

The worst setup path left is ``in_side[18]`` into
``u_ingress.skid_side_q[18]_reg`` through three HB4 hold cells (+1.4 ps at
SS); on ``clk`` register paths the worst is +93.4 ps. Sign-off ``drc`` on
the 247 windows that the deck drew found 21 markers of M4.W.3 (an M4
vertical width that is an even multiple of the minimum) near (109.7, 8.4)
um in the south band beside part1, a rule that stock blocks do not break;
it was not traced in this stop, and whether the top's new M6/M7 vias are
clean is therefore judged only on the windows drawn.

The top's own hold cells fell by 16%, not by most. Of clean-2's 3,425,
about 1,600 sit on scan-chain register-to-SI runs and 543 on the top's
input ports, whose minimum of 0 the specification fixes; neither depends on
the balance between the levels.

Flat timing of top trial-1
--------------------------

``make flat-timing`` on top trial-1's final layout (the top of commit
f49de1a) with trial-1's partition (commit 7df35e3, no route-eco stage),
whose views that top was built on, from a checkout of commit ce79d9d
(``scripts/flat_timing.tcl`` unchanged since clean-2):

::

    mode   corner  setup WNS   hold WNS      setup TNS       hold TNS setup ends  hold ends  result
    func   ss          -8.62      17.15         -40.96           0.00          8          0  fail
    func   tt         157.51       5.57           0.00           0.00          0          0  pass
    func   ff         236.78     -12.42           0.00        -165.63          0         45  fail
    shift  ss        4988.94      29.28           0.00           0.00          0          0  pass
    shift  tt        5248.08       6.30           0.00           0.00          0          0  pass
    shift  ff        5385.63     -12.42           0.00        -147.96          0         32  fail

Against clean-2 (func FF hold -100.7 ps on 483 endpoints, SS setup -52.4 ps
on 276) the boundary terms are gone. What is left, read from the
sessions' reports:

- Hold at FF: the worst endpoints are inside the partitions, at the write
  data pins of ``row_buffer[0].u_meta_ram.u_sram`` (-12.42 ps in all four
  copies). The partition alone, timed by the same script, reads the same
  -12.42 ps at that pin: trial-1's partition had no route-eco stage and was
  not signed off. Clean-3's partition, timed alone by the same script,
  passes every session (hold +9.44 ps at FF in func, +10.19 in shift).
- Setup at SS: the eight misses are top inputs into the ingress skid and
  head registers (``in_side[18]`` -8.62 ps against +1.4 ps in the top's
  own sign-off). The port budgets count from the register nearest the mean
  of all registers (``u_part2/u_correct.u_5[20]_reg``), and the session's
  latency table puts the partitions' registers 19.5, 23.0, 2.7 and -3.8 ps
  (late mean) after the top's at SS, so that mean lies later than the
  top's own.
- Read on trial-1's routed top with its extracted wires (a probe session
  of the flow's procedures, not sign-off), the partition pins stand
  +12.1, +15.6, -3.9 and -10.1 ps from their target at SS and -5.7, -3.2,
  -16.4 and -21.2 ps at FF. The west arm of the branch carries about half
  as much wire capacitance again as the east (``partition_clock_west_4``:
  6.94 against 4.21 fF in the SPEF), which makes u_part0 and u_part1
  about 24 ps later at SS; the clock stage had balanced the arms on
  placement estimates. A greedy change of threshold voltage on the branch
  and root buffers, measured on those wires, brought the sum of squared
  offsets from 1,265 to 800 ps2 in seven steps (the probe was then
  stopped) but moved the SS mean later, and was not
  taken into the flow.

Post-route balance
------------------

Clean-4's flat timing missed setup at SS by 12.59 ps at ``in_data[10]``
and ``in_side[39]`` into the ingress skid registers, where the top's own
sign-off read +2.8 ps (run record "Clean sign-off runs", section
Clean-4). A probe session of the flow's procedures on clean-4's final top
with its extracted wires (one corner a session) read the partition clock
pins against their target, the top's mean register arrival less the
partition latency of that corner's view:

::

    corner  u_part0  u_part1  u_part2  u_part3   top mean   partition latency
    ss        +21.9    +21.6    +10.9     +6.6      635.1       298.4
    tt         +7.2     +7.1     -1.4     -5.0      490.8       212.3
    ff         -2.8     -2.9    -10.0    -13.3      414.3       162.3

The clock stage had left them at +3.1 to +6.9 ps at SS and -9.6 to
-12.6 ps at FF on placement estimates. Three causes are read from these
figures. Routing slowed the whole branch by about 10 ps at SS and 4 ps
at FF. The west arm (u_part0 and u_part1) ends 11 to 15 ps after the
east at SS, as in top trial-1. And the two sides scale differently: the
partition's latency grows 1.84 times from FF to SS (its tree is RVT),
the top's registers' arrival 1.53 times (SLVT tree), so a balance that
nulls one corner leaves the other off. The two balance cells of the
clock stage (BUFx4 in RVT and SLVT, 1.85 and 1.65 times from FF to SS
in the library at mid load and slew) are too alike to null both corners
with a few cells. A flat session puts most registers in the partitions
(4 x 5,557 against 4,944 of the top's), so its mean follows them, and
the top's input budgets start that much later at SS.

The fix is a balance on the extracted wires, in the top's route-eco
stage ahead of repair (``trim_partition_clocks`` in
``flow/piu/clock.tcl``). It changes cells in place, so that every net
keeps its extracted parasitics while it is measured: the delay chain
ahead of the top's tree root takes any of BUFx2 and BUFx4 in RVT, LVT
and SLVT (BUFx2 in RVT is 1.91 times slower at SS than at FF), and the
branch buffers of the trunk, arms and legs keep their BUFx16f drive and
change only their threshold voltage. Each kind of change is measured on
one cell of its group at SS, TT and FF; changes are chosen one at a
time on the measured steps while they lower the sum of squared offsets
over the four pins and three corners; the result is measured again and
kept only if it is nearer. Rounds repeat while each takes off more than
a tenth of what is left.

Run on clean-4's routed top (``5_2_route.odb`` with its extracted
SPEF, the route-eco stage's own input; probe session, 4 threads,
1,033 s for three rounds):

::

    corner  before (u_part0..3)          after round 1               after round 2
    ss      +22.2 +22.0 +11.2  +7.0      +4.3 +4.1 +5.8 +5.0         +0.6 +0.3 +2.0 +1.2
    tt       +7.6  +7.5  -1.0  -4.7      +3.5 +3.4 +2.3 +0.7         +1.4 +1.3 +0.2 -1.4
    ff       -2.5  -2.6  -9.7 -13.0      +2.0 +1.9 -1.2 -3.4         +1.1 +1.1 -2.1 -4.2
    sum of squares   1,564 ps2           143 ps2                     36 ps2

Round 1 changed eight cells: chain cells 1, 3, 4, 5 and 6 from BUFx4 in
SLVT to BUFx4 in RVT, BUFx2 in RVT (three) and BUFx2 in LVT; east arm
buffers 1 and 2 to RVT and LVT; leg 3's buffer to LVT. Round 2 changed
chain cell 7 to LVT, and round 3 found nothing. Round 1's measured
result stood about 4 ps from its prediction at SS, since the steps of
cells in one chain do not add exactly; round 2, measured from there,
met its prediction. The routed top with these changes was not taken
through the rest of the stage in the probe.

Clean-5 was the first clean run with the balance in its route-eco stage
(run record "Sign-off from a clean checkout", section Clean-5). On that
run's own routed top it found the pins at +6.5 to +13.3 ps from their
target at SS, -0.7 to +5.0 at TT and -6.8 to -1.9 at FF (518 ps2), and
left them within -0.8 to 0.0, -0.2 to +1.5 and -1.6 to +1.3 ps (9 ps2)
after 8 cell changes in two rounds. Flat timing of clean-5
(``make flat-timing``):

::

    mode   corner  setup WNS   hold WNS      setup TNS       hold TNS setup ends  hold ends  result
    func   ss           0.50      21.21           0.00           0.00          0          0  pass
    func   tt         168.32      15.21           0.00           0.00          0          0  pass
    func   ff         245.03       9.44           0.00           0.00          0          0  pass
    shift  ss        4977.24      31.44           0.00           0.00          0          0  pass
    shift  tt        5234.96      17.26           0.00           0.00          0          0  pass
    shift  ff        5372.76      10.09           0.00           0.00          0          0  pass

    Flat timing of piu: PASS

All six sessions pass, for the first time in a clean run (clean-4: func SS
setup -12.59 ps; clean-2: func FF hold -100.7 ps).

The top's own sign-off read setup +5.2 ps at SS, so flat timing now lies
4.7 ps under it at SS, against 15.4 ps in clean-4. The last chain cell,
``clock_root_delay_0``, was changed to BUFx2 in LVT and drives the
tree's root (two loads, 16.0 fF) with a 107 ps slew at SS; the sign-off's
clock-pin slew (58.9 ps at TT) is measured at the registers and passed.
The balance now changes only chain cells that drive another chain cell.
Run after that change on clean-5's routed top (``5_2_route.odb`` with its
SPEF, probe session, 4 threads, 982 s), it left the pins at +0.5 to +1.3
ps from their target at SS, +0.8 to +2.5 at TT and -0.8 to +2.0 at FF
(19 ps2, 7 cell changes; 9 ps2 with the last cell free). No clean run has
used this version yet.

Not run or not checked
----------------------

- Flat timing on clean-4's layouts is read from that run's own checks.
- The routed top was judged on the partition's views only.
- The 21 M4.W.3 markers inside ``u_part0``'s footprint were traced to the
  metadata SRAM grid's V4 arrays (run record "Power grid and static IR
  drop", section M4.W.3).
- The flow balances at SS and FF. TT is read from a separate session.
- The balance ends 12 ps late at SS and 2 ps early at FF. The first delay
  cell of the balance also takes the branch root off the port's net, so
  its measured step is too large and the solved counts come out short.
- The partition was not rebuilt with the new minimum delays. Their effect
  above is read on clean-2's final partition, before hold repair.
- In clean-2, ``u_row_band0``'s scan inputs missed hold by 20.3 ps flat,
  with 208 ps of skew between that band's word and done gates. The new
  clock stage repairs them (+7.2 ps), and global route leaves -4.6 ps at
  ``u_row_band0.row_meta_we_in_reg``. The skew between the gates was not
  examined on the new tree.
- The gate balancing still measures at SS alone.
- The partition's timing views that the flow writes for the top
  (``flow/stages/abstract.tcl``) carry the clock tree path values of
  ``write_timing_model``, without the 5% derates; the hand-off's views
  now set them from the measured arrivals (integration notes, section
  Clocks). In clean-4's hand-off the partition's SS view gave 231.4 to
  367.2 ps where the derated measurement read 219.9 to 385.5 ps. How much
  of the difference between the top's own run and flat timing this makes
  was not measured.
- ``scripts/flat_timing.tcl`` is unchanged. Its top-level port budgets
  count from the mean of every register of the flat layout, as the top's
  SDC asks, and that mean is the top's own once the levels are balanced.
