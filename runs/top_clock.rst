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
