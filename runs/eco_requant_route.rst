Requantization ECO on the signed-off partition
==============================================

The ECO script (``flow/piu_part/eco_requant.tcl``) ran on clean-3's routed
partition, the build that is SIGNOFF PASS (``build/piu_part/6_final.odb``
of the clean-3 clone, commit 8bd4cc4), with the patched requantizer
synthesized from ``build/eco/src`` by the flow's own synthesis script. The
run inside ``make -k -j3 signoff`` had been stopped by the out-of-memory
killer while other runs shared the machine; the script was run again by
hand in the same clone with the same inputs, at 4 threads, and ended with
exit status 0 (27 minutes).

Changes
-------

The patched module has 257 gates, buffers aside. 57 equal routed gates
of the same function and inputs, and the other 200 were built from gates
that the change freed (144 taken again), spare gates (10 taken) or new
cells. Nine D pins were rewired (``out_byte[7:0]`` and ``out_special``).

=========================  ========
Instances                  Count
=========================  ========
Added                      46
Removed                    62
Resized                    100
Moved                      0
Total                      208
Partition before the ECO   56,887
Bar, 2% of the partition   1,137
Share                      0.37%
=========================  ========

469 nets were rerouted, none was left without wires, and the detailed
router left 0 markers. Supplies, macros and placement checked clean.

Timing of the requantization stage
----------------------------------

Worst func slack of the paths into and out of ``u_requant``, extracted
parasitics, from the script's report:

======  =================  ===============  =================  ===============
Corner  Setup into (ps)    Hold into (ps)   Setup out (ps)     Hold out (ps)
======  =================  ===============  =================  ===============
SS      +190.2 -> +93.9    +52.4 -> +53.1   +201.7 -> +202.2   +26.9 -> +26.9
TT      +379.2 -> +326.6   +36.5 -> +36.9   +256.1 -> +256.4   +20.5 -> +20.5
FF      +483.3 -> +447.0   +22.7 -> +22.9   +286.1 -> +286.3   +12.1 -> +11.9
======  =================  ===============  =================  ===============

The stage loses 96 ps of setup at SS because the script rebuilt the
patched module's cone rather than the three-cell patch of the plan; it
keeps 93.9 ps.

Verdicts
--------

The partition's ECO sign-off (``signoff/piu_part_eco.toml``, from the
patched tree) passed placement, grid, size, structure, crossings, design,
macros, equiv (the ECO netlist against the patched RTL), parasitics,
electrical, slack (36 of 36), corners, coverage and bench, and failed
``frozen`` on one cell:

::

    fail placement: 1 changes: spare_14_0 (was 136.188 21.06 MX, is 135.972 21.06 MX)

The spare NAND2 was taken by the ECO and resized to NAND2x2, and
legalization shifted it by one site. The configuration's ``[frozen]``
exceptions named only the requantizer's cells, so the spare cells that an
ECO takes are now listed with them, and the move counts toward the 2% goal.
That first run was stopped after ``frozen`` to start it again with the
corrected configuration. The second run passed every check but one:

::

    PASS  frozen       5 of 5 items passed
    PASS  goals        2 of 2 items passed    (eco_changed_cells_pct=0.37443, die 19,972 um2)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for piu_part_eco: run once with --record, and commit it
    SIGNOFF FAIL piu_part_eco (not signed off): 28 passed; failed: record

So the ECO'd partition is not yet signed off: its first run with
``--record`` (``make signoff RECORD=1`` does that) and the committed rows
are the missing step. The top's ECO sign-off needs clean-3's top, which had not
finished, and has not run.

Clean-4
-------

Inside clean-4's ``make -k -j3 signoff`` the ECO ran on clean-4's
signed-off partition (``build/piu_part/6_final.odb``, 56,888 instances)
after the top's final stage, as the Makefile orders it, and ended with exit
status 0. Its report (``build/piu_part_eco/reports/eco_requant.rpt``):

::

    partition cells before    56888 (2% is 1137)
    added 46, removed 62, resized 100, moved 0: 208 in all, 0.37% of the partition
    freed gates taken again   144 of 206 (rewired in place, counted only where resized)
    spare gates taken         10 of 207 unused (rewired in place, counted only where resized)
    nets rerouted 469, 0 left without wires; routing markers 0; placement and supply faults 0

    corner setup into               hold into                setup out                hold out
    ss     +190.2 -> +95.3          +52.4 -> +53.1           +201.9 -> +202.4         +27.2 -> +27.2
    tt     +379.2 -> +327.8         +36.5 -> +36.9           +256.1 -> +256.4         +20.6 -> +20.6
    ff     +483.3 -> +446.6         +22.7 -> +22.9           +286.1 -> +286.3         +12.1 -> +11.9

The counts are those of clean-3's ECO, since both partitions come from the
same netlist and the same spare cells. The partition's ECO sign-off
(``signoff/piu_part_eco.toml`` from the patched tree, with ``--record``):

::

    SIGNOFF PASS piu_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``equiv`` proved the ECO netlist equal to the synthesized patched RTL
(12 of 12 outputs, 5,557 registers' next states, 638 macro inputs);
``frozen`` found 0 changes of pins, pin order, outline and placement
outside the listed exceptions; the goals read die 19,972 um2 (at most
20,100) and ``eco_changed_cells_pct`` 0.374 (at most 2), counting 46 added,
62 removed, 100 resized and 5 moved. The script counts as moved only
cells that kept their master, and found 0. Comparing the two final
databases afterwards (an odb session over every instance of both) found
five cells at a new place, all five resized by the ECO and moved by the
legalizer: ``spare_14_0``, ``u_requant/_287_``, ``_320_``, ``_322_`` and
``_529_``, each by 54 to 162 nm along its row. Sign-off counts them as
moved as well as resized. Slack: setup +2.6 ps at SS, hold
+9.0 ps at FF; IR 0.25%; DRC 0 judged markers on 42 windows. Its recorded
figures are the ``piu_part_eco`` rows of ``runs/signoff.csv``.

The top's ECO sign-off (``signoff/piu_eco.toml``, with ``--record``):

::

    FAIL  drc          3 of 4 items passed, 1557 s
            fail rule/M4.W.3: 21 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (109.73, 8.39) in piu, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail piu_part: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL piu_eco (not signed off): 27 passed; failed: drc, levels; not applicable: lock, antenna, rebuilt, faults, record

``frozen`` (the top's netlist, placement, pins and outline against its
signed-off DEF), ``equiv``, ``slack``, ``clocks``, ``electrical`` and the
goals (the top's own changed cells: 0) passed. The M4.W.3 markers are those
of the top's own sign-off, in the partition's grid. Its recorded figures
are the ``piu_eco`` rows of ``runs/signoff.csv``.

The ``levels`` failure was traced afterwards. Both ECO runs named the build
folder by an absolute path (``-D build=`` the build folder) from the
patched tree, and sign-off lists among a run's inputs only the files under
the folder that it runs in: the partition's ECO report listed no GDS, so
the top's run found no partition run that had judged the GDS it reads.
``eco/physical.mk`` now links the build folder into the patched tree as
``build`` and both configurations name it so. On clean-4's build, the
partition's ECO sign-off run again that way (``-j 4``): SIGNOFF PASS
piu_part_eco, 29 passed, with ``build/piu_part_eco/6_final.gds`` among
its inputs; the top's ``levels`` check alone then (``--only levels``):
PASS, 1 of 1. The top's full ECO sign-off was not run again.

Clean-5
-------

Inside clean-5's ``make -k -j3 signoff`` the ECO ran on clean-5's
signed-off partition (56,887 instances) after the top's final stage.
Its report:

::

    partition cells before    56887 (2% is 1137)
    added 46, removed 62, resized 100, moved 0: 208 in all, 0.37% of the partition
    freed gates taken again   144 of 206 (rewired in place, counted only where resized)
    spare gates taken         10 of 207 unused (rewired in place, counted only where resized)
    nets rerouted 469, 0 left without wires; routing markers 0; placement and supply faults 0

    corner setup into               hold into                setup out                hold out
    ss     +190.2 -> +93.9          +52.4 -> +53.1           +201.7 -> +202.2         +26.9 -> +26.9
    tt     +379.2 -> +326.5         +36.5 -> +36.9           +256.1 -> +256.4         +20.5 -> +20.5
    ff     +483.3 -> +447.0         +22.7 -> +22.9           +286.1 -> +286.3         +12.1 -> +11.9

The partition's ECO sign-off (``signoff/piu_part_eco.toml`` from the
patched tree, with ``build`` linked into it, ``--record``): SIGNOFF PASS
piu_part_eco, 28 passed. ``equiv`` proved the ECO netlist equal to the
synthesized patched RTL (12 of 12 outputs, 5,557 registers, 638 macro
inputs); ``frozen`` passed; goals: die 19,972 um2 (at most 20,100) and
``eco_changed_cells_pct`` 0.374 (at most 2); setup +7.8 ps at SS, hold
+9.4 ps at FF. Its inputs now list ``build/piu_part_eco/6_final.gds``.

The top's ECO sign-off (``signoff/piu_eco.toml``, ``--record``):

::

    PASS  drc          3 of 3 items passed, 2083 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL piu_eco (not signed off): 26 passed; failed: gatesim, clocks, electrical; not applicable: lock, antenna, rebuilt, faults, record

``levels`` now finds the partition's run (``build/signoff/piu_part_eco/
report.json says PASS``), and with it the top counts the partitions'
power: 163.29 mW and 0.79% IR drop (clean-4's ECO run, without it, read
22.11 mW). ``frozen``: 0 changes of the top's netlist, placement, pins and
outline; goal ``eco_top_changed_cells`` 0. The three failures are those of
the top's own sign-off of clean-5, on the same top database: ``gatesim``
from random start seed 1 (the RTL's assertion guard), port skew 52.8 ps at
``core_special_reg`` and 331 ps of slew at ``part3_row_data[209]_reg/D``
(run record "Sign-off from a clean checkout", section Clean-5). With the
assertion guard of commit 5d63073 copied into a copy of the patched tree,
``signoff run signoff/piu_eco.toml --only gatesim`` on the same netlists
passed 24 of 24. Both runs' recorded rows are in ``runs/signoff.csv``.

Clean-6
-------

Inside clean-6's ``make -k -j3 signoff`` the ECO ran on clean-6's
signed-off partition (56,375 instances) beside the top's clock stage: the
route lock kept its detailed route away from the top's. Its report:

::

    partition cells before    56375 (2% is 1127)
    added 44, removed 65, resized 84, moved 0: 193 in all, 0.34% of the partition
    freed gates taken again   142 of 207 (rewired in place, counted only where resized)
    spare gates taken         14 of 207 unused (rewired in place, counted only where resized)
    nets rerouted 471, 0 left without wires; routing markers 0; placement and supply faults 0

    corner setup into               hold into                setup out                hold out
    ss     +242.1 -> +126.2         +45.5 -> +46.2           +600.2 -> +599.5         +34.4 -> +33.6
    tt     +417.4 -> +346.7         +31.4 -> +31.9           +678.9 -> +678.5         +19.5 -> +18.9
    ff     +510.5 -> +462.5         +18.3 -> +18.6           +721.8 -> +721.5         +11.9 -> +11.6

The script counts 193 changed instances with none moved. Sign-off's
``frozen`` check counts 196: the same 44 added, 65 removed and 84 resized,
and 3 moved, which the script's own count leaves out (which 3 cells, and
why the script misses them, was not traced). Sign-off's figure is the
one that the bar judges.

The partition's ECO sign-off: SIGNOFF PASS piu_part_eco, 28 passed.
``equiv`` proved the ECO netlist equal to the synthesized patched RTL (12
of 12 outputs, 5,557 registers, 638 macro inputs); goals: die 19,972 um2
(at most 20,100) and ``eco_changed_cells_pct`` 0.348 (at most 2); setup
+9.1 ps at SS, hold +9.9 ps at FF, port skew 34.3 ps, power 35.21 mW.

The top's ECO sign-off (``signoff/piu_eco.toml``, ``--record``): SIGNOFF
PASS piu_eco, 29 passed. ``frozen``: 0 changes of the top's netlist,
placement, pins and outline; goal ``eco_top_changed_cells`` 0; ``equiv``
164 of 164 outputs and 4,944 registers; ``levels`` finds the ECO
partition's PASS; setup +18.1 ps at SS, hold +9.2 ps at FF, 162.72 mW.
Both runs' recorded rows are in ``runs/signoff.csv``.
