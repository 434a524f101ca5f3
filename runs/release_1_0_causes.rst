Release 1.0 by cause
====================

Run: causes-1, counts on the release run clean-6 (commit 405353e, the RTL
and flow of release 1.0), read from its own files: the routed partition
(``6_final.odb`` and ``6_final_ff.spef``), the flat synthesized netlist
(``1_synth.v``), and the partition's sign-off power files
(``power/instances.tsv``, ``power/power.tcl``, ``power/power.log``,
``report.json``). Nothing of clean-6 was written. The partition's RTL was
synthesized once more with every module kept, in a scratch folder. The
scripts are ``scripts/release_causes.tcl`` (an OpenROAD session, 4
threads, that writes the database's connectivity and times the hold
paths), ``scripts/release_causes.py`` (the counts) and
``scripts/synth_hierarchy.tcl`` (the flow's synthesis with its flatten
step left out).

Each logic cell of a flat netlist is given to the module of the registers
that its output reaches first, through logic and hold cells, so that a
cone of logic goes with the pipeline stage that captures it. Flops go by
their names, and the few that synthesis named after a partition net (for
example ``correct_p`` for the correction's output) by the module that
drives that net. Logic that drives an SRAM pin counts as the sequencer's.
On the flat synthesized netlist, 2,557 of the 2,579 logic cells whose
output net still carries a module name were given to that module (99.1%,
a check run once and not kept in the script). Every cell reached a
register, so no cell was left unassigned.

Power by group
--------------

Sign-off's instance table at the workload (``test=workload_int8``, func,
TT, 100% of 182,656 pins annotated) sums to 28.21 mW. Sign-off then adds
the specification's 3.0 mW for each 64x256 and 0.5 mW for each 32x46 SRAM
(``[power] macro_mw`` of the partition's limits), 7.00 mW that stands in
no row of the table, and reports 35.21 mW. The script checks that the two
parts make the reported total.

=======================  =======  ==========  ======
Group                    Cells    Power (mW)  Share
=======================  =======  ==========  ======
Macros (4 SRAMs)         4        19.83       56.3%
Correction               26,226   2.29        6.5%
Lanes                    10,348   5.67        16.1%
FMA and requantization   7,009    1.30        3.7%
Sequencer and anchor     3,919    1.39        4.0%
Port registers           808      0.51        1.5%
Clock tree               1,590    3.92        11.1%
Hold cells               6,222    0.26        0.7%
Everything else          99,598   0.03        0.1%
Total                    155,724  35.21       100%
=======================  =======  ==========  ======

- Macros. The views give 12.83 mW: 12.14 mW internal, nearly all of it
  the clock pin's 1.345 pJ on each edge (3.03 mW an SRAM at the workload's
  0.888 ns, with or without an access), 0.52 mW leakage and 0.18 mW on
  the nets that the SRAMs drive. The other 7.00 mW is the addition above.
  Both parts rest on a typical-only view, so they are estimates.
- Lanes holds ``piu_dot`` without its anchor and word registers (the
  products, operand registers, group sums and the lane sum ``d``). The
  anchor and word registers, the row word capture and ``piu_pair_seq``
  make up the sequencer and anchor group.
- The clock tree is every buffer, inverter and clock gate from ``clk`` to
  the registers, with the tree's dummy loads: 1,590 cells and 3.92 mW,
  the same as sign-off's own list of clock cells and its clock power
  figure. By the clock gate above them: ungated 1.63 mW, ``u_dot`` 1.01,
  ``u_correct`` 0.94, ``u_fma`` 0.23, ``u_pair_seq`` 0.10.
- Hold cells are the 6,221 that hold repair added (``hold*``) and one from
  the route-eco stage (``eco_hold_09503``), all BUFx2.
- Everything else is fill, decap, taps and the spare cells.

The correction pipeline draws 2.29 mW, and its clock branches another
0.94 mW.

Hold cells by class
-------------------

For each hold cell we followed its output through hold cells, buffers and
inverters to the pins that it delays (and on through logic where it feeds
a gate, 289 cells), and its input back to the start of its path. The
structure puts a cell in the first class that fits:

- input port: the path starts at an input port, or at a gate fed only from
  ports (the write strobes cleared by ``rst_n``);
- macro input: it delays an SRAM pin;
- scan link: it starts at a flop and delays SI pins only;
- scan link and data: it starts at a flop and delays the next flop's SI
  and a D pin straight, as in the delay lines;
- internal: everything else.

A cell of the last two classes serves a scan link and a data path at
once. It goes to the one whose endpoint has the least hold slack, since
hold repair stops adding cells when that endpoint meets its margin. That
gives the four classes:

===========  =====  ======  ==================================================
Class        Cells  Share   Clocks of the two ends (cells)
===========  =====  ======  ==================================================
Input port   2,201  35.4%   register on a port leaf 2,168, on a gated leaf 33
Macro input  759    12.2%   register and SRAM on two ungated leaves 745, other 14
Scan link    2,408  38.7%   two gates 2,033, gated and ungated 318, one gate 46, two ungated leaves 11
Internal     854    13.7%   two gates 729, gated and ungated 37, from logic 42, two ungated leaves 1, output ports 45
Total        6,222
===========  =====  ======  ==================================================

The scan links take 1,877 cells that delay SI pins alone, 427 of the 518
shared with a delay line's D pin and 104 of the internal ones.

The timing comes from a session at FF with clean-6's SPEF, the
partition's SDC in func, 5% derates and propagated clocks. "Capture
later" is the late clock arrival at the capturing pin less the early
arrival at the launching flop's clock pin (for an input port, less the
port's earliest change), by the structural class of the endpoint:

====================  =========  ======================  =================
Endpoints of          Endpoints  Capture later (ps),     Hold cells on the
                                 median (10th to 90th    path, median (ps)
                                 percentile)
====================  =========  ======================  =================
Input port            364        58.5 (53.8 to 62.8)     81.9
Macro input           617        31.3 (27.7 to 40.7)     27.5
Scan link             1,339      27.7 (23.2 to 41.6)     15.2
Scan link and data    459        39.5 (27.0 to 51.2)     25.6
Internal              606        32.6 (25.0 to 52.9)     15.0
====================  =========  ======================  =================

Every endpoint was timed in func, and the three paths of each class that
would be worst without their hold cells were read in full. The lines
below are from those reports.

Input port. The ports are registered on the port leaves of the ungated
register tree, which leaves ``clk`` through four delay buffers of its own,
while the input delays count from the register nearest the mean, on a
gated branch of the main tree. Nothing of the two clock paths is common,
so both 5% derates count in full. The -12 ps minimum input delay puts
the port's earliest change 12 ps ahead of the reference register's early
edge, so the port register's late edge comes 46.5 ps (median) after the
reference's, 41.8 ps at the 10th percentile and 53.5 ps at most. With
8 ps of uncertainty and a 5.5 ps hold time, each input takes about six
cells (median 81.9 ps). The path below has eight (93.2 ps):

.. code-block:: text

                 9.8    0.9  169.5 ^ u_correct.u_v.result[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
                      -12.0  157.5 v input external delay
                13.8    1.6  222.8 ^ row_buffer[0].u_meta_ram.write_data[32]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  230.8   clock reconvergence pessimism
                        5.5  236.4   library hold time
                              26.3   slack (MET)

Macro input. The SRAM views ask for 50 ps of hold at every data, address
and enable pin, and each SRAM's clock (a leaf of its own beside the pin)
arrives 31.3 ps (median, 42.6 ps at most) after the write data registers
that drive both row SRAMs, so every SRAM input takes one or two cells:

.. code-block:: text

                10.8    0.4  185.8 ^ row_buffer[0].u_row_ram.write_data[211]_reg/CLK (SDFHx1_ASAP7_75t_L)
                16.4    2.3  217.0 ^ row_buffer[1].u_row_ram.u_sram/clk (fakeram7_64x256)
                      -14.5  210.5   clock reconvergence pessimism
                       50.0  260.5   library hold time

Scan links. The chains are stitched by placement (strips by x in
serpentine bands, after global placement, before the clock tree exists),
so 2,033 of the 2,408 scan-link cells sit on links between flops under two
different clock gates and 318 between a gated and an ungated flop. Only
57 join flops under one gate or on the ungated tree, and none joins two
flops on one leaf. At FF the capturing flop sees the edge 23 to 42 ps
after the launching one (10th to 90th percentile), against a QN-to-SI
path of 25 to 30 ps with no logic. Two of the three worst links end at
clock gates' enable registers, which sit on the ungated register tree
behind its delay buffers. The path below has seven cells (83.1 ps):

.. code-block:: text

                 9.9    0.4  155.0 ^ u_fma.tag_1_reg/CLK (SDFHx1_ASAP7_75t_L)
                 9.5    0.1  232.2 ^ u_fma.u_gate_3.enable_reg/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  240.2   clock reconvergence pessimism
                        4.8  245.0   library hold time
                              19.3   slack (MET)

Internal. Mostly register-to-register D paths between pipeline stages
under two different clock gates (729 of 854), with no logic between them
in most. An example is the correction's special bit into its side delay
bank, whose gate hangs behind three delay buffers that the tree builder
added to balance the branches: the bank's clock comes 61.5 ps after the
stage before it (155.4 and 216.9 ps), and the D path carries 68.7 ps of
hold cells. Another 45 cells hold the result outputs against their -47 ps
minimum output delay.

Across the hold-repaired endpoints (func, late, FF), the 1,849 registers
on gated leaves see the edge at 175.6 to 225.6 ps (median 196.2 ps), the
365 on port leaves (port registers and SRAMs) at 192.0 to 226.8 ps and
the 78 on the other ungated leaves at 208.6 to 232.3 ps.

Cells by module after synthesis
-------------------------------

``scripts/synth_hierarchy.tcl`` runs ``flow/synth.tcl`` of clean-6's
checkout with its one ``flatten`` step left out (and the SRAM views added
to the report's statistics, since a wrapper that holds only an SRAM has
no area without them). Its netlist has 73,044 cells and 5,561 flops,
against 47,849 cells and 5,557 flops in the flat netlist. The flat
columns give the flat netlist's cells by the rule above.

====================  ===================  ==============  ===================  ==============
Instance              Cells, hierarchical  Flops, hier.    Cells, flat          Flops, flat
====================  ===================  ==============  ===================  ==============
u_correct             41,498               2,672           26,417               2,674
u_dot                 13,668               1,355           12,202               1,352
u_fma                 13,499               703             6,728                705
u_pair_seq            1,703                452             1,793                447
u_requant             279                  11              303                  11
partition's own       2,397                368             406                  368
Total                 73,044               5,561           47,849               5,557
====================  ===================  ==============  ===================  ==============

The partition's own cells are the port registers and, in the
hierarchical netlist, the row word capture, whose cells the flat rule
gives to ``u_dot`` (they feed its word registers). The hierarchical total
is 52.7% over the flat one. Each kept module is optimized and mapped
alone, so constants and unread bits at its ports are not carried into its
multiplier trees, and buffers go in wherever a module output comes
straight from an input or another output (3,369 buffers and tie cells
against 1,479).
The fused multiply-add doubles (``u_booth`` 6,758 and ``u_merge`` 1,959
cells on their own), and the correction grows by 57%.

Inside ``u_correct`` (hierarchical): the two full multipliers ``u_la`` and
``u_w2`` 8,822 cells each, the four 11-bit multipliers ``u_ka``, ``u_ma``,
``u_p`` and ``u_w1`` 3,142 each, the integer multipliers ``u_t`` and
``u_v`` 2,097 each, the adders ``u_c`` and ``u_u`` 2,009 each, the eight
delay lines 1,878, the four FP16 converters 684 and its own 512. The flat
netlist cannot be split this far, because the flops at a unit's outputs
take the names of the correction's nets.

The top
-------

Sign-off's 162.70 mW for ``piu`` at the workload is the four partitions'
140.83 mW (4 x 35.21), the top's own instance table 13.86 mW (of which the
two output SRAMs' views 6.33 mW, and 2,259 hold cells 0.04 mW) and 8.00 mW
added for the two 256x128 SRAMs. These were summed from the top's
sign-off table by cell name, without the script, and the top was not
split further.

Not measured
------------

- Shift-mode hold of the flops behind a clock gate. In our shift session
  on the platform's views no clock reaches those flops (their clock pins
  have no arrival), so only 11 of the 1,339 scan-link endpoints and none
  of the 459 shared ones were timed in shift. The same views time the SI
  hold check in func too, so every scan link was timed there, at the same
  clock arrivals. The flow's own shift-mode hold repair reads the same
  views.
- The slack of a path without its hold cells. We took the slack less the
  delay of its hold cells, which leaves out the load that the cells take
  off their driver; no database without hold cells was timed.
- Which endpoint needed a hold cell that serves several. A shared cell
  goes to the endpoint of least slack, which is a rule, not a measurement.
- The cause of the hierarchical synthesis' extra cells was not traced
  beyond the buffer count and the units named above.
- The top's power by module, and the top's hold cells by class.
- Glitch power (sign-off's activity comes from a run without cell delays).

The counting scripts were each seen to fail on a bad input: a missing
instance table, an instance table with an unparsed line, one with a
thousand rows cut off and one with a row twice; a connectivity file with
an unknown line; a hold path table with a field that is not a number, and one that lacks
an endpoint; a
synthesis report whose total differs from the netlist; a netlist with an
unparsed statement; an endpoint pin that the database lacks; an empty
endpoint list; an unset source folder; a source folder without a database; a checkout without
``flow/synth.tcl``; and one whose ``flow/synth.tcl`` has no flatten step.
Each stopped with an error and a non-zero status.

The commands, with ``FLOW_HOME`` and ``NUM_THREADS`` set as make sets
them. The two Tcl scripts run in the checkout of the run being measured
(here clean-6's), ``$SCRIPTS`` is this repository's ``scripts`` folder
and ``$OUT`` a scratch folder:

.. code-block:: text

   DESIGN=piu_part CAUSES_OUT=$OUT yosys -c $SCRIPTS/synth_hierarchy.tcl
   DESIGN=piu_part BUILD_DIR=$OUT/session CAUSES_SOURCE=<build>/piu_part CAUSES_OUT=$OUT \
     [CAUSES_NETLIST=<build>/piu_part/1_synth.v] openroad -exit -threads 4 $SCRIPTS/release_causes.tcl
   $SCRIPTS/release_causes.py hold --connectivity $OUT/connectivity.tsv --endpoints $OUT/hold_endpoints.tsv
   (release_causes.tcl again, which now times those endpoints into $OUT/hold_paths.tsv)
   $SCRIPTS/release_causes.py hold --connectivity $OUT/connectivity.tsv --paths $OUT/hold_paths.tsv
   $SCRIPTS/release_causes.py hold-paths --paths $OUT/hold_paths.tsv --connectivity $OUT/connectivity.tsv
   $SCRIPTS/release_causes.py power --connectivity $OUT/connectivity.tsv --hierarchy $OUT/1_synth.v \
     --instances <sign-off>/power/instances.tsv --report <sign-off>/report.json \
     --limits signoff/piu_part.limits.toml
   $SCRIPTS/release_causes.py modules --hierarchy $OUT/1_synth.v --report $OUT/synth_cells.rpt \
     --flat $OUT/connectivity_synth.tsv [--expand u_correct u_fma]
