Release 1.1 power by group
==========================

Run: causes-2, counts on the partition of trial t2 (a worktree of commit
44a70b4, the release 1.1 RTL and flow), read from its own files: the
routed partition (``6_final.odb``), the flat synthesized netlist
(``1_synth.v``) and the partition's sign-off of t2 (``power/instances.tsv``,
``power/clocks.log``, ``report.json``, activity at ``test=workload_int8``,
func, TT). Nothing of t2 was written. The partition's RTL of t2 was
synthesized once more with every module kept, in a scratch folder. The
groups and scripts are those of "Release 1.0 by cause", and its 1.0
figures are clean-6's. Every 1.1 figure below is trial t2's.

Power by group
--------------

Sign-off's instance table for t2 (100% of 130,204 pins annotated) sums to
18.02 mW. Sign-off adds the specification's 7.00 mW for the four SRAMs and
reports 25.02 mW, which the script checks. The SRAM group (9.89 mW) and the
clock tree (3.37 mW, 1,311 cells) give sign-off's own macro and clock power
figures, and the clock tree holds exactly the cells of sign-off's clock
list (compared once for t2 and for clean-6, not kept in the script).

=======================  ========  ========  ========  ========  ========
Group                    1.0       1.0       1.1 (t2)  1.1 (t2)  Change
                         cells     mW        cells     mW        mW
=======================  ========  ========  ========  ========  ========
Macros (4 SRAMs)         4         19.83     4         9.89      -9.95
Correction               26,226    2.29      12,136    2.85      +0.57
Lanes                    10,348    5.67      11,033    5.92      +0.25
FMA and requantization   7,009     1.30      7,041     1.33      +0.02
Sequencer and anchor     3,919     1.39      4,236     1.05      -0.35
Port registers           808       0.51      805       0.51      0.00
Clock tree               1,590     3.91      1,311     3.37      -0.54
Hold cells               6,222     0.26      2,073     0.07      -0.19
Everything else          99,598    0.03      66,197    0.02      -0.01
Total                    155,724   35.21     104,836   25.02     -10.19
=======================  ========  ========  ========  ========  ========

The script's lines for t2:

.. code-block:: text

   total                     104836                                 25.018 (reported 25.018)
   macros: 2.889 mW from the views (internal 2.321, switching 0.053, leakage 0.516) and 7.000 mW added by sign-off
   clock tree by the instance of the gate above: ungated 1.520, u_dot 0.998, u_correct 0.505, u_fma 0.232, u_pair_seq 0.094, u_requant 0.007, row_buffer[0].u_row_ram 0.007, row_buffer[1].u_row_ram 0.005, row_buffer[0].u_meta_ram 0.004, row_buffer[1].u_meta_ram 0.003
   SRAM clock gates: 4, with the tree below them 4 clock tree cells and 0.0176 mW

- Macros. The saving is the SRAM clock gates' work. Each view charges
  1.345 pJ on every clock edge at its ``clk`` pin. With the gates, t2's
  activity passes the SRAMs' clocks on 30.4% and 20.3% of the edges for the
  row SRAMs of buffers 0 and 1, and 15.2% and 10.1% for their metadata
  SRAMs. That gives 2.30 mW at the four clock pins against 12.12 mW in
  clean-6, so the gates account for about 9.82 mW of the group's 9.95 mW
  saving. The other 0.13 mW is switching on the nets that the SRAMs drive
  (0.18 to 0.05 mW). Leakage (0.52 mW) and the 7.00 mW addition are as in
  1.0. Both the saving and its split rest on a typical-only view, so they
  are estimates. The clocked shares of the two buffers stand 3 to 2 for
  both SRAM kinds, and we did not trace what in the workload sets that.
- The SRAM clock gates (four SLVT ICGx4, 0.018 mW with the gated clock
  nets) are counted in the clock tree. They pass the clock on, as the
  module gates of release 1.0 do, sign-off lists them among its clock
  cells, and the tree group then stays equal to sign-off's clock figure.
  They cost about 0.2% of what they save, so the choice moves no figure
  that the table shows.
- The gates' enable logic is the sequencer's, as is the logic that drives
  the SRAMs' enable pins. A new rule says so. It moves no cell of t2,
  because that logic drives the SRAM's ``ce_in`` too and already went to
  the sequencer on the tie, but it no longer rests on the order of names
  in a tie.
- Sequencer and anchor now includes 163 of the sequencer's output
  registers, which synthesis names after the partition nets ``anchor_*``,
  ``pair_*`` and ``buffer_scale`` that they drive, with 159 logic cells
  traced to them and three ``scan_en`` buffers that went from the
  correction on a tie among their loads. Without these new aliases the
  registers counted as port registers (1,127 cells, 0.56 mW).
- The correction halved in cells, but its own power rose from 2.29 to
  2.85 mW (switching 0.68 to 1.23 mW, leakage 0.08 to 0.04 mW). Its clock
  branches fell from 0.94 to 0.51 mW, so with them the correction went
  from 3.22 to 3.36 mW. We did not trace the rise. The two shared
  multipliers and the adder take new operands through the whole pair
  interval and are the first place to look.
- The clock tree lost 279 cells and 0.54 mW, mostly the correction's
  branches (-0.43 mW) and the ungated tree (1.63 to 1.52 mW), which now
  clocks four gates in place of the four SRAM clock pins.

Cells by module after synthesis
-------------------------------

``scripts/synth_hierarchy.tcl`` on t2's checkout wrote a netlist of 51,075
cells and 4,271 flops, against 34,810 cells and 4,267 flops in t2's flat
netlist. The flat columns give the flat netlist's cells by the rule of
"Release 1.0 by cause", with the new aliases.

====================  ===================  ==============  ===================  ==============
Instance              Cells, hierarchical  Flops, hier.    Cells, flat          Flops, flat
====================  ===================  ==============  ===================  ==============
u_correct             19,015               1,343           12,317               1,343
u_dot                 13,845               1,355           12,892               1,352
u_fma                 13,501               703             6,760                705
u_pair_seq            2,034                491             2,128                488
u_requant             279                  11              303                  11
SRAM wrappers (4)     4                    0               4                    0
partition's own       2,397                368             406                  368
Total                 51,075               4,271           34,810               4,267
====================  ===================  ==============  ===================  ==============

The SRAM wrappers hold one clock gate each. The hierarchical total is
46.7% over the flat one (52.7% in clean-6), with 2,229 buffers and tie
cells against 1,120. The correction is 53% to 54% smaller than clean-6's
in both netlists (41,498 to 19,015 hierarchical, 26,417 to 12,317 flat),
and the other modules are within 6% of their 1.0 counts, save the
sequencer (1,703 to 2,034 hierarchical).

Inside ``u_correct`` (hierarchical): the shared full multiplier ``u_y``
8,952 cells, the narrower multiplier ``u_x`` (14 bits of its second
significand) 4,625, the adder ``u_add`` 2,138, the row-sum converter
``u_x_integer_b`` (``piu_fp_int``) 279, the four FP16 converters 684, 22
clock gates and its own 2,315. In the fused multiply-add, ``u_booth``
(6,758) and ``u_merge`` (1,959) are as in clean-6.

Hold cells by class
-------------------

The structural classes of "Release 1.0 by cause" on t2's routed partition
(the ``hold`` command on its connectivity alone, so a cell that serves a
scan link and a data pin keeps its structural class):

===================  ======================  ===========
Class                1.1, clock stage        t2 routed
===================  ======================  ===========
Input port           1,403                   1,328
Macro input          3                       17
Scan link            381                     374
Scan link and data   30                      43
Internal             344                     311
Total                2,161                   2,073
===================  ======================  ===========

The first column is the count after the clock stage's hold repair in
"Release 1.1 trials". Of t2's 1,328 input port cells, 1,305 hold
registers on the port leaves, and each of the 17 macro input cells joins
a gated and an ungated clock leaf.

Hierarchical synthesis on t2
----------------------------

The first try of the hierarchical synthesis on t2 ended at the netlist:

.. code-block:: text

   62. Executing Verilog backend.
   ERROR: Can't open output file `.../1_synth.v' for writing: Is a directory

The fault was the command line of "Release 1.0 by cause", not the 1.1
RTL. It set ``OUT=$OUT/1_synth.v REPORT=$OUT/synth_cells.rpt``, and the
shell expands the second assignment with the new ``OUT``. The report path
became ``1_synth.v/synth_cells.rpt``, the flow's synthesis made its folder,
and ``write_verilog`` then found a folder at the netlist's path. The same
line with the old script reproduced it in a scratch folder. The script now
takes the folder alone (``CAUSES_OUT``, as the OpenROAD session does) and
sets the flow's ``OUT`` and ``REPORT`` itself (commit 16ec6da). Its netlist
and report for t2 are byte for byte those of a run with the two paths set
apart by hand.

Release 1.0 again and failing inputs
------------------------------------

With the new rules, the power and module commands on clean-6's checkout,
build and sign-off files give the 1.0 tables above and in
"Release 1.0 by cause" to the last digit printed. The hierarchical
synthesis of clean-6 with the new script gives 73,044 cells and 5,561
flops again. The new rules change nothing there, because release 1.0 has
no SRAM clock gate and no flop named after the new nets. The clock tree
figure is 3.915 mW, which the table of "Release 1.0 by cause" rounds to
3.92 mW and the trial record to 3.91 mW.

These inputs were each seen to stop with an error and status 1:

.. code-block:: text

   release_causes: [Errno 2] No such file or directory: '.../missing.tsv'
   release_causes: 1000 cells of the database have no power, first ['FILLER_449_1091', ...]
   release_causes: .../twice.tsv:104838: _32206_ twice
   release_causes: .../unparsed.tsv:104838: unparsed line 'garbage line'
   release_causes: .../instances.tsv:2: _32203_ (INVx2_ASAP7_75t_SL) is not in the database
   release_causes: .../instances.tsv:30508: row_buffer[0].u_meta_ram.u_clock_gate.u_icg (ICGx4_ASAP7_75t_SL) is not in the database
   ERROR: TCL interpreter returned an error: synth_hierarchy: CAUSES_OUT is not set
   ERROR: TCL interpreter returned an error: synth_hierarchy: .../1_synth.v is a folder
   ERROR: TCL interpreter returned an error: couldn't read file "flow/synth.tcl": no such file or directory

In order: no instance table, one with 1,000 rows cut off, one with a row
twice, one with an unparsed line, t2's table against clean-6's
connectivity, t2's table against a connectivity without the SRAM clock
gates, and the synthesis with no folder, with a folder at the netlist's
path and outside a checkout.

Commands
--------

As in "Release 1.0 by cause", with ``FLOW_HOME`` and ``NUM_THREADS=4``
set. The Tcl scripts ran in t2's worktree, ``$SCRIPTS`` is this
repository's ``scripts`` folder, ``$OUT`` the scratch folder, ``<build>``
t2's build folder and ``<sign-off>`` t2's sign-off folder:

.. code-block:: text

   DESIGN=piu_part CAUSES_OUT=$OUT yosys -c $SCRIPTS/synth_hierarchy.tcl
   DESIGN=piu_part BUILD_DIR=$OUT/session CAUSES_SOURCE=<build>/piu_part CAUSES_OUT=$OUT \
     openroad -exit -threads 4 $SCRIPTS/release_causes.tcl
   DESIGN=piu_part BUILD_DIR=$OUT/session CAUSES_OUT=$OUT CAUSES_NETLIST=<build>/piu_part/1_synth.v \
     openroad -exit -threads 4 $SCRIPTS/release_causes.tcl
   $SCRIPTS/release_causes.py power --connectivity $OUT/connectivity.tsv --hierarchy $OUT/1_synth.v \
     --instances <sign-off>/power/instances.tsv --report <sign-off>/report.json \
     --limits signoff/piu_part.limits.toml
   $SCRIPTS/release_causes.py modules --hierarchy $OUT/1_synth.v --report $OUT/synth_cells.rpt \
     --flat $OUT/connectivity_synth.tsv [--expand u_correct u_fma]

The same commands ran on clean-6's checkout, build and sign-off folder,
with its own limits file. The clocked shares of the SRAMs were read by
hand from sign-off's activity annotation (the ``clk`` pin of each
``u_sram``) and multiplied by the view's 1.345 pJ. The script does not
compute them.

Not measured
------------

- The hold paths of t2. Their timing session was not run, so the cells
  that serve a scan link and a data pin were not given to the endpoint of
  least slack as in release 1.0.
- The causes of the correction's rise, of the lanes' 0.25 mW and of the
  sequencer's 0.35 mW drop, and of the lower switching on the SRAM output
  nets.
- The SRAM figures with a view other than the typical one, which the
  platform does not have.
- The top's power on t2, since the top of that trial has no sign-off yet.
- Glitch power (sign-off's activity comes from a run without cell delays).
