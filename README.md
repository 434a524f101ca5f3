# Treherne-PIU

The PIU is the pairwise feature-interaction unit of a recommendation inference
accelerator. It takes the embedding rows of a sample (up to 32 rows of 64 int8
or int4 elements, each with an FP16 scale and bias), forms the corrected dot
product of every pair of rows, requantizes it to int8 and streams the dense
row and the pair values to the top-MLP engine. The top level `piu` holds the
ingress distributor, the row sums, the output packer with two 256x128 SRAMs,
the register port and four copies of the partition `piu_part`, each with two
64x256 row SRAMs, two 32x46 metadata SRAMs, a 16-lane dot-product array and
the floating-point correction, fused multiply-add and requantization stages.
The target is ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).

![The routed partition of releases 1.1 and 1.2 (clean-7, which clean-10 repeats byte for byte), 124.4 um wide: standard cells, the row SRAMs at the north corners and the metadata SRAMs on the south edge](runs/piu_part_1_1_final.png)

![The strip of release 1.1 (clean-7) as placement density: the top's own cells in the bands and the centre column, the four partitions moved toward it, the freed width at the ends](runs/piu_1_1_final.png)

## 1.25 GHz grade (release 1.3, in progress)

A second implementation of both levels for the 1.25 GHz bin, with release
1.2's function, is being built beside the release: `piu_part_1250` and
`piu_1250`, under the locked limits of those names (800 ps, the released
uncertainty, the top's port budgets unchanged in ps) ([plan](doc/grade_1250.rst)).
It is not signed off and not released. It is built in a tree of its own
(`make grade-src`: the release's files, both locked patches, and the
grade's copies under `grade/tree`), so that release 1.2 stays as it is:

    make signoff-1250 NUM_THREADS=6            # both grade levels, sign-off and own checks
    make grade-gds DESIGN=piu_part NUM_THREADS=6   # any target of the flow, in the grade's tree
    make release-diff                          # release 1.2's files against 7dac8c8, its specification against 44a6bb2

![The grade's routed partition (run g1), on the released 124.4 um die](runs/piu_part_1250_final.png)

The trial at 800 ps ([record](runs/grade_trial.rst)) found no path class
that needs an RTL change. The grade's partition (run g1,
[record](runs/grade_partition.rst)) passes every sign-off check at 800 ps
with setup +7.1 ps at SS, hold +9.8 ps at FF, port register skew 33.3 ps
against the bar of 40.0 ps, IR 0.146% and 27.53 mW at the workload; its
rows stand in `runs/signoff.csv`, and its own checks pass. The grade's
top (run g1, [record](runs/grade_top.rst)) reached global route at
-44.8 ps, on the ingress inputs, whose hold cells are sized against a
reference register that sees the edge 47 ps ahead of the top's mean at FF
and so hold more than their paths need; after detailed routing its
route-eco stage reached -3.6 ps on the ingress and then stopped on a tool
error (RSZ-0074), so the top has no final database and has not been
signed off. Its run g2, which reads the SDC again on the routed estimates
and shrinks hold cells that a path does not need, reached global route at
-27.6 ps (TNS -49.0 ps against -2,171.6 ps) and, after detailed routing and
the route-eco stage's first round, -5.9 ps at one endpoint (the head clock
gate's enable from `in_valid`) with hold and shift clean; its second round
stopped on the same tool error and OpenROAD then crashed (signal 11), so
the top is still not signed off. Neither level has been through a clean run.

## Release 1.2

Release 1.2 is commit 7dac8c8; the commits after it change no file that
release 1.2 builds or reads (`make release-diff` compares them), and add
the 1.25 GHz grade beside it. Its interface specification was corrected
in 44a6bb2, where the released text was wrong (when `PENDING` reads 1
after a core reset) or silent (register transfer latency, when a read
takes its value, which writes start a transfer, when `FRAME` and
`SPECIAL` are set, a clear lost at a register reset, the egress delay);
the design it describes is unchanged. A pair without a value (an infinite or
NaN input) now carries the byte `8'h80` (-128) instead of 0, so that the
top-MLP engine can tell it from a value of 0 ([plan](doc/eco_marker.rst)).
It is a metal-only ECO on the requantization ECO's routed partition: the
spare NOR2 `spare_4_2` (NOR2x1) and inverter `spare_4_4` (INVx2), 2.4 um
from `u_requant/out_byte[7]_reg`, are rewired so that the register stores
the OR of its old D and the defined flag. Six pins change; no cell is
added, removed, moved or resized; five nets are routed on M2 to M4; the
masks M1 to M4 and V1 to V3 change, none from V4 up. The changed path,
`out_byte[7]` D, goes from +152.7 to +113.4 ps of setup at SS and from
+44.4 to +56.9 ps of hold at FF (the stage's extraction).

![The patch's region in release 1.2: the two registers light blue, the two spares orange, the changed nets before the ECO pale grey and after it M2 blue, M3 green, M4 red](runs/piu_part_metal_eco_region.png)

The picture is drawn by `scripts/eco_picture.py` from clean-10's dump,
which gives the same file as trial t3's ([route record](runs/eco_marker_route.rst)).

It is the clean run clean-10: a fresh clone of 7dac8c8 with `build` an
empty link into a cache folder ran `make -k -j3 signoff NUM_THREADS=6
RECORD=1` once, to its end, with no restart, no commit pulled in and
nothing else on the machine ([clean-run record](runs/clean_signoff.rst),
section Clean-10). All six configurations are at SIGNOFF PASS:

| Configuration | Verdict | Figures (clean-10) |
| --- | --- | --- |
| `piu_part` | SIGNOFF PASS (27 checks) | setup +30.9 ps SS, hold +10.0 ps FF, port skew 41.6 ps, clock slew 40.5 ps, IR 0.16%, 25.02 mW; final DEF and netlist byte for byte clean-7's |
| `piu_part_eco` | SIGNOFF PASS (28) | 0.474% of instances changed (25 added, 35 removed, 103 resized, 21 moved) |
| `piu_part_metal_eco` | SIGNOFF PASS (28) | 0 changed cells, 5 nets rerouted, V4 to M6, pins, pin order and outline unchanged |
| `piu` | SIGNOFF PASS (28) | setup +9.0 ps SS, hold +9.6 ps FF, port skew 29.3 ps, clock slew 54.2 ps, data slew 311.7 ps (limit 320), IR 0.57%, 116.41 mW |
| `piu_eco` | SIGNOFF PASS (29) | the top with the requantization ECO partition, top unchanged, 116.43 mW |
| `piu_metal_eco` | SIGNOFF PASS (29) | the top's netlist, placement, pins and outline unchanged, 116.43 mW |

Flat timing of both levels passes all six mode and corner sessions with
either partition: func setup +4.33 / +7.52 ps at SS and hold +6.14 /
+6.88 ps at FF (base / metal). Every own check passes: final floorplan
checks at both levels, SLVT 25.5% and 11.5%, scan shift through 8 of 8
and 36 of 36 chains, four-state reset, depth 19 cycles for all 7,020
pairs, and both ECOs' bench checks.

The top now carries 348df7c (a buffer halfway along a long net whose far
load stays over the slew limit), the 10 ps setup margin of its route-eco
stage (f421da9), and 7dac8c8: the clock stage no longer leaves a clock
gate copy without flops. In clean-8 such a copy sat at the die's corner
behind 25 delay buffers, the top's worst supply drop (1.03%); clean-10's
top reads 0.57%, as clean-7's did. Against clean-7, the top gains 2.8 ps
of setup and 3.2 ps of hold, and its worst data-pin slew moves from the
skid clock gate's SE pin (310.5 ps) to `_17897_/Y` (311.7 ps).

What chip integration takes again for 1.2: the partition's GDS (masks M1
to M4 and V1 to V3), its netlist and SPEF, and its Liberty views (the
changed path's arcs), and the top's GDS with it; the LEF, pins and every
layer from V4 up are those of 1.1's requantization ECO
([integration notes](doc/integration.rst), section Metal ECO of release
1.2). What the release does not cover is that
of release 1.1, below.

For those who need to rebuild them: release 1.0 is commit 10f32eb and
release 1.1 is commit d6b041f.

## Release 1.1

Release 1.1 recovers area and power in the partition. It is the clean run
clean-7: a fresh clone of commit d6b041f with `build` an empty link into a
cache folder ran `make -k -j3 signoff NUM_THREADS=6 RECORD=1` once, from
start to end, with no restart and no commit pulled in
([clean-run record](runs/clean_signoff.rst), section Clean-7). Function,
ports, pins and their order, macros, `LANES` = 16, the 19-cycle depth and
the 1,404-cycle throughput are those of release 1.0, and the top-level
testbench and its test cases are release 1.0's, unchanged. What changed:

- `piu_correct` takes one pair each pair interval and shares one 24x14 and
  one 24x24 multiplier and one adder, with the anchor terms prepared once
  an anchor in term sets owned by a row buffer (plan, section Correction
  datapath; review R14 to R20).
- Each SRAM wrapper gates its macro's clock with the access enable, test
  enable on `scan_en`; the clock stage gives the gate the SLVT ICGx4.
- Hold cells are treated at their cause: chains stitched again by clock
  leaf after the tree, input port registers tapped ahead of the mean
  within the port window, row SRAM leaves tapped for their input hold.
- The partition core is sized again for 54% with the hold cells expected,
  and the top's floorplan follows the partition's width, the partitions
  moved toward the centre column and the freed width left at the strip's
  ends. Top port registers that no net lands in the window get a leaf of
  one to four buffers of their own.
- The ECO stages rerun on a change of the content that they read, the
  flow's partition views carry the derated clock tree paths, and the ECO
  finds the requantizer's inputs by net name rather than by gate name.

Every level is signed off in clean-7:

- `piu_part`: **SIGNOFF PASS** (27 checks): setup +30.9 ps at SS, hold
  +10.0 ps at FF, port skew 41.6 ps (bar 44.4), clock slew 40.5 ps, IR
  0.16%, 25.02 mW, die 15,889 um2 at 54.0% utilization, DRC clean.
- `piu`: **SIGNOFF PASS** (28 checks): setup +6.2 ps at SS, hold +6.4 ps
  at FF, port skew 30.0 ps, clock slew 54.1 ps, worst data-pin slew
  310.5 ps (limit 320), IR 0.57%, 116.40 mW (1.0: 162.70 mW), DRC clean on
  247 windows, LVS and routing pass.
- The requantization ECO on the signed-off partition changed 184
  instances by sign-off's count (25 added, 35 removed, 103 resized, 21
  moved; 0.474% against the 2% bar; the stage's own count is 163, as it
  counts no move) with 0 routing markers, taking 171 of 206 freed gates
  again; requantization setup at SS +227.4 -> +133.0 ps. `piu_part_eco`:
  **SIGNOFF PASS** (28 checks); `piu_eco`: **SIGNOFF PASS** (29 checks, the top's
  netlist, placement, pins and outline unchanged).
- Flat timing of both levels with the per-copy SPEF passes all six mode
  and corner sessions: func setup +4.0 ps at SS, func hold +5.8 ps at FF.
- Every own check passes: final floorplan checks at both levels (the
  partition at 54.0% with 2,073 hold cells), SLVT 25.5% and 11.5%, scan
  shift through 8 of 8 and 36 of 36 chains, four-state reset, depth 19
  cycles for all 7,020 pairs.
- The hand-off built from clean-7's databases after the run passes its ten
  read-back comparisons ([contents](runs/handoff.rst), section Hand-off of
  clean-7).

The partition against release 1.0 (1.0: clean-6; 1.1: clean-7; power by
group counted on trial t2, whose partition clean-7 repeats database for
database: [1.1 power record](runs/release_1_1_power.rst), [1.0 by
cause](runs/release_1_0_causes.rst)):

| Partition | 1.0 | 1.1 | Target of 1.1 |
| --- | --- | --- | --- |
| Cells after synthesis | 47,849 | 34,810 | at most 36,000 (met) |
| Placed cells, final | 56,375 | 38,822 | |
| Hold cells, final | 6,222 | 2,073 | at most 3,000 (met) |
| Power at the workload, TT | 35.21 mW | 25.02 mW | at most 28 mW (met) |
| SRAMs (estimate: typical-only views) | 19.83 mW | 9.89 mW | |
| Lanes | 5.67 mW | 5.92 mW | |
| Clock tree (with the SRAM clock gates in 1.1) | 3.91 mW | 3.37 mW | |
| Correction | 2.29 mW | 2.85 mW | |
| Sequencer and anchor | 1.39 mW | 1.05 mW | |
| Fused multiply-add and requantization | 1.30 mW | 1.33 mW | |
| Port registers | 0.51 mW | 0.51 mW | |
| Hold cells | 0.26 mW | 0.07 mW | |
| Die | 156.384 x 127.710 um, 19,972 um2 | 124.416 x 127.710 um, 15,889 um2 | |
| Utilization, final | 53.5% | 54.0% | 53.5 to 55% (met) |
| Setup at SS / hold at FF | +9.1 / +9.9 ps | +30.9 / +10.0 ps | met |

About 9.8 mW of the SRAMs' 9.95 mW saving is the SRAM clock gates', an
estimate, since the SRAM views are typical only. The correction halved
in cells but draws more than before (2.85 against 2.29 mW), which is not
traced (review R18).

What the release does not cover: the DRC deck judges the windows that it
draws, the SRAM timing and power views are typical only, so paths through
the SRAMs and the SRAM power are estimates, and the top-level testbench
alone catches 25 of 30 top mutants and 22 of 30 partition mutants of the
1.1 RTL, below the 26 that a release judges on it alone; the added bench
brings both to 27, and the item stands in `signoff/pending`. The runs are
in the [run records](runs/README.rst).

Clean-7's top was built before 348df7c, which gives the top's route-eco a
buffer halfway along a long net whose far load stays over the slew limit
after repair (on the t2 trial's top, the skid clock gate's SE pin at
376 ps); clean-7's top reads 310.5 ps on that pin. Release 1.2's clean run
is the first to use it.

## Release 1.0

Release 1.0 is commit 10f32eb, for those who need to rebuild it. It was
first built in the clean run clean-6 ([clean-run record](runs/clean_signoff.rst),
section Clean-6), and a fresh clone of 10f32eb, run once with
`make -k -j3 signoff NUM_THREADS=8`, gave SIGNOFF PASS for `piu_part`,
`piu`, `piu_part_eco` and `piu_eco` with clean-6's figures; the only
difference was the ECO's count, which sign-off gives as 196 instances (44
added, 65 removed, 84 resized, 3 moved; 0.348%). Its partition was
156.384 x 127.710 um with 47,849 cells after synthesis, 6,222 hold cells
and 35.21 mW at the workload; its top drew 162.70 mW.

## Targets

Release 1.2 (clean-10) against the specification. Its partition is
clean-7's byte for byte, so the partition figures are release 1.1's; release
1.1's top figures are in the [clean-run record](runs/clean_signoff.rst),
sections Clean-7 and Clean-10, and release 1.0's in section Clean-6.

| Target (specification) | Measured | Met | Run |
| --- | --- | --- | --- |
| Four samples per 1,420 cycles at F = 27 | 1,404 for int8, int4 and mixed rows | met | bench `test=workload_int8`, `_int4`, `_mixed` under sign-off, clean-10 |
| At most 21 cycles from issue to the output buffer | 19, the same for all 7,020 pairs | met | `make test-depth` in clean-10 |
| Core clock 1.125 GHz at SS, partition | sign-off setup +30.9 ps at SS in func (1.0: +9.1 ps) | met | clean-10, `signoff run signoff/piu_part.toml` |
| Hold at FF, partition | +10.0 ps in func and shift, with the derived minimum budgets | met | clean-10 sign-off |
| Core clock and hold, top | setup +9.0 ps at SS, hold +9.6 ps at FF in both modes (1.1: +6.2 and +6.4 ps; 1.0: +18.1 and +9.2 ps) | met | clean-10 sign-off `slack` |
| Flat timing across both levels | all six sessions pass with either partition, func setup +4.33 / +7.52 ps at SS, hold +6.14 / +6.88 ps at FF (base / metal ECO) | met | `make flat-timing` and `make metal-checks` in clean-10 |
| Register clock 100 MHz, asynchronous | crossings bounded in the SDC; sign-off `crossings` passes at both levels | met | clean-10 sign-off |
| Modes `func` and `shift`, full scan, clock gating | 8 chains in the partition, 4 at the top; shift simulated through every chain of the final netlists, 8 of 8 and 36 of 36; the final floorplan checks trace every chain at both levels | met | `make check-scan-piu_part`, `check-scan-piu`, `check-final-*` in clean-10 |
| Port budgets 350/320 ps, 4 ns on the register port | in the SDC; port register skew 41.6 ps at the partition (none of 383 over 44.4) and 29.3 ps at the top (none of 735 over) | met | clean-10 sign-off `clocks` |
| Clock slew at most 60 ps at TT | 40.5 ps at the partition, 54.2 ps at the top | met | clean-10 sign-off `clocks` |
| Outline 5:1, die area 20,100 um2 (partition) and 116,400 um2 (strip) | strip 762.912 x 152.550 um (5.00:1, 116,382 um2); partition die 124.416 x 127.710 um (15,889 um2), core 123.552 x 127.170 um | met | clean-10 sign-off `goals` at both levels |
| Partition utilization 54% (final) | 54.0% of the core (cells, taps and macros, fill excluded), held to 53.5 to 55% by the final floorplan check | met | clean-10 final check and sign-off |
| Channels at most 12 um | 8.208 um, partitions abutting the centre column's channels | met | clean-10 final check |
| Partitions to M6, top to M7, M8/M9 power | partition routed on M2 to M6, top on M2 to M7, sign-off `routing` passes at both levels | met | clean-10 |
| Static IR drop 3% (1% partition, 2% top) | partition 0.16%, top 0.57% (worst net) | met | clean-10 sign-off `ir` ([record](runs/power_grid.rst)) |
| SLVT at most 35% of cells | 25.5% partition, 11.5% top (own cells) | met | clean-10, `make check-slvt-*` |
| DRC and LVS | partition: DRC passes on the 36 of 169 windows that the deck drew, LVS passes (SRAMs as black boxes); top: DRC passes on the 247 of 1232 windows drawn, LVS passes | met | clean-10 sign-off |
| Partition 26,000 cells, top 15,000 | 34,810 and 19,510 after synthesis; placed 38,822 and 26,036 (1.0: 47,849 and 19,893) | planned sizes corrected | [synthesis](runs/synthesis.rst), clean-10 |
| Coverage 90% of lines and branches | partition 100% of lines, 99.6% of branches (one `else` of `piu_correct` not reached); top 100% and 99.8%; one exclusion | met | clean-10 sign-off `coverage` |
| Mutants 26 of 30 | 27 of 30 at both levels with the added bench, control 19 of 20 and 20 of 20; the locked top-level testbench alone catches 25 (top) and 22 (partition), listed in `signoff/pending` | met with the added bench | clean-10 sign-off, [mutants](runs/mutants.rst) |
| ECO (round half to even, saturation at -127) | on clean-7's signed-off partition: 184 instances changed by sign-off's count (25 added, 35 removed, 103 resized, 21 moved; 0.474%, bar 2%), 0 routing markers, requantization setup +227.4 -> +133.0 ps at SS; SIGNOFF PASS for the partition (28 checks) and for the top with it (29 checks) | met | clean-7 and clean-10 (the same figures), [ECO plan](doc/eco_requant.rst), [trial record](runs/release_1_1_trials.rst) |
| Metal-only ECO, byte `8'h80` for a pair without a value | 0 cells added, removed, resized or moved; 6 pins, 5 nets on M2 to M4; masks M1 to M4 and V1 to V3, none from V4 up; `out_byte[7]` D setup +152.7 -> +113.4 ps at SS; SIGNOFF PASS for the partition (28 checks) and for the top with it (29 checks, top unchanged) | met | clean-10, [ECO plan](doc/eco_marker.rst), [route record](runs/eco_marker_route.rst) |

## RTL freeze

The RTL is frozen at commit daf8e1a. The first full pass called for no
change to the logic: its last RTL changes only hold the assertions of the
ingress, packer, partition and pair sequencer until the first reset, so
that gate-level runs from a random start are not judged before it. Later
RTL changes need a reason from a report, a review finding or a failing
test, given in their commit. One has been made since: commit 5d63073 arms
those assertions only after a reset of 8 cycles, since a random low on the
partition's reset path armed them in clean-5's top gate-level run; it
changes no logic outside the checks. Clean-6 ran the bench, mutants,
coverage and depth test again with it.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), `yosys` (with `read_slang`) and `yosys-abc`,
`sby` and `z3`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`,
`python3` and `make`, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, whose GDS stream script and KLayout
technology the flow uses where they lie. Only SIGNOFF PASS from
`signoff run` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the arithmetic, partition and depth tests,
the formal test of the started flag, the module proofs of two
surviving mutants (`make test-survivors`), the bench with coverage (and mutants
at the top) under `signoff run --only lock,design,bench,coverage[,mutants]`,
the partition through global placement with its constraint, macro and
supply checks and the floorplan check, `signoff run --early` at both
levels, and the 1.25 GHz grade's top-level bench in the grade's tree
(`make ci-1250`, about a minute on this machine). With it, `.ci/run` from a
fresh clone with an empty `HOME` took 1,096 s here, beside a flow run at 6
threads. From a fresh clone with an empty `HOME` it took about 20 minutes on
this machine before coverage joined it.

The flow, a level at a time (`DESIGN=piu_part` or `piu`). The clean runs of
releases 1.1 and 1.2 used `NUM_THREADS=6` for every stage (release 1.0's used 8); a
run repeats exactly only at the same count.

    make gds DESIGN=piu_part NUM_THREADS=6
    make abstract
    make gds DESIGN=piu NUM_THREADS=6

The stages are `synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `route-eco`, a routing-marker stage, `final` and
`gds`. Each saves its database under `build/<level>/` and reruns only
when the content of its inputs changes. The `route-eco` stage extracts the
routed design, repairs what still misses in either mode (the repairs of
`flow/<level>/eco.tcl`), moves only new and resized cells, and reroutes
only their nets; its report `route_eco.rpt` gives the timing before and
after. At the top it first balances the partition clock pins against the
top's registers at SS, TT and FF on the extracted wires, by changing cells
of the delay chain and of the partition branch in place (section
Post-route balance of the [boundary timing record](runs/boundary_timing.rst)),
and after its own extraction makes a second round (`flow/piu/route_eco.tcl`:
late port registers moved, slew, setup and hold repaired again on the new
wires; [record](runs/route_eco_second.rst)). The marker stage
(`5_4_markers.odb`) routes again the nets of any marker that the route-eco
stage's detailed route left, and passes a clean database on unchanged.
The partition's abstract (LEF, and Liberty for SS, TT and FF, each written
in a session of its own) comes from its final database.

Sign-off of both levels, with the project's own checks of the final layout
(floorplan and utilization, SLVT share, scan shift through every chain,
four-state reset, flat timing, depth), takes hours and stays out of CI:

    make -k -j3 signoff NUM_THREADS=6

With three jobs, the partition's sign-off and the requantization ECO run
beside the top's build. A detailed route of either level or of the ECO
takes up to 20 GB at 8 threads, so the stages that run one take a lock
(`flock build/.route.lock`) and never run side by side; nothing else that
routes should share a 47 GB machine with them.

The requantization ECO leaves the frozen tree as it is. `make eco-check`
applies `eco/requant.patch` to a copy under `build/eco/src` and runs the
patched bench on the patched RTL (it must pass) and on the frozen RTL (it
must fail). `make eco` synthesizes the patched requantizer and patches it
into the routed partition with the spare cells, into `build/piu_part_eco`,
and `make signoff-eco` judges both levels with it. `make signoff` runs
both.

The marked-byte change of release 1.2 is a metal-only ECO on the
requantization ECO's partition ([plan](doc/eco_marker.rst)). Its RTL,
model, test and document changes are `eco/marker.patch`, which
`make eco-marker-src` applies after `eco/requant.patch` to a copy under
`build/eco/marker/src`. `make metal-eco` rewires a spare NOR2 and inverter
beside the requantizer, routes only the new and cut nets on M2 to M4 in a
scratch session with every other net held as special wiring (and a
neighbour that the stage's region DRC finds in a new marker), and writes the
partition, its views and the top's GDS with it into
`build/piu_part_metal_eco`; its report `reports/eco_marker.rpt` lists the
spare cells taken, the pins and masks changed and the changed path's timing.
`make signoff-metal-eco` judges `piu_part_metal_eco` and `piu_metal_eco`,
`make metal-checks` runs flat timing with the new partition, and
`make eco-checks` runs the bench checks of both ECOs (`eco-check`, and
`eco-check-marker`, whose runs with a defined byte must fail on the
requantization ECO's RTL and all others pass on both). `make signoff` runs
them all. The bench checks stay out of CI: from an empty build they took
895 s and 1,094 s, most of it in two builds of the top-level testbench
([record](runs/eco_marker_bench.rst)).

`make handoff` writes each level's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner and resolved `func` and `shift` SDC into
`build/handoff` (with the requantization ECO's partition) and the same
with the metal ECO's partition into `build/handoff_metal_eco`, reads the
written SDC back in plain `sta` against the project's, and lists the
contents with their hashes. What chip integration
needs is in [the integration notes](doc/integration.rst).

Items that fail and are known stand in `signoff/pending` with their figures.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (the specification with floorplan and clocking), the interface, the pair arithmetic, the design review |
| `rtl/` | SystemVerilog, one module a file |
| `models/` | behavioural models of the three SRAM macros |
| `tb/`, `tests/` | the top-level testbench, unit and depth tests, test sets from the model |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts: a small library, and setup, floorplan, clock and ECO files for each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and their records |
