First placement of both levels
==============================

The partition was placed with ``make place DESIGN=piu_part`` on a core sized
from synthesis for 54% final utilization at the plan's height of 95 um. Its
abstract was written with ``make abstract``, and the top was placed with
``make place DESIGN=piu`` on it.

==========  ======================  =========  =======  ========  ===========  ======
Level       Die (um)                WNS (ps)   TNS      Overflow  Utilization  SLVT
==========  ======================  =========  =======  ========  ===========  ======
piu_part    212.544 x 95.310        +80.3      0        0         48.7%        24.8%
piu         931.824 x 116.910       +8.0       0        7,811     own 14.1%    7.2%
==========  ======================  =========  =======  ========  ===========  ======

Timing is at SS with placement parasitics, ideal clocks, the 27 ps setup
uncertainty and a 5% derate. The partition's worst path lies inside the
correction terms:

.. code-block:: text

   u_correct.t_2[7]_reg/QN (SDFHx1_ASAP7_75t_L) u_correct.u_u.aligned_1[10]_reg/D (SDFHx1_ASAP7_75t_L)   80.29

The top's worst endpoints are ``in_ready`` (+8.0 ps against its 350 ps
output budget) and the ingress skid register behind it.

Two faults came out of this run.

* The strip is 7.97:1, not the specification's 5:1. The partition is 1.83
  times the planned size, so at the plan's height of 95 um it is 212.5 um
  wide and four of them make the strip 932 um long.
* The top's global route overflowed by 7,811, mostly on M3. The top's own
  22,070 cells sat in a centre column 24 um wide between the output SRAMs,
  and the placer pulled the register file west towards the ``reg_*`` pins,
  so its scale transfer crossed part0, where only M7 (vertical) is free to
  the top.

Fix: the partition is made taller and narrower (core north edge at
127.44 um), and the centre column is widened to what a 5:1 strip leaves,
about 90 um, which gives the top's logic room. The run of that fix has its
own record.

Not checked in this run: hold, the clock tree, routing, any corner but SS,
and the IR drop.
