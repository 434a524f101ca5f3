Partition clock tree
====================

Clean-2's partition missed the sign-off ``clocks`` check on port register
skew (47.5 ps at SS, 6 of 380 over the 44.4 ps bar) and on clock-pin slew
(110 ps at TT at one spare flop, bar 60 ps). A first rework balanced the
port registers against the mean of all flops by moving registers and whole
leaves within 25 um. On trial-1 (commit 7df35e3, routed, sign-off with the
derived port budgets) it still failed:

::

    fail port_skew/func/SS/clk: 0.070715 ns (at most 0.044444), row_buffer[0].u_row_ram.write_data[25]_reg/CLK at 0.4212, mean 0.3504; 181 of 380 port registers over
    fail port_skew/func/TT/clk: 0.054554 ns (at most 0.044444), row_buffer[0].u_row_ram.write_data[25]_reg/CLK at 0.298, mean 0.2434; 48 of 380 port registers over
    fail port_skew/func/FF/clk: 0.045183 ns (at most 0.044444), row_buffer[0].u_row_ram.write_data[25]_reg/CLK at 0.2277, mean 0.1826; 3 of 380 port registers over
    fail slew/func/TT: 74.989 ps (at most 60), row_buffer[0].u_row_ram.write_data[239]_reg/CLK; 24 of 5580 pins over

Its clock stage printed ``worst +52.7 ps, 261 beyond 15 ps`` after its
eighth and last round, so the balancing had not converged.

Cause
-----

The tree builder puts 368 of the 380 port registers on one ungated H-tree
over the whole core, and matches only that tree's mean to the gated trees,
with the delay chain at its root. Inside that tree the arrivals spread
about 55 ps either way at SS. The row write registers and ``row_scale_q``
at the north edge sit one level deeper than the mean register: behind
``clkbuf_leaf_19_clk_regs`` a register takes nine BUFx12/BUFx8 stages with
about 40 um of wire between levels and sees the edge at 486 ps against a
mean of 436 ps. No net within 25 um of those registers is early enough, so
moving registers between existing leaves cannot converge, on placement or
on global-route estimates alike (the two differ by about 2.7% on arrivals).

The worst slew pins were on leaves up to 50 um across. Each SRAM clock pin
(25 fF, as much as 40 flops) had also joined a shared leaf, which took
``clkbuf_leaf_1`` and ``clkbuf_leaf_10`` to about 100 ps at SS.

Two tries that did not help: building the tree with
``-sink_clustering_max_diameter 25 -sink_clustering_size 12 -balance_levels``
(port registers then -69.7 ps at SS, early, 8 over; setup -80 ps at global
route), and balancing again on global-route estimates in the global-route
stage (worst stayed at +54.9 ps).

Fix
---

- After the tree is built, the ungated port registers are taken off it and
  grouped by place into leaves of at most 12 registers within 16 um, each
  with a BUFx8 at its centre (36 leaves). Buffers left without a load are
  removed.
- Each SRAM clock pin gets a BUFx12 leaf of its own beside the pin.
- Nearby leaves share a BUFx12 trunk (at most 8 leaves within 60 um, 10
  trunks). Each trunk is tapped from the net of the ungated tree, within
  80 um, that brings its sinks nearest the mean of all flops; taps already
  tried are judged by their measured error, and each trunk ends on its best
  one.
- Gated port registers (12 scan-chain ends) are moved within their own
  branch or, where still early, get a BUFx4 of their own.
- The clock-pin slew limit of the flow is 55 ps at SS, about 49 ps at TT.
- Sink positions are taken from the pin, not the cell's origin.

Results
-------

On global-route estimates, one corner a session, from the same placement
(commit 7df35e3's ``3_place.odb``), the new tree in a scratch run:

====================================  ====================  ====================
Figure                                commit 7df35e3        new tree
====================================  ====================  ====================
SS mean / worst port / over 44.4      436.5 / +53.5 / 55    435.8 / +15.6 / 0
TT mean / worst port / over 44.4      300.8 / +42.7 / 0     300.1 / +14.9 / 0
FF mean / worst port / over 44.4      223.5 / +37.1 / 0     222.7 / +14.3 / 0
Clock-pin slew SS / TT / FF (ps)      101.0 / 90.1 / 86.3   52.8 / 42.0 / 37.2
Setup / hold at global route (ps)     -0.1 / -4.2           -1.5 / +4.5
Hold cells after global route         6,012                 5,822
Clock buffers                         891                   936
====================================  ====================  ====================

Trial-2 routed the partition with this tree and the route-eco stage
(commit 0a09c53 with the derived port budgets of commit f49de1a). Sign-off
``clocks`` on it, extracted, one corner a session:

::

    pass port_skew/func/SS/clk: 0.021683 ns (at most 0.044444), row_buffer[0].u_row_ram.write_data[125]_reg/CLK at 0.3693, mean 0.3476; 0 of 380 port registers over
    pass port_skew/func/TT/clk: 0.01812 ns (at most 0.044444), row_buffer[0].u_row_ram.write_data[125]_reg/CLK at 0.2595, mean 0.2414; 0 of 380 port registers over
    pass port_skew/func/FF/clk: 0.015684 ns (at most 0.044444), row_buffer[0].u_row_ram.write_data[125]_reg/CLK at 0.1965, mean 0.1808; 0 of 380 port registers over
    pass slew/func/TT: 31.796 ps (at most 60), u_correct.u_w2.sum_rows[26]_reg/CLK; 0 of 5580 pins over

=====================================  ===========  ===========  ===========
Sign-off figure (routed)               clean-2      trial-1      trial-2
=====================================  ===========  ===========  ===========
Port register skew SS (ps)             47.5         70.7         21.7
Port register skew TT (ps)             not read     54.6         18.1
Port register skew FF (ps)             not read     45.2         15.7
Port registers over 44.4 ps, SS        6            181          0
Clock-pin slew at TT (ps)              110.0        75.0         31.8
Mean arrival SS / TT / FF (ps)         not read     350/243/183  348/241/181
=====================================  ===========  ===========  ===========

The sign-off mean counts midway between early and late arrival, which is
why it reads about 90 ps under the flow's late figure at SS.
