Partition clock tree, routing and first sign-off
=================================================

The partition went from its placed database through the clock tree, global
and detailed routing, fill, extraction and GDS (``make final gds
DESIGN=piu_part NUM_THREADS=8``), and the sign-off command judged it in full
(``signoff run signoff/piu_part.toml``). Two layouts were built. The first
one (route-1) showed two faults of the flow, which the second one (route-2)
fixes.

Route-1
-------

The SRAM clock pins leave the clock net before the tree is built and join a
leaf afterwards. The walk that finds the leaves went down through the clock
gates, so every SRAM joined a gated branch::

   clock of row_buffer\[0\].u_meta_ram.u_sram joined to leaf clkbuf_3_2__f_u_correct.u_w2.clk_2, 10.1 um away
   clock of row_buffer\[1\].u_row_ram.u_sram joined to leaf clkbuf_leaf_19_u_dot.product_clk, 12.4 um away

An SRAM then sees no edge while that gate is closed. The sign-off command
found it three ways: ``equiv`` (the four SRAM clock inputs differ from the
synthesized netlist), ``gatesim`` on the final netlist (``MISMATCH ... sample 0
word 4``, every start) and ``rtl``. The walk now stops at the clock gates and
takes only buffers that drive flops, and ``equiv`` passes on route-2.

The same run failed ``parasitics``: the scan port buffers and their nets are
named after a port bit (``scan_in[2].scan``), which the parasitics readers
take for a bus. The final stage now renames them before anything is written.
It also failed ``clocks``: 29 of 382 port registers lay more than 44 ps (5% of
the period) from their mean at SS, and three spare flops had 85 ps of clock
slew at TT.

Route-2
-------

After the tree, port registers on the ungated tree that lie more than 25 ps
from the mean are moved to the nearby leaf whose arrival is nearest the mean
(34 moved, 368 found), and the clock nets are repaired again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Note
   * - clock tree and repair, placement parasitics
     - +7.3
     - +8.3
     - 
     - 6,951 hold buffers, most of them on scan links
   * - global route and repair
     - -8.8
     - -10.7
     - 
     - 544 more hold buffers; overflow 0 on M2 to M6
   * - detailed route
     - 
     - 
     - 
     - 0 markers after 27 minutes on 10 threads
   * - final, extracted, SS/TT/FF
     - +26.0
     - -0.03
     - 57,108 (7,225.5 um2)
     - utilization 52.4%, SLVT 21.3%

The flow's own grid analysis (typical corner, an input toggle rate of 0.1,
the SRAMs at the specification's 3.0 and 0.5 mW) gives 130.9 mW and a worst
drop of 23.0 mV on VDD and 22.9 mV on VSS, 3.65% of the supply, against the
partition's share of 1%. The mean clock arrival at the flops is 373.0 ps at
SS on the extracted layout, which is what the top balances against.

The picture ``piu_part_final.png`` was then route-2's final database drawn
by OpenROAD's ``save_image`` at 700 px with nets and fill hidden, reduced
to 480 px and 16 colours; the file now holds a later clean run's partition
(the README names which).

Sign-off of route-2
-------------------

.. code-block:: text

   PASS  placement, size, structure, grid, crossings, design, equiv,
         parasitics, electrical, corners, macros, coverage, bench, lvs,
         constrained, exceptions, sdc
   FAIL  slack    hold/func/FF and hold/shift/FF: -0.026 ps, one SRAM write
                  data input (row_buffer[0].u_meta_ram.u_sram/wd_in[45])
   FAIL  clocks   port_skew/func/SS 85.5 ps (at most 44.4), 25 of 382 port
                  registers over; TT 67.0 ps, 19 over; FF 55.6 ps, 12 over;
                  slew/TT 96.9 ps (at most 60), 25 of 5,349 clock pins over

The rest of that run is in the table of runs and in ``runs/signoff.csv``.

What is open
------------

- Port register skew. Moving registers after the tree reduced the count
  over the bar only a little, because the registers behind clock gates stay
  where the gate puts them and the later repairs move the arrivals again.
  The moved registers also overload some leaves, which is where the clock
  slew misses at TT come from.
- Hold at one SRAM input by 0.026 ps at FF. This wants a scripted ECO on the
  routed database, which the flow does not have yet.
- IR drop, 3.65% of the supply against 1%, from the flow's own analysis.
  The grid has M5 and M6 straps at a 5.4 um pitch, and M5 and M6 carry
  little signal routing (2.5% and 9.3% of their tracks at global route), so
  a denser grid there costs little.
- The ``rtl`` check reports that 16 lane-product registers differ from the
  RTL. They do not: all 16 lanes of the synthesized and final netlists equal
  ``signed(a) * signed(b)`` for every one of the 65,536 operand pairs,
  checked exhaustively. Yosys merges the write ports of the ``product`` and
  ``group_sum`` arrays and widens their words, so the flip-flops holding lane
  1 are named ``product[0][16..31]`` and the check pairs them with the RTL's
  lane 8. Mapping the arrays word by word right after the front end keeps
  the RTL names (``memory_collect; memory_map`` ahead of ``synth``); it has
  been tried on the partition's synthesis only (47,544 cells, SLVT 34.1% at
  synthesis) and is not in the flow yet. A second run of the check on
  route-2 (after the assertion change below) also left 589 registers of the
  correction and fused multiply-add pipelines unmatched (``product_2``,
  ``sum_2``, ``sum_rows`` and others), where the first run had left 44
  unmatched and 341 undecided. Those are not explained yet; the check's
  random runs settle the undecided ones, so the split moves between runs.

The second sign-off run of route-2, after the partition's assertions were
made to wait for the first reset, gives the same failures, all on the
pending list, so its verdict is SIGNOFF OPEN.
