Top clock tree, second version
==============================

Top-route-1 missed setup by 116 ps at the ingress clock-gate enables, hold
by 81 ps at FF on 839 endpoints, and port register skew by 141 ps. All
three came from the tree, so the tree was rebuilt on the same placed top
(``3_place.odb`` of top-route-1, the route-2 partition's views) and judged
at the clock tree stage before anything was routed.

Causes
------

- The enables of the head and skid gates come from ``in_valid``, which the
  port budget puts 350 ps after the mean clock edge. Each of the two gates
  drove 328 flops spread over 270 x 150 um, and the tree builder put 4 to 6
  buffer levels under it, so the gate saw the clock 345 ps before its flops.
  An ICGx1 in RVT also wants 101 ps of setup and takes 109 ps.
- The tree builder places a gate as one sink and does not count the
  gate's own branch, so gated flops landed up to 95 ps after the mean of
  the top's flops, and the balancing step then moved whole gates onto
  earlier taps, which is what made the enables late.
- The RVT tree reached the top's flops at 755 ps before any delay was
  added, and the hand-drawn partition branch (BUFx12 in RVT) at 462 ps.
  Both were slower than they needed to be, and every delay buffer ahead of
  the top's root also delays the reset's path, which is bounded by one
  period from the mean edge.
- Hold repair used BUFx2 cells (11 ps each at FF) and took 9,497 of them
  before routing, because the platform bars every fractional-drive cell,
  the HB delay cells too.

Changes
-------

- The tree is built from SLVT buffers (BUFx16f at the root, BUFx8 to
  BUFx16f below), and the partition branch from BUFx16f in SLVT, three to
  a run.
- Every clock gate of the top is an ICGx4 in SLVT (51 ps of setup). The
  head and skid gates are split into six copies each, the ingress word gate
  into two and the packer's dense gate into three, each copy taking the
  flops of one cluster by location (k-means), so each branch is shallow.
- After the tree is built, each gate whose flops lie more than 20 ps from
  the mean of all the top's flops takes its clock from the tree buffer
  within 150 um whose arrival puts them nearest the mean. The mean now
  counts every flop: the earlier step compared gates only with the port
  registers, which are mostly gated themselves.
- The HB delay cells in RVT are freed for hold repair at the top.
- In shift, the SDC drops the hold check of clock gate enables (the gate's
  test pin is high, so its latch takes 1 whatever the enable carries; make
  test-clock-gates reads this from the cells' state tables). Left in, its
  repair at global route put 404 ps of delay cells on the ``in_valid``
  enable paths.
- In func, the scan pins get a quarter of the period, since shift-mode
  hold repair puts a delay cell (103 ps at SS) between each scan input and
  its partition.
- Design repair at global route keeps a 30% slew margin, because the long
  band nets of top-route-1 came out of extraction at up to 454 ps against
  the 320 ps limit.

Trials
------

Each row is the tree stage alone on the same placed top, SS, placement
parasitics, before timing repair. Flop figures count the top's own flops
on ``clk``; port registers are those within one cell of a port.

.. list-table::
   :header-rows: 1

   * - Trial
     - Own flops, mean / sd (ps)
     - Head, skid gate: branch depth (ps)
     - Worst enable slack (ps)
   * - RVT tree, ICGx1 (the top-route-1 flow)
     - 824 / 53 (with the partition pins)
     - 345 (top-route-1, extracted)
     - -191
   * - SLVT tree, ICGx4, no gate moves
     - 889 / 37.7
     - 175, 181
     - -60
   * - as above, SLVT partition branch
     - 697 / 37.7
     - 175, 181
     - -41
   * - as above, head and skid in four copies
     - 679 / 22.1
     - 72 to 84
     - -157 (enable net not yet repaired)
   * - flow version: six copies, word and dense split, gates balanced
     - 681 / 20.4
     - 60 to 75
     - repaired in the stage

The flow version puts 942 port registers within 51.3 ps of the mean at
SS, 6 of them over the 44.4 ps bar (top-route-1: 185.7 ps and 250 over).

Through the clock tree stage with repair (``flow/stages/cts.tcl``,
4 threads, SS and FF loaded, func):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells added
   * - buffers only (gates balanced against a sample of 91 flops)
     - +15.3
     - +7.4
     - 9,497 + 20
   * - HB cells freed
     - -10.2 (scan input of part0, func)
     - +7.2
     - 2,217 + 13
   * - HB cells, scan pins at a quarter period
     - +12.7
     - +7.2
     - 2,217 + 13

The last row went on through global route with repair (global-route
parasitics): setup -8.2 ps at ``in_ready`` (SS), enables +27 ps, hold
-23.4 ps at FF, 338 + 14 hold cells added.

On the clean checkout
---------------------

Clean-2 built this tree on its own partition and top netlists (after the
synthesis change that keeps registers named). There the clock tree stage
ended at -141.2 ps setup, at the enable of a packer queue gate: shift-mode
hold repair, which sees a 10 ns period and so no setup limit, had put two
HB4 cells (257 ps at SS) on the ``out_ready`` input that feeds it. The
shift pass now leaves alone the nets of every func path within 150 ps of
failing (2,926 nets). On clean-2's placed top the same stage then ends at
+3.0 ps setup and +3.0 ps hold (SS and FF, placement parasitics).

Weaknesses
----------

- The gate balancing is done at SS only. At global route the skid gate,
  whose clock pin had been moved to a tree buffer about 100 um away, took
  174 ps at FF to its output, and a path from ``scale`` into the skid
  registers missed hold at FF by 23.4 ps with 176 ps of skew between the
  two gates. Moving a gate's clock pin far makes its input slew and its
  delay differ between corners.
- The partition latency that the top balances against (373 ps) is the
  route-2 partition's. A partition with another tree needs the top's
  balance to be run again on its views.

Port registers, third version
-----------------------------

Top trial-1 failed sign-off's port register window at 52.8 ps at SS (bar
44.4) on ``part0_reset_n_reg``, ``part2_reset_n_reg`` and
``core_valid_reg``, 3 of 735. Sign-off counts a register as a port register
when a path joins it to a top port, the scan data ports included, since func
holds only the scan enable and a chain's first SI stays timed from
``scan_in``; which reset register heads a chain therefore changes from one
placement to the next. The flow's ``top_port_registers`` counts the same
735.

Cause, read on clean-3's placed top (the top of commit f139265, on
clean-3's partition views): the south band registers between part1 and the
centre column take their clock from leaves under ``wire7332``, which a
level-two buffer of the tree builder on the north edge
(``clkbuf_2_0_0_clk_regs`` at (323.5, 145.0) um) drives down 140 um of
wire through two repair buffers. After the tree, on placement estimates,
seven port registers lay more than 30 ps after the mean at SS, the worst
``core_frame_reg`` (+46.7 ps) and ``core_valid_reg`` (+38.0 ps).

An earlier trial change, not landed, moved the buffers
above such registers to earlier nets; it took every port register inside
the window, but it moved ``wire7332``'s whole subtree 52 ps earlier, the
ingress skid registers with it, and global-route setup fell from -38.6 to
-48.0 ps at SS (the probe's figures on trial-1's placement).

Fix (``retap_port_registers`` in ``flow/piu/clock.tcl``, after the
partition branch is balanced): a port register beyond 30 ps of the mean at
SS or FF is moved alone, to a net of its branch within 100 um whose nearest
load sees the edge nearer the mean; the three best nets are measured at SS
and FF, and the move is kept only if the register comes at least 5 ps
nearer and every load of that net stays under the 55 ps pin limit. A
register that no such net helps gets a BUFx8 leaf of its own beside it, fed
from whichever of the four best nets within 150 um lands it nearest the
mean, under the same pin limit and 110 ps at the leaf's own input. On
clean-3's placed top the stage log reads:

::

    port registers: 7 of 735 beyond 30 ps of the mean at SS or FF
    port registers: core_frame_reg from +46.7 to +16.5 ps on a leaf of its own fed from clknet_leaf_9_clk
    port registers: core_valid_reg moved from clknet_leaf_51_clk_regs to clkbuf_port_own_0, +37.9 to +27.3 ps, slew 37.6 ps
    port registers: res_data\[7\]_reg moved from clknet_leaf_51_clk_regs to clknet_leaf_42_clk_regs, +36.1 to +4.4 ps, slew 52.7 ps
    port registers: u_core_regs.u_current_sync/q_reg from +32.0 to -1.5 ps on a leaf of its own fed from net7373
    port registers: 5 moved, 2 on leaves of their own

Judged by a probe (the flow's own procedures reading the database, one
corner a session; not sign-off) on the tree stage's and global route's
databases of clean-3's top, the same placement with and without the
change, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-3 top (no change)
     - with the change
   * - Port registers, worst offset from the mean, SS, after the tree (ps)
     - +44.8 (``core_frame_reg``), 1 of 735 over 44.4
     - +21.2 (``core_valid_reg``), 0 over
   * - Same at FF, after the tree (ps)
     - +37.9
     - +28.0
   * - Same at SS, global route estimates (ps)
     - not read
     - +19.2, 0 over
   * - Register clock-pin slew, TT, worst, global route estimates (ps)
     - 65.0 (``part2_reset_n_reg``)
     - 69.5 (``res_data[7]_reg``)
   * - Flow's global-route report, setup WNS / TNS, SS and FF loaded (ps)
     - -10.9 / -102.0
     - -12.9 / -56.6
   * - Same, hold WNS (ps)
     - +7.6
     - -1.4 (left to the route-eco stage)

Global route estimates read clock-pin slew high against sign-off: top
trial-1's worst pin read 119.5 ps at TT there and 77.3 ps in sign-off. The
change is in clean-4; its sign-off gives the result.

Clock gates of port registers
-----------------------------

Clean-4's top was placed differently from clean-3's, and its clock stage
found 121 of 735 port registers beyond 30 ps of the mean at SS or FF after
the tree; most sat behind three copies of the ingress head and skid gates
that ``balance_clock_gates`` had put on ``delaynet_0_clk``, a tap across
the centre column, whose wire repair buffered afterwards: their flops came
50 to 65 ps after the mean. Moved one at a time, such registers can only
take another net of their gate's own branch; 62 of the first 104 stayed
beyond 44.4 ps, and each took about a minute of measurements.

Fix (``retap_port_gates``, run before the register moves): a clock gate
whose port registers lie beyond the window is moved as a whole, its clock
input tried on the four nets of the ungated tree within 150 um whose
nearest load, plus the gate's own delay to those registers, lands them
nearest the mean; each is measured at SS and FF and kept if it brings the
worst of them at least 5 ps nearer, with at most 110 ps of slew at the
gate's input. A register behind a gate gets no leaf of its own. On
clean-4's placed top (the same ``3_place.odb``, 8 threads), the stage log:

::

    port registers: gate u_ingress.u_skid_gate.u_icg_copy5 moved from delaynet_0_clk to net7377, its 40 port registers from 55.4 to 4.6 ps at worst
    port registers: gate u_ingress.u_head_gate.u_icg_copy5 moved from delaynet_0_clk to net7371, its 44 port registers from 50.2 to 7.5 ps at worst
    port registers: gate u_ingress.u_head_gate.u_icg_copy1 moved from delaynet_0_clk to clknet_leaf_1_clk, its 30 port registers from 40.8 to 7.9 ps at worst
    port registers: 3 clock gates moved
    port registers: 3 of 735 beyond 30 ps of the mean at SS or FF
    port registers: 2 moved, 1 on leaves of their own

After the stage, on placement estimates (the probe, one corner a session):
worst port register offset +27.2 / +23.8 / +23.4 ps at SS / TT / FF, none
over 44.4; worst register clock-pin slew 52.9 ps at SS. The flow's own
report after the stage reads setup +4.2 ps and hold +5.5 ps (SS and FF
loaded), against +4.6 and +8.3 ps for clean-3's top at the same stage.
