Top clock tree, routing and first sign-off
===========================================

The top was built on the route-2 partition's abstract (LEF, and Liberty for
SS, TT and FF from sessions of their own, from the final database) with
``make final gds DESIGN=piu NUM_THREADS=10`` (top-route-1).

Clock tree
----------

The first trials of the top's tree (on the placed top, before routing)
showed three problems, each fixed in ``flow/piu/clock.tcl`` before the run:

- The SRAM clock pins joined the nearest ungated leaf, which lay about
  130 ps after the packer's write-data flops (behind clock gates), and hold
  at the SRAM inputs missed by 160 ps. Each SRAM now joins the ungated leaf
  within 80 um whose arrival is nearest the mean arrival of the flops that
  drive its inputs (421 flops, within 5.2 and 0.9 ps).
- The tree builder could not build the partition branch (CTS-0065 on a net
  of four macro pins 760 um across). The branch is now an H-tree drawn by
  the script, a trunk from the port and two mirrored arms, which delivers
  the edge to the four pins within 2.8 ps of each other.
- With the partitions as obstructions, the tree's arrivals at the top's
  flops spread from 754 to 1,045 ps at SS, and hold repair stopped at its
  buffer limit (RSZ-0060) after 15,376 buffers. We compared the builder's
  options on the placed top, each from the same database:

  .. list-table::
     :header-rows: 1

     * - Options
       - Flop arrival at SS, min / median / max (ps)
       - Hold WNS / TNS before repair (ps)
     * - sink clustering (the first run)
       - 754 / 886 / 1,045
       - -191 / -118,025
     * - no sink clustering
       - 626 / 799 / 1,043
       - -401 / -127,269
     * - sink clustering, no insertion delay
       - 503 / 712 / 1,114
       - -474 / -229,046
     * - sink clustering, no obstruction awareness
       - 646 / 717 / 881
       - -149 / -65,282
     * - sink clustering, 40 um clusters of 16
       - 746 / 883 / 1,117
       - -349 / -125,528

  The run uses sink clustering without obstruction awareness.

The partition latency from the route-2 final database is 373.0 ps. The
branch reached the pins at 462 ps, later than the 383 ps wanted, so three
delay buffers went ahead of the top's tree root, and the pins then lay at
460.4 to 463.2 ps against a target of 451.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - clock tree and repair, placement parasitics
     - -142.7
     - +6.1
     - 13,952 hold buffers in func, 52 in shift
   * - global route and repair
     - -192.6
     - -62.2
     - 1,189 more hold buffers; overflow 0 after 17 rounds, M7 used by 288
   * - detailed route
     - 
     - 
     - 0 markers after 25 minutes on 10 threads
   * - final, extracted, SS/TT/FF
     - -122.0
     - -88.9
     - 37,415 own cells (4,666.7 um2), utilization 76.6% with the partitions

The top's flops see the clock at a mean of 696.4 ps at SS. The setup misses
are the enables of the ingress's head and skid clock gates: the gates take
the clock early, from the tree builder's macro tree, while their enables
come from the handshake logic behind flops that see it late. The hold
misses are the input ports (``in_data`` into the skid registers) and the
partitions' result outputs into the result bands, where the clock gates'
branches put the port registers up to 190 ps from their mean. The
global-route overflow of the placed top (224 on one net) did not come back:
with 30 rounds the router left none.

The first final netlist named three clock-branch nets like their buffers,
which Verilog readers refuse, so most sign-off checks could not read it. The
final stage now gives such a net a suffix, and the final stage was run
again on the same routed database.

Sign-off
--------

``signoff run signoff/piu.toml`` on top-route-1:

.. code-block:: text

   PASS  lock, size, placement, structure, crossings, equiv, grid, design,
         parasitics, corners, macros, bench, coverage, exceptions, power,
         sdc, rtl, routing, mutants, lvs, drc (on 247 of the die's 1,232
         windows, which the deck draws), goals
   FAIL  slack       setup/func/SS -116.2 ps at the head gate's enable (2
                     endpoints); output_setup -0.7 ps at in_ready; hold
                     -80.7 ps at FF (839 endpoints), -53.9 ps at TT, -8.6 ps
                     at SS, in_data into the skid registers
   FAIL  electrical  slew at SS 454 ps (bar 320) on 53 pins, long nets in
                     the bands
   FAIL  clocks      port skew 185.7 ps at SS (bar 44.4), 250 of 735 port
                     registers over; clock slew 84.5 ps at TT on 20 pins
   FAIL  ir          VDD 24.96% at a clock delay buffer in the row just
                     above part1 (239.1, 136.1 um), VSS 6.73% (bar 2%)
   FAIL  gatesim     every run stopped at time 0 on an assertion of the
                     partition's RTL, judged before the reset had acted
   FAIL  levels      the partition's own run fails

The IR figure comes from one row. The rows of the north band that touch a
partition's edge get their rails fed only from the band's far straps, and
the flow's own analysis finds the same spot (195 mV). The partition's RTL
assertions now wait for the first reset, as the ingress's and packer's do,
and ``signoff run signoff/piu.toml --only gatesim`` then passes 22 of 22
runs on the same layout.

Flat timing
-----------

``make flat-timing`` on both final netlists and their extracted SPEF (each
partition copy with its own), one session for each mode and corner:

.. code-block:: text

   mode   corner  setup WNS   hold WNS      setup TNS       hold TNS setup ends  hold ends  result
   func   ss        -109.89     -30.59        -215.97         -82.19          3         14  fail
   func   tt          90.49     -79.72           0.00       -4276.63          0        237  fail
   func   ff         150.72    -103.57           0.00      -23078.94          0        964  fail
   shift  ss        5041.44       9.15           0.00           0.00          0          0  pass
   shift  tt        5303.99       2.08           0.00           0.00          0          0  pass
   shift  ff        5450.29     -24.79           0.00         -60.55          0         11  fail

Own checks
----------

On the final netlists of route-2 and top-route-1: scan shift through every
chain passes at both levels (8 of 8 and 36 of 36, ``make check-scan-piu_part
check-scan-piu``), the four-state reset check of the top passes (8 of 8,
``make check-xprop``), the SLVT share is 21.3% and 5.7% (``make
check-slvt-piu_part check-slvt-piu``), and the floorplan check passes at
both levels on the final databases (utilization 52.4% of the partition's
core, strip 5.001:1, channels 8.208 um).

What is open
------------

- The top's tree: port register skew and the clock gates' early branches,
  which set both the setup misses at the gate enables and the hold misses
  at the ports. A tree that gives the gates' branches the same latency as
  the free ones, or the ingress's registers without clock gates, is the
  next step.
- The rows at the partitions' edges need straps of their own.
- Slew on long band nets at SS.
