PIU integration notes
=====================

The PIU strip ``piu`` is a hard block of 762.912 x 152.550 um that is placed
16 times on the chip, each copy between the embedding gather engine to its
north and the top-MLP engine to its south. It holds four copies of the
partition ``piu_part`` (all R0) and the top's own logic and output SRAMs.
These notes give what chip integration needs to place, connect, clock,
power and test a copy.

The design is not signed off yet. Every figure below comes from the clean
run clean-2 (commit ea663a5, see the clean-run record) or from checks run
on clean-2's databases, and each names its run. They stand until the
release run's figures replace them. The hand-off views are built from the
signed-off databases by::

    make -f Makefile -f flow/handoff.mk handoff

The variables ``HANDOFF_PART_DIR`` (default ``build/piu_part_eco``, the
partition after the requantization ECO), ``HANDOFF_TOP_DIR`` (default
``build/piu``) and ``HANDOFF_DIR`` (default ``build/handoff``) name the
source builds and the output folder. The top's GDS is taken from where the
handed partition was merged into it: from the top's own build when the
partition is the one beside it, and from the ECO's folder otherwise.

Hand-off views
--------------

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
sha256 of every file. The platform has one set of extraction rules, so the three SPEF files hold
the same extraction under each corner's name.

The project's SDC computes its port budgets from the mean clock arrival at
the block's registers, using a procedure of the sign-off installation. The
hand-off SDC is written by OpenSTA from the final database with the three
corners' parasitics loaded, so each budget is a plain ``set_input_delay`` or
``set_output_delay`` with the register nearest the mean as its reference pin
(``-reference_pin``). That register is chosen anew for every build and is
named in the file. Note that with all three corners loaded the choice can
differ from that of a session with fewer corners, so figures from the
hand-off SDC can differ slightly from sign-off's (partition setup at SS
-41.16 ps in the hand-off of clean-2, -41.6 ps in clean-2's sign-off).

The target reads each written SDC back in a plain ``sta`` session with only
the hand-off netlist, SPEF and views, and fails unless it gives the same
worst and total slack at every corner, the same count of unconstrained
endpoints, and the same worst slack at every endpoint of a port path as the
project SDC on the database. In the hand-off of clean-2 all four files
matched to 0.000 ps:

=========  ======  ======================  ===================  ==============
Level      Mode    Setup WNS, SS (ps)      Hold WNS, FF (ps)    Port endpoints
=========  ======  ======================  ===================  ==============
piu        func    -56.215                 -55.626              5,538
piu        shift   +4,980.118              -25.873              1,806
piu_part   func    -41.157                 -13.907              2,304
piu_part   shift   +5,535.239              -2.240               2,232
=========  ======  ======================  ===================  ==============

The port endpoints are counted once for each corner, check and direction.

Outline and layers
------------------

===========================  ===========================================
Item                         Value (clean-2)
===========================  ===========================================
Die                          762.912 x 152.550 um, 5.00:1, origin at the
                             south-west corner
Signal routing inside        M2 to M7
Supply mesh inside           M8 and M9, with the M9 straps as supply pins
Obstruction in the LEF       M1 to M9, x = 0 to 762.480 um, full height
Signal pins                  M5 on the north and south edges, M4 and M6 on
                             the west edge, each 0.024 um wide and 0.084 um
                             deep, at least two tracks apart
===========================  ===========================================

The east edge carries no pin. Chip routing must not cross the strip on
any layer, because the abstract blocks all nine.

Pins
----

Positions are the pin centres along the edge, in um from the south-west
corner, from the final database of clean-2 (``piu_pins.txt`` of the
hand-off of clean-2).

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
``scan_in``     in   7:0      south   M5      x = 83.772 to 84.444
``scan_out``    out  7:0      south   M5      x = 84.540 to 85.212
``scan_in``     in   15:8     south   M5      x = 253.116 to 253.788
``scan_out``    out  15:8     south   M5      x = 253.884 to 254.556
``scan_in``     in   23:16    south   M5      x = 513.852 to 514.524
``scan_out``    out  23:16    south   M5      x = 514.620 to 515.292
``scan_in``     in   31:24    south   M5      x = 683.196 to 683.868
``scan_out``    out  31:24    south   M5      x = 683.964 to 684.636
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
partition latency ahead of its own registers.

The SDC sets no source latency. The strip expects its ``clk`` and
``reg_clk`` pins to be balanced as sinks whose insertion delay is the mean
arrival at its registers, midway between early and late, because that
point is the reference of every port budget. The table gives it for each
corner, with the SDC's driver on the clock pins, from flat timing of
clean-2 (``make flat-timing``, one session for each corner, 5% derate).

===========================  ==========  ==========  ==========
Mean insertion delay (ps)    SS          TT          FF
===========================  ==========  ==========  ==========
``clk``, top registers       675.2       506.8       415.0
``clk``, part0 registers     600.5       453.5       369.9
``clk``, part1 registers     600.0       453.0       369.5
``clk``, part2 registers     566.0       421.9       340.5
``clk``, part3 registers     571.4       426.8       344.9
``reg_clk``, registers       183.0       134.7       110.4
===========================  ==========  ==========  ==========

The budgets count from the top registers' figure. Note that on clean-2 the
partitions' registers see the edge 75 to 109 ps before the top's at SS,
where the implementation plan balances each partition pin to within 30 ps
of its target, so the partition clock balance is still open.

The strip's own Liberty views give the clock tree path from ``clk`` as 228.2 to 818.6 ps at SS, 181.0 to 636.5 ps at TT and
156.6 to 538.6 ps at FF (rising edge, earliest to latest sink), and from
``reg_clk`` as 98.1 to 123.2, 81.1 to 101.3 and 72.7 to 93.1 ps (the
hand-off of clean-2, no driver on the clock pins).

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
     - 70, vertical, full height, first at x = 5.632
     - 1.6
     - 10.8
   * - piu
     - VSS
     - M9
     - 71, vertical, full height, first at x = 3.632
     - 1.6
     - 10.8
   * - piu_part
     - VDD, VSS
     - M6
     - 24 each, horizontal, full width, first at y = 1.023 (VDD) and
       0.639 (VSS)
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
     - IR drop on clean-2
   * - one partition
     - 35.07
     - 50.1
     - 1%
     - 1.45% VDD, 1.40% VSS
   * - strip, with its four partitions and the output SRAMs
     - 162.2
     - 231.7
     - 2%
     - 23.6% VDD, 12.7% VSS

Power and IR drop are from clean-2's sign-off at the sign-off workload. The
strip's figure holds 140.3 mW of the four partitions, 14.3 mW of the two
output SRAMs (the specification's 4.0 mW each added to the view's own
power) and 7.6 mW of the top's own cells. Both levels miss their IR share on
clean-2, the top by far, at rows beside part1 in the north and south bands.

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
  skew between the levels) about 130 to 180 ps.
* The outside gets 500 ps each way, which leaves 362 ps inside, about twice
  what either side needs.
* In ``shift`` every port has 4 ns each way.

The minimum delays follow from the skew allowed between the top's band
registers and the partition's mean edge and from the band register's
clock-to-output (28 ps) and hold time (7 ps) at FF. They are held in the
partition's SDC, and ``piu_part_func.sdc`` of the hand-off holds them as
written. The set is checked in the partition's own sign-off and, across
both levels, by flat timing. On clean-2 the partition's sign-off measured
47.5 ps of port register skew against a bar of 44.4 ps (6 of 380 registers
over), and flat timing missed hold by 100.7 ps at FF (483 endpoints), so
the set does not yet hold.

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
8p to 8p+7   ``clk``      partition   694 or 695    at 695
32           ``clk``      top         1,606         no
33, 34       ``clk``      top         1,607         yes
35           ``reg_clk``  top         104           no
===========  ===========  ==========  ============  ==========

Partition ``p`` holds chains ``8p`` to ``8p+7``. In each partition the
chains 0, 2 and 5 (counted within the partition) hold 694 flops and the
other five 695. ASAP7's scan flip-flop has only an inverted output, so
every flop of a chain inverts, and a chain of odd length gives its input
back inverted. The lengths and the inversion
of every chain are from the scan check of clean-2 (``make check-scan-piu``),
which shifted a pattern through all 36 chains of the final netlist.

Estimates
---------

The three SRAM macros have a typical view only, which stands in at every
corner. So these figures are estimates:

* every timing figure on a path through an SRAM, at either level and in
  the Liberty views, with the SRAMs' delays derated by 10% each way for
  the slow and fast corners (clean-2's worst top setup path, -56.2 ps, ends
  at an output SRAM address)
* the power of every level and the IR drops, since the SRAMs' power is the
  specification's figure added to the view's own

Clock insertion delays are measured at flip-flops only and are not
estimates, although the SRAM clock pins load the tree with the typical
view's pin capacitance.
