1.25 GHz grade partition
========================

Run g1 took the grade's partition from its placed database (trial g0's,
whose synthesis and placement it keeps byte for byte) through the clock
tree, routing, the route-eco stage and GDS at 800 ps, in the grade's tree
at 1a94b0d's files (``make grade-gds grade-abstract DESIGN=piu_part
NUM_THREADS=6``, 23:43 to 00:38). The only flow change against release 1.2
is the clock stage's port window, which now comes from the SDC's period
(40.0 ps at 800 ps, against the released 44.4 ps). Sign-off ran from the
grade's tree (``signoff run signoff/piu_part_1250.toml -j 8``, 9 minutes).

Before it, the released flow alone had reached global route at 800 ps in
g0 (-7.0 ps after repair) with the released window, which aims the input
port registers up to 36 ps ahead of the mean and so cannot meet the
grade's 40.0 ps bar on port register skew.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for piu_part_1250: run once with --record, and commit it
    SIGNOFF FAIL piu_part_1250 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed in the first run; ``record`` cannot pass
before the grade's figures stand in ``runs/signoff.csv``, so the run was
repeated with ``--record`` (10 minutes), which gave the same figures, and
its 13 rows were copied in with ``grade/record.py``:

::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS piu_part_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      Release 1.2          Grade, g1
                            (clean-10)
==========================  ===================  ===================
Period                      888.88 ps            800 ps
Setup, SS                   +30.9 ps             +7.1 ps
Hold, FF                    +10.0 ps             +9.8 ps
Port register skew          41.6 ps (bar 44.4)   33.3 ps (bar 40.0)
Clock pin slew, TT          40.5 ps              33.4 ps
IR drop                     0.16%                0.146%
Power, TT workload          25.02 mW             27.53 mW
Placed cells                38,822               39,050
Standard-cell area          5,175.1 um2          5,191.2 um2
SLVT                        25.5%                25.4%
Utilization                 54.0%                54.1%
Mutants (all / control)     90% / 95%            90% / 95%
==========================  ===================  ===================

The power rises by 10.0%, close to the clock's 11.1%, and the SRAM power
of the limits scales with the clock. The partition's goal of 31.1 mW is
release 1.1's 28.0 mW scaled the same way. Power rests on typical-only
SRAM views and is an estimate.

Clock stage and routing
-----------------------

The clock stage took 370 port registers off the tree (356 aimed early) onto
42 leaves and 11 trunks. Its port trunks settled in seven rounds with the
worst early sink 30.3 ps from its target at SS. After the tree the
partition stood at -11.4 ps before repair and +5.4 ps after it, and at
global route at -40.6 ps before repair and -4.5 ps (-17.1 ps in total)
after it. Detailed routing ended with 0 violations, and the route-eco
stage left +7.1 ps of setup and +9.7 ps of hold, with 82 cells added, all
for hold. The worst setup endpoints are the correction datapath's operand
and adder registers (``u_correct.u_y.b_0[19]``, +7.15 ps) and the fused
multiply-add's ``merge_in`` (+19.25 ps), the classes that the trial found.

Hold cells by endpoint class
----------------------------

Counted with ``scripts/release_causes.py`` (its hold mode) on the routed
databases, with every cell named ``holdN`` or ``eco_hold_N``, those inside
the kept requantizer module included (see the note below):

=====================  ===========  ===========  ===========  ===========
Class                  1.2, clock   g1, clock    1.2, final   g1, final
=====================  ===========  ===========  ===========  ===========
Input port             1,326        1,417        1,328        1,451
Macro input            1            13           17           23
Scan link              354          344          378          378
Scan link and data     41           25           43           26
Internal               292          293          311          342
Total                  2,014        2,092        2,077        2,220
=====================  ===========  ===========  ===========  ===========

The smaller port window costs 123 input port cells in the routed partition
(946 to 1,010 on the row write data, 106 to 146 on the row scales), as the
plan expected, and the median hold delay on an input path rose from 47.0
to 49.1 ps. The total stays under the floorplan check's 3,000.

Note: the released counter and the released floorplan check match hold
cells by ``^(hold|eco_hold_)N$`` and so miss the 4 to 10 cells that hold
repair names ``u_requant/holdN`` inside the kept requantizer. The counts
above include them. The released files stay as released; the grade's copy
of the floorplan check takes the module prefix.

Not run
-------

The partition's own checks ran in the grade's tree (``make -f Makefile -k
check-final-piu_part check-slvt-piu_part check-scan-piu_part``) and
passed: every final floorplan check (utilization 54.1% in the band of
53.5% to 55%, 2,210 hold cells by the released pattern, 77 clock gates
each with a load), SLVT 25.4%, and scan shift through 8 of 8 chains.
The four-state reset and flat timing need the top and were not run.
