PIU integration notes
=====================

The PIU strip ``piu`` is a hard block of 762.912 x 152.550 um that is placed
16 times on the chip, each copy between the embedding gather engine to its
north and the top-MLP engine to its south. It holds four copies of the
partition ``piu_part`` (all R0) and the top's own logic and output SRAMs.
These notes give what chip integration needs to place, connect, clock,
power and test a copy.

The design is signed off as release 1.1. In clean-7 the partition passed
its sign-off (SIGNOFF PASS, 27 checks), and so did the same partition after
the requantization ECO (28 checks). The strip passed its sign-off with the
partition before the ECO (28 checks) and with the ECO partition in its four
places (29 checks). The timing figures of paths through an SRAM and the
power and IR figures remain estimates, because the three SRAM macros have a
typical view only (see Estimates).

Every figure below comes from the clean run clean-7 (commit d6b041f, run
record "Sign-off from a clean checkout", section Clean-7), from the own
checks run on its databases, or from the hand-off built from them, and each
names its source. Clean-7 is the run of release 1.1. Against release 1.0
(clean-6) the partitions are narrower and sit closer to the centre. The
strip keeps its outline, its interface budgets and every pin except the
partitions' scan pins, which moved with the partitions.
``scripts/integration_figures.py BUILD HANDOFF [HANDOFF_WORK]`` prints the
figures from a build folder and its hand-off folders, and stops on any file
or field that is missing.

Hand-off views
--------------

The views are built from the final databases, without rebuilding any
stage, by::

    make handoff

``HANDOFF_PART_DIR`` (default ``build/piu_part_eco``, the partition after
the requantization ECO), ``HANDOFF_TOP_DIR`` (default ``build/piu``) and
``HANDOFF_DIR`` (default ``build/handoff``) name the source builds and the
output folder. The ECO leaves the top's netlist unchanged, so the top's
netlist, parasitics and abstract come from the top's own build. Its GDS is
taken from where the handed partition was merged into it: from the top's
own build when the partition is the one beside it, and from the ECO's
folder otherwise. The hand-off of clean-7 took its partition from
``build/piu_part_eco`` and its top GDS from ``build/piu_part_eco/piu``.

======================================  ========================================
File                                    Content
======================================  ========================================
``piu.gds``                             the final layout, with empty SRAM cells
``piu.lef``                             the abstract with pins, supply pins and
                                        obstructions over M1 to M9
``piu_ss.lib``, ``_tt``, ``_ff``        timing view of each corner, each
                                        written in a session of its own
``piu.v``                               the final netlist, with fill and tap
                                        cells as instances without pins
``piu_ss.spef``, ``_tt``, ``_ff``       extracted parasitics of each corner
``piu_func.sdc``, ``piu_shift.sdc``     constraints of each mode, with every
                                        value resolved
``piu_pins.txt``                        pins by edge and layer, from the final
                                        database
======================================  ========================================

The folder ``piu/`` holds the strip's files and ``piu_part/`` the
partition's under the same names, and ``CONTENTS.txt`` gives the size and
sha256 of every file. The platform has one set of extraction rules, so the
three SPEF files hold the same extraction under each corner's name.

The project's SDC computes its port budgets from the mean clock arrival at
the block's registers, using a procedure of the sign-off installation. The
hand-off SDC is written by OpenSTA from the final database with the three
corners' parasitics loaded, so each budget is a plain ``set_input_delay`` or
``set_output_delay`` with the register nearest the mean as its reference pin
(``-reference_pin``). That register is chosen anew for every build and is
named in the file. In the hand-off of clean-7, ``piu_func.sdc`` counts the
``clk`` budgets from ``u_packer.region_last_q[47]_reg/CLK`` and the
``reg_clk`` budgets from ``reg_rdata[18]_reg/CLK``. Note that with
all three corners loaded the choice can differ from that of a session with
fewer corners, and sign-off extracts its own parasitics, so figures from
the hand-off SDC can differ slightly from sign-off's. In clean-7 the top's
setup at SS is +4.653 ps in the hand-off and +6.2 ps in the top's sign-off,
while the partition reads +30.855 ps in both.

The target reads each written SDC back in a plain ``sta`` session with only
the hand-off netlist, SPEF and views, and fails unless it gives the same
worst and total slack at every corner, the same count of unconstrained
endpoints, and the same worst slack at every endpoint of a port path as the
project SDC on the database. In the hand-off of clean-7 all four files
matched to 0.000 ps:

=========  ======  ======================  ===================  ==============
Level      Mode    Setup WNS, SS (ps)      Hold WNS, FF (ps)    Port endpoints
=========  ======  ======================  ===================  ==============
piu        func    +4.653                  +6.376               5,538
piu        shift   +5,072.771              +10.112              1,806
piu_part   func    +30.855                 +10.031              2,304
piu_part   shift   +5,697.541              +10.539              2,214
=========  ======  ======================  ===================  ==============

The port endpoints are counted once for each corner, check and direction.

Metal ECO of release 1.2
------------------------

Release 1.2 marks each pair without a value with the byte -128 (``8'h80``)
in place of 0, as a metal-only ECO on the partition after the requantization
ECO (plan note "Marked-byte ECO"). ``make handoff`` writes its views into
``build/handoff_metal_eco`` (work folder ``build/handoff_metal_eco_work``),
with the same files, names and read-back comparisons as above, from
``HANDOFF_METAL_PART_DIR`` (default ``build/piu_part_metal_eco``) and the
top's own build. The figures here are from trial t3 (run record "Metal ECO
for the marked byte, trial t3"). In release 1.2's clean run, clean-10, the
metal ECO hand-off differed from the requantization ECO's in the
partition's GDS, netlist, Liberty views and SPEF and in the top's GDS and
Liberty views only (run record "Hand-off", section Hand-off of clean-10).

* No cell is added, removed, moved or resized, fill and taps included. In
  each partition the spare NOR2 ``spare_4_2`` (NOR2x1) and inverter
  ``spare_4_4`` (INVx2) of one cluster beside the requantizer are rewired,
  and the D pin of ``u_requant/out_byte[7]_reg`` moves to the inverter's
  output.
* The partition's masks M1, V1, M2, V2, M3, V3 and M4 change. V4 and every
  layer above, the supply grid and clock trunks on them, and the strip's own
  layout keep their masks. The partition's outline, pins, LEF and the
  strip's netlist, placement and parasitics do not change.
* Chip integration must take again the partition's GDS and the strip's GDS
  that merges it, the partition's netlist and SPEF, and the partition's and
  strip's Liberty views and SDC as the metal hand-off writes them. The
  partition's LEF, the strip's LEF, netlist and SPEF, the pin list and every
  interface budget stay as handed off.

Outline and layers
------------------

===========================  ===========================================
Item                         Value
===========================  ===========================================
Die                          762.912 x 152.550 um, 5.00:1, origin at the
                             south-west corner
Partitions                   124.416 x 127.710 um each, R0, origins at
                             x = 64.368, 196.992, 441.504 and 574.128 um,
                             all at y = 7.290 um
Signal routing inside        M2 to M7 (M7 carries 24.2 um in all)
Supply mesh inside           M8 and M9, with the M9 straps as supply pins
Obstruction in the LEF       M1 to M9, x = 0 to 762.480 um, full height
Signal pins                  M5 on the north and south edges (0.024 um
                             wide, 0.084 um deep), M4 (0.024 um wide,
                             0.084 um deep) and M6 (0.032 um wide,
                             0.069 um deep) on the west edge
===========================  ===========================================

The die and the routing layers are from clean-7's top sign-off (figures
``die_*`` and ``wire_length_M*``), the partition origins from its final DEF,
and the obstruction and pin shapes from the hand-off's ``piu.lef``. The
partitions are 8.208 um apart in each pair, and 63.936 um of the core is
left free at each end of the strip, west of ``u_part0`` and east of
``u_part3``. The east edge carries no pin. Chip routing must not cross the
strip on any layer, because the abstract blocks all nine.

Pins
----

Positions are the pin centres along the edge, in um from the south-west
corner, from ``piu_pins.txt`` of the hand-off of clean-7. Every pin is
where release 1.0 placed it, except the partitions' scan pins.

==============  ===  =======  ======  ======  =====================
Port            Dir  Bits     Edge    Layer   Position (um)
==============  ===  =======  ======  ======  =====================
``in_valid``    in   1        north   M5      x = 367.164
``in_ready``    out  1        north   M5      x = 367.260
``in_side``     in   39:0     north   M5      x = 367.356 to 371.100
``in_data``     in   255:0    north   M5      x = 371.196 to 395.676
``clk``         in   1        north   M5      x = 395.772
``rst_n``       in   1        north   M5      x = 395.868
``out_valid``   out  1        south   M5      x = 379.932
``out_ready``   in   1        south   M5      x = 380.028
``out_last``    out  1        south   M5      x = 380.124
``out_data``    out  127:0    south   M5      x = 380.220 to 392.412
``scan_en``     in   1        south   M5      x = 392.508
``scan_mode``   in   1        south   M5      x = 392.604
``scan_in``     in   35:32    south   M5      x = 392.700 to 393.276
``scan_out``    out  35:32    south   M5      x = 392.796 to 393.372
``scan_in``     in   7:0      south   M5      x = 128.124 to 128.796
``scan_out``    out  7:0      south   M5      x = 128.892 to 129.564
``scan_in``     in   15:8     south   M5      x = 259.260 to 259.932
``scan_out``    out  15:8     south   M5      x = 260.028 to 260.700
``scan_in``     in   23:16    south   M5      x = 503.772 to 504.444
``scan_out``    out  23:16    south   M5      x = 504.540 to 505.212
``scan_in``     in   31:24    south   M5      x = 637.884 to 638.556
``scan_out``    out  31:24    south   M5      x = 638.652 to 639.324
``reg_rst_n``   in   1        west    M6      y = 0.976
``reg_req``     in   1        west    M6      y = 1.104
``reg_rdata``   out  31:0     west    M6      y = 5.200 to 2.128
``reg_addr``    in   11:0     west    M4, M6  y = 3.612 to 6.480
``reg_wdata``   in   31:0     west    M4      y = 3.708 to 6.588
``reg_clk``     in   1        west    M6      y = 5.328
``reg_we``      in   1        west    M4      y = 5.916
``reg_ack``     out  1        west    M6      y = 6.736
==============  ===  =======  ======  ======  =====================

A bus runs from its lowest to its highest bit in the direction given. The
west pins are interleaved within y = 0.98 to 6.74 um (the south band), so
``piu_pins.txt`` or the LEF gives each bit's place. The scan pins of
partition ``p`` (chains ``8p`` to ``8p+7``) lie under that partition.

Neighbours' edges
-----------------

* North, embedding gather engine: the ingress port, ``clk`` and ``rst_n``,
  all within 28.7 um of each other near the strip's centre line.
* South, top-MLP engine: the egress port at the centre. The scan pins share
  the south edge, at the centre for the top's chains and under each
  partition for its own, so the chip's test wiring reaches the south edge
  at five places.
* West: the register port and its clock and reset, in the lowest 7 um of
  the edge.
* East: no pin.

Interface budgets
-----------------

The strip's SDC gives its neighbours these budgets, in ``func`` unless
stated. Each counts from the mean clock arrival at the strip's registers
(see Clocks), with minimum delays of 0. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs load 5 fF.

====================================================  ===========  ============
Interface                                             Input delay  Output delay
====================================================  ===========  ============
Ingress (``in_*``)                                    350 ps       350 ps
Egress (``out_*``)                                    320 ps       320 ps
Register port (``reg_*``)                             4 ns         4 ns
Scan pins on ``clk`` in ``func``                      222.22 ps    222.22 ps
``scan_in[35]`` and ``scan_out[35]`` (``reg_clk``)    4 ns         4 ns
Every port in ``shift``                               4 ns         4 ns
====================================================  ===========  ============

Each reset is bounded to one period of its own clock from its pin, which
covers its synchronizer and the gated handshake outputs.

Clocks
------

===========  =========  ==========  ==========  =======================
Clock        Pin        ``func``    ``shift``   Domain
===========  =========  ==========  ==========  =======================
``clk``      north      888.88 ps   10 ns       core, partitions, SRAMs
``reg_clk``  west       10 ns       10 ns       register file
===========  =========  ==========  ==========  =======================

``reg_clk`` is asynchronous to ``clk``. Each partition builds its own tree
and the top's tree delivers the clock to the four partition pins one
partition latency ahead of its own registers. That latency, the mean
arrival at the partition's registers in the partition's own view with the
clock port undriven, was 290.1, 206.4 and 157.9 ps at SS, TT and FF for
clean-7's partition after the ECO.

The SDC sets no source latency. The strip expects its ``clk`` and
``reg_clk`` pins to be balanced as sinks whose insertion delay is the mean
arrival at the top's registers, midway between early and late, because that
point is the reference of every port budget. The table gives the mean for
each group of registers at each corner, with the SDC's driver on the clock
pins, from flat timing of clean-7 (``make flat-timing``, one session for
each corner, 5% derate, SRAM clock pins left out). The partitions in that
run are the ones before the ECO. The ECO added no flip-flop, and its
sign-off puts the partition's mean arrival within 0.01 ps of the earlier
one at every corner.

===========================  ==========  ==========  ==========
Mean insertion delay (ps)    SS          TT          FF
===========================  ==========  ==========  ==========
``clk``, top registers       609.5       458.9       378.0
``clk``, part0 registers     613.4       463.9       382.2
``clk``, part1 registers     612.6       463.4       381.9
``clk``, part2 registers     610.7       459.9       377.0
``clk``, part3 registers     613.6       460.5       376.0
``reg_clk``, registers       155.1       115.0       94.4
===========================  ==========  ==========  ==========

The top's own sign-off of clean-7 gives the same means for the top's
registers (609.5, 458.9 and 378.0 ps for ``clk``, 155.1, 115.0 and
94.4 ps for ``reg_clk``). The earliest and latest register of the strip
see ``clk`` at 529.3 and 815.1 ps at SS, 398.2 and 632.1 ps at TT and
325.2 and 534.9 ps at FF, and ``reg_clk`` at 140.1 to 170.2, 103.7 to
126.8 and 85.0 to 104.6 ps.

On clean-7 the partitions' registers see the edge 3.2 to 6.5 ps after the
top's at SS (late means), and between 1.0 ps before and 5.2 ps after them
at FF. In this run the top's route-eco stage balanced the partition clock
pins on the extracted wires (run record "Timing across the partition
boundary", section Post-route balance). A flat session counts the strip's
input budgets from the mean of all registers, most of which are in the
partitions, so at SS they start slightly later than in the top's own run
and the ingress inputs lose that much setup (see Partition budgets).

The clock tree paths of both levels' Liberty views give the earliest and
latest register arrival of each clock, with the 5% derates and with the
partitions' own latency. ``write_timing_model`` writes every arc without
the derates and, where the latest register lies inside a partition, stops
at the partition's clock pin. In the first hand-off of clean-4 that put
the top's ``clk`` minimum above its maximum at SS and TT (minimum 539.2
and maximum 345.4 ps at SS). ``make handoff`` now sets every clock tree
path value from ``report_clock_latency -include_internal_latency`` in the
session that writes the view, for the partition's views as well as the
top's. It then reads each view back in a plain ``sta`` session and fails
if a value differs from that measurement by more than 1 ps or a minimum
lies above its maximum. The hand-off of clean-7 gives these values for the
rising edge, each equal to the measurement to 0.000 ps
(``<level>_<corner>_clock_check.rpt`` in the hand-off's work folder):

=============================  ==============  ==============  ==============
Min to max (ps)                SS              TT              FF
=============================  ==============  ==============  ==============
``piu``, ``clk``               461.1 to 793.6  356.9 to 618.2  299.9 to 525.0
``piu``, ``reg_clk``           93.7 to 115.3   75.3 to 92.9    66.1 to 82.2
``piu_part``, ``clk``          182.1 to 374.9  133.7 to 264.8  106.0 to 203.5
=============================  ==============  ==============  ==============

The latest ``clk`` register lies in the top at every corner
(``u_core_regs.u_request_sync/meta_reg`` at SS and TT, ``part1_reset_n_reg``
at FF). The views are measured with their clock pins undriven, while the
flat figures above have the SDC's driver on them. Note that the clock
tree paths carry the derates and the other arcs do not, because OpenSTA
derates a view's data arcs itself but adds its clock tree paths unchanged.
A timer that derates clock tree paths as well would count the 5% twice.
The chip's tree is still balanced on the mean insertion delays above,
since the port budgets count from the mean.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers, as the interface specification describes in its
section Resets.

=============  ======  ========================  ===========================
Reset          Pin     Minimum length            Outputs held low
=============  ======  ========================  ===========================
``rst_n``      north   16 ``clk`` cycles         ``in_ready``, ``out_valid``
``reg_rst_n``  west    4 ``reg_clk`` cycles      ``reg_ack``
=============  ======  ========================  ===========================

The held outputs are low from the assertion, not from the next edge. The
two resets can be asserted alone or together. In test mode
(``scan_mode`` = 1) the reset synchronizers are bypassed.

Supplies and IR drop
--------------------

The supply pins are from ``piu_pins.txt`` and ``piu_part_pins.txt`` of the
hand-off of clean-7.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - piu
     - VDD
     - M9
     - 70, vertical, y = 0.261 to 152.289, first at x = 6.232
     - 1.6
     - 10.8
   * - piu
     - VSS
     - M9
     - 71, vertical, y = 0.261 to 152.289, first at x = 3.632
     - 1.6
     - 10.8
   * - piu_part
     - VDD, VSS
     - M6
     - 24 each, horizontal, x = 0.432 to 123.984, first at y = 1.023 (VDD)
       and 0.639 (VSS)
     - 0.288
     - 5.4

The chip connects its mesh to the strip's M9 straps, and sign-off feeds
the strip over all of them. The top's M8 and M7 straps join the partitions'
M6 pins. The specification's 3% static IR drop is shared out because the
drops of the two levels add: 1% (7.0 mV at TT, 0.7 V) inside a partition
and 2% (14.0 mV) from the strip's M9 pins to the partition pins and the
top's own cells.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at TT (mW)
     - Current at 0.7 V (mA)
     - IR share
     - IR drop on clean-7
   * - one partition, after the ECO
     - 25.02
     - 35.7
     - 1%
     - 0.156% VDD, 0.153% VSS
   * - strip, with its four partitions and the output SRAMs
     - 116.40
     - 166.3
     - 2%
     - 0.567% VDD, 0.486% VSS

The partition's figures are from its ECO sign-off of clean-7, whose worst
drop on VDD (1.09 mV) lies at a register of ``u_dot`` and on VSS (1.07 mV)
at a clock buffer. The strip's are from the top's own sign-off of clean-7,
at the sign-off workload, which counts each partition at the 25.02 mW of
the partition's run before the ECO. Its 116.40 mW hold 100.07 mW of the
four partitions, 8.66 mW of the two output SRAMs (the specification's
4.0 mW each added to the view's own power) and 7.67 mW of the top's own
cells. Its worst drop on VDD (3.97 mV) lies over ``u_part3`` and on VSS
(3.4 mV) at a buffer of the top just north of ``u_part1``. Added, the two
levels' worst drops come to 0.72% of the 3%.

The top's ECO sign-off of clean-7, with the ECO partitions, reads
116.43 mW and the same worst drops at the same places (0.567% VDD,
0.486% VSS). The ECO changed the partition's power by less than 0.01 mW.

Partition budgets
-----------------

The partition is hardened once and placed four times, so it has one set of
port budgets that holds in every placement. Every partition port is
registered next to its pin inside the partition, and the top drives or
takes it with a band register beside the partition, so each path across
the boundary is a register, a short wire and a register. The budgets are
derived in the implementation plan, section Port budgets of the partition:

* A cycle less the 27 ps setup uncertainty leaves 861.9 ps.
* The inside path (port buffer, wire, scan flop setup or clock-to-output,
  up to 30 ps of skew at the port registers) needs about 100 to 140 ps at
  SS, and the outside path (band register clock-to-output, wire and buffer,
  up to 40 ps of skew between the levels) about 130 to 180 ps.
* The outside gets 500 ps each way, which leaves 362 ps inside, about twice
  what either side needs.
* A band register's clock-to-output is at least 28 ps at FF and may see the
  edge 40 ps before the partition's mean, so an input changes no sooner
  than -12 ps, the minimum input delay.
* A band register needs its input held for up to 7 ps at FF, so an output
  holds for 40 + 7 ps, a minimum output delay of -47 ps.
* In ``shift`` the maximum is 4 ns each way and the minimums are the same.

The partition's SDC holds these figures, and ``piu_part_func.sdc`` of the
hand-off holds them as written. The set is checked in the partition's own
sign-off and, across both levels, by flat timing. On clean-7 they held:

* The ECO partition's sign-off measured 41.6 ps of port register skew at
  SS, at a row buffer's write data register, and none of 383 port
  registers beyond the 44.4 ps bar.
* Flat timing of clean-7 timed the paths across the boundary in ``func``
  with +238.5 ps of setup at SS at worst (into the partitions) and
  +5.8 ps of hold at FF (into the partitions).
* In the same sessions the partitions' late mean arrivals lay between
  1.0 ps before and 6.6 ps after the top's (early means 3.0 ps before to
  3.5 ps after), inside the 40 ps that the budgets allow between the
  levels.

Flat timing of clean-7 passed all six sessions. Its worst setup slack,
+4.02 ps in ``func`` at SS, is at a strip input (``in_data[131]`` into the
ingress skid register), where the top's own sign-off reads +6.2 ps. That
path is on the strip's ingress budget, not on a partition's, and the
difference comes from the later mean described under Clocks. Its worst
hold slack, +5.79 ps in ``func`` at FF, is on a path into the partitions.
Flat timing was not run with the ECO partition.

Scan and test mode
------------------

Shift mode holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks at
10 ns. The clock gates take ``scan_en`` as their test enable. Every
flip-flop is on a chain except the synchronizer stages and the unused
spare flip-flops. Each chain shifts one bit a cycle from ``scan_in[k]`` to
``scan_out[k]``.

===========  ===========  ==========  ============  ==========
Chains       Clock        Level       Flops         Inverting
===========  ===========  ==========  ============  ==========
8p to 8p+7   ``clk``      partition   533 or 534    at 533
32           ``clk``      top         1,606         no
33, 34       ``clk``      top         1,607         yes
35           ``reg_clk``  top         104           no
===========  ===========  ==========  ============  ==========

Partition ``p`` holds chains ``8p`` to ``8p+7``. In each partition the
chains 2, 5 and 7 (counted within the partition) hold 534 flops and the
other five 533. ASAP7's scan flip-flop has only an inverted output, so
every flop of a chain inverts, and a chain of odd length gives its input
back inverted. The lengths and the inversion of every chain are from the
scan check of clean-7 (``make check-scan-piu``), which shifted a pattern
through all 36 chains of the final netlists before the ECO. The ECO took
spare gates and no flip-flop, and the scan check was not run on its
netlist.

Estimates
---------

The three SRAM macros have a typical view only, which stands in at every
corner. So these figures are estimates:

* every timing figure on a path through an SRAM, at either level and in
  the Liberty views, with the SRAMs' delays derated by 10% each way for
  the slow and fast corners (the worst setup paths of clean-7 touch no
  SRAM, from a port to a register in the top and between two registers
  in the partition)
* the power of every level and the IR drops, since the SRAMs' power is the
  specification's figure added to the view's own

Clock insertion delays are measured at flip-flops only and are not
estimates, although the SRAM clock pins load the tree with the typical
view's pin capacitance.
