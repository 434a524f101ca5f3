Second route-eco round at the top
=================================

Run: route-eco-2, a trial on clean-5's routed top (the database that the
route-eco stage wrote, ``5_3_eco.odb``, and its extracted SPEF), with the
flow of commit bb208fb. One session loads them as the stage does, calls the
stage's second round (``route_eco_second_round`` in the top's route-eco
file) and extracts the result in a session of its own; the procedures are
the stage's own, read from ``flow/stages/route_eco.tcl``. 4 threads.

Cause
-----

Two of clean-5's top sign-off misses showed only on the wires that the
route-eco stage's own reroute made:

- electrical: ``part3_row_data[209]_reg/D`` at 331 ps (limit 320). The
  stage's design repair buffers on the extracted wires, but the nets that
  it creates carry no parasitics until they are extracted (``EST-0027:
  no estimated parasitics. Using wire load models``), and the stage did not
  repair again after its extraction.
- clocks: ``core_special_reg`` 52.8 ps after the mean clock arrival at SS
  (bar 44.4 ps, 5% of the period). Read on clean-5's extracted wires, its
  whole leaf is late: the six loads of ``clknet_leaf_53_clk_regs`` sit at
  +52.1 to +53.4 ps, because the leaf buffer's input hangs on a wire buffer
  (``wire7387``, BUFx16f) 116 um away, itself at -21 ps at its input. The
  clock stage moves port registers on placement estimates, and nothing
  after routing looked at them. Of the six, only ``core_special_reg`` is a
  port register as sign-off counts them.

Fix
---

The route-eco stage now extracts each database in a session of its own,
so that it keeps its wires, and gives the level a second round on the
extracted wires of the first (commits 7d770f9, 401c045, bb208fb). At the top
the second round:

- moves a port register beyond 36 ps of the mean at SS, TT or FF to the net
  of its branch within 100 um whose nearest load, plus 0.25 ps/um of wire
  to the register, is nearest the mean, where that estimate is under
  30 ps and the net's loads see at most 50 ps of clock slew;
- repairs slew and capacitance, setup (to the 5 ps margin) and hold where
  the state after the move misses them, in each mode;
- reroutes the nets of every changed cell and moved pin; the stage then
  extracts and times the result again, and reports the port registers'
  worst offset at each corner.

Candidates for ``core_special_reg`` on clean-5's wires (SS and FF, the
nearest load's offset; the distance is to that load):

=============================  ===========  =========  ==========
Net                            Offset (ps)  Load (um)  Loads' slew
=============================  ===========  =========  ==========
clkbuf_port_own_2_net          5.3          107.2      13.0 ps
clknet_leaf_50_clk_regs        8.9          107.5      30.8 ps
clknet_leaf_51_clk_regs        9.7          99.1       31.8 ps
clkbuf_port_own_1_net          10.3         61.4       15.1 ps
net7386 (the leaf's input)     26.5         3.8        76.3 ps
clknet_leaf_52_clk_regs        42.9         42.7       29.4 ps
=============================  ===========  =========  ==========

A first trial with a 60 um radius found no net and left the register at
+52.8 ps; its repair alone fixed the slew pin. With 100 um the register
went to the leaf that the clock stage had given ``core_valid_reg``
(estimate 25.6 ps).

Results
-------

The resizer's lines from the second round:

.. code-block:: text

   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 9 nets.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -54.725 | -54.725 | core_frame_reg/SI
       final |       0 |       5 |            0 |    +0.0% |  10.002 |   0.000 | u_packer.spare_word_q[56]_reg/SI
   [INFO RSZ-0032] Inserted 5 hold buffers.

The hold misses were in shift, on the scan path from the moved register,
read with the moved pin's arrival taken at its new driver (its net had no
parasitics yet). Detailed routing of the 19 changed nets took 29 minutes
at 4 threads (peak 18.2 GB) and left 0 violations.

=========================================  =================  =================
Stage figures, extracted wires             Before (clean-5)   After
=========================================  =================  =================
func setup, worst of SS/TT/FF (ps)         +5.0               +5.0
func hold (ps)                             +9.6               +10.0
shift hold (ps)                            +10.1              +10.1
Slew pins over the limit (func / shift)    1 / 1              0 / 0
Port registers, worst offset SS (ps)       +52.8              +29.0
Port registers, worst offset TT (ps)       +48.3              +22.4
Port registers, worst offset FF (ps)       +46.5              +21.3
Port registers beyond 44.4 ps              1 of 735           0 of 735
=========================================  =================  =================

The port register figures are the flow's own measure (the mean clock
arrival of clk and each register's arrival, midway between early and
late); on clean-5's database it gave the same 52.8, 48.3 and 46.5 ps as
sign-off. Sign-off was not run on the trial's database; the clean run
after these commits judges the stage.
