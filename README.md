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

![The routed partition of clean-6: standard cells, the row SRAMs at the north corners and the metadata SRAMs on the south edge](runs/piu_part_final.png)

![The strip of clean-6 as placement density: the top's own cells in the bands and the centre column, and the four partitions](runs/piu_final.png)

Release 1.0 is the clean run clean-6 (a fresh clone of commit 7d770f9,
moved by fast-forward to 405353e with make run again in the same clone at
stage boundaries; [clean-run record](runs/clean_signoff.rst), section
Clean-6). Every level is signed off:

- `piu_part`: **SIGNOFF PASS** (27 checks): setup +9.1 ps at SS, hold
  +9.9 ps at FF, port skew 34.3 ps, clock slew 32.2 ps, IR 0.23%, die
  19,972 um2 at 53.5% utilization, DRC clean on 42 windows.
- `piu`: **SIGNOFF PASS** (28 checks): setup +18.1 ps at SS, hold +9.2 ps
  at FF, port skew 36.0 ps, clock slew 52.8 ps, worst data-pin slew
  301.5 ps, IR 0.79%, 162.70 mW, DRC clean on 247 windows, LVS and
  routing pass. The route-eco stage's second round on its own extracted
  wires ([record](runs/route_eco_second.rst)) and the assertion guard of
  commit 5d63073 closed clean-5's three misses.
- The requantization ECO on the signed-off partition changed 196
  instances by sign-off's count (0.348% against the 2% bar) with 0 routing markers;
  requantization setup at SS +242.1 -> +126.2 ps. `piu_part_eco`:
  **SIGNOFF PASS** (28 checks, equiv against the patched RTL); `piu_eco`:
  **SIGNOFF PASS** (29 checks, the top's netlist, placement, pins and
  outline unchanged) ([ECO run](runs/eco_requant_route.rst), [ECO
  plan](doc/eco_requant.rst), [bench record](runs/eco_requant_bench.rst)).
- Flat timing of both levels with the per-copy SPEF passes all six mode
  and corner sessions: func setup +14.2 ps at SS, func hold +9.2 ps at FF.
- The hand-off built from the signed-off databases passes its ten
  read-back comparisons ([contents](runs/handoff.rst)).

`signoff/pending` is empty. What the release does not cover: the DRC deck
judges the windows that it draws (42 of 208 in the partition, 247 of 1232
at the top), the SRAM timing views are typical only, so paths through the
SRAMs are estimates, and the partition views that the top's own flow and
sign-off read keep write_timing_model's underated clock tree path values
(the hand-off views carry the derated ones; [boundary timing
record](runs/boundary_timing.rst)). The runs are in the [run
records](runs/README.rst).

## Release 1.1 (in progress)

Release 1.1 recovers area and power in the partition. Function, ports,
pins and their order, macros, `LANES` = 16, the 19-cycle depth and the
1,404-cycle throughput stay as released, and the top-level testbench and
its test cases are those of release 1.0. Release 1.0 can be rebuilt from
commit 10f32eb. What has landed:

- `piu_correct` takes one pair each pair interval and shares two
  multipliers and one adder, with the anchor terms prepared once an anchor
  in term sets owned by a row buffer (plan, section Correction datapath;
  review R14 to R20).
- Each SRAM wrapper gates its macro's clock with the access enable, test
  enable on `scan_en`; the clock stage gives the gate the SLVT ICGx4.
- Hold cells are treated at their cause: chains stitched again by clock
  leaf after the tree, input port registers tapped ahead of the mean
  within the port window, row SRAM leaves tapped for their input hold.
- The partition core is sized for the hold cells expected, and the top's
  floorplan follows the partition's width, with the row of partitions
  centred on the centre column and the freed width at the strip's ends.
- The ECO stages rerun on a change of the content that they read, and the
  flow's partition views carry the derated clock tree paths.

![Trial t2's routed 1.1 partition, 124.4 um wide: the row SRAMs at the north corners and the metadata SRAMs on the south edge](runs/piu_part_t2_final.png)

Trial figures against release 1.0 (partition trial t2 of commit 44a70b4,
judged by the partition's sign-off; [trial record](runs/release_1_1_trials.rst),
[release 1.0 by cause](runs/release_1_0_causes.rst)):

| Partition figure | 1.0 (clean-6) | 1.1 (trial t2) | Target |
| --- | --- | --- | --- |
| Cells after synthesis | 47,849 | 34,810 | at most 36,000 |
| Placed cells | 56,375 | 38,822 | |
| Hold cells, routed | 6,222 | 2,073 | at most 3,000 |
| Power at the workload, TT | 35.21 mW | 25.02 mW | at most 28 mW |
| of which SRAMs (estimate, typical-only views) | 19.83 mW | 9.89 mW | |
| of which clock tree | 3.91 mW | 3.37 mW | |
| Die | 156.384 x 127.710 um, 19,972 um2 | 124.416 x 127.710 um, 15,889 um2 | |
| Utilization, routed | 53.5% | 54.0% | 53.5 to 55% |
| Setup at SS / hold at FF | +9.1 / +9.9 ps | +30.9 / +10.0 ps | met |
| Port skew (bar 44.4 ps) | 34.3 ps | 41.6 ps | met |

On t2's partition the requantization ECO, once it found the
requantizer's inputs by net name instead of by gate name, changed 163
instances (0.42%, bar 2%), took 171 of 206 freed gates again, left 0
routing markers and kept +133.0 ps of setup into the requantization stage
at SS. The top's trial on t2's partition views is recorded in the trial
record.

Release 1.1 is not declared: it needs one `make -k signoff` from a fresh
clone at one commit, with SIGNOFF PASS at all four configurations and
every own check passing. Power by group beyond the SRAMs and the clock tree
is in the release 1.0 record; the 1.1 split by group is still to be
counted. The top-level testbench alone catches 25 of 30 top mutants and
22 of 30 partition mutants of the 1.1 RTL (26 needed at a release); the
added bench brings both to 27, and the item stands in `signoff/pending`.

## Targets

| Target (specification) | Measured | Met | Run |
| --- | --- | --- | --- |
| Four samples per 1,420 cycles at F = 27 | 1,404 for int8, int4 and mixed rows | met | bench `test=workload_int8`, `_int4`, `_mixed` under `signoff run --only bench` |
| At most 21 cycles from issue to the output buffer | 19, the same for every pair | met | `make test-depth` |
| Core clock 1.125 GHz at SS, partition | sign-off setup +9.1 ps at SS in func (clean-5: +7.8 ps; clean-2: -41.6 ps) | met | clean-6, `signoff run signoff/piu_part.toml` |
| Hold at FF, partition | +9.9 ps in func and shift, with the derived minimum budgets (clean-2: -1.1 ps) | met | clean-6 sign-off |
| Core clock and hold, top | setup +18.1 ps at SS, hold +9.2 ps at FF in both modes (clean-2: -56.2 and -55.6 ps) | met | clean-6 sign-off `slack` |
| Flat timing across both levels | all six sessions pass, setup +14.2 ps at SS, hold +9.2 ps at FF in func (clean-5: SS setup +0.5 ps; clean-2: SS -52.4 ps, FF hold -100.7 ps) | met | `make flat-timing` in clean-6 |
| Register clock 100 MHz, asynchronous | crossings bounded in the SDC; sign-off `crossings` passes on the partition | met | early sign-off, route-2 |
| Modes `func` and `shift`, full scan, clock gating | 8 chains in the partition, 4 at the top; shift simulated through every chain of clean-6's final netlists, 8 of 8 in the partition and 36 of 36 at the top; the final floorplan checks trace every chain at both levels | met | `make check-scan-piu_part`, `check-scan-piu`, `check-final-*` in clean-6 |
| Port budgets 350/320 ps, 4 ns on the register port | in the SDC; port register skew 34.3 ps at the partition (none of 382 over 44.4) and 36.0 ps at the top (none of 735 over; clean-5: 52.8 ps) | met | clean-6 sign-off `clocks` |
| Clock slew at most 60 ps at TT | 32.2 ps at the partition, 52.8 ps at the top | met | clean-6 sign-off `clocks` |
| Outline 5:1, die area 20,100 um2 (partition) and 116,400 um2 (strip) | strip 762.912 x 152.550 um (5.00:1, 116,382 um2); partition die 156.384 x 127.710 um (19,972 um2), core 155.520 x 127.170 um | met | clean-6 sign-off `goals` at both levels |
| Partition utilization 54% (final) | 53.5% of the core (cells, taps and macros, fill excluded; clean-2 52.3%) | met (53.5 to 55%) | clean-6 final area report and sign-off |
| Channels at most 12 um | 8.2 um | met | `make floorplan DESIGN=piu` |
| Partitions to M6, top to M7, M8/M9 power | partition routed on M2 to M6, top on M2 to M7, sign-off `routing` passes at both levels | met | clean-6 |
| Static IR drop 3% (1% partition, 2% top) | partition 0.23%, top 0.79% (worst net; clean-2 had 1.45% and 23.6%) | met | clean-6 sign-off `ir` ([record](runs/power_grid.rst)) |
| SLVT at most 35% of cells | 25.0% partition, 10.9% top (own cells) | met | clean-6, `make check-slvt-*` |
| DRC and LVS | partition: DRC passes on the 42 of 208 windows that the deck drew (clean-5 also on 126 more drawn with other seeds), LVS passes (SRAMs as black boxes); top: DRC passes on the 247 of 1232 windows drawn, LVS passes | met | clean-6 sign-off |
| Partition 26,000 cells, top 15,000 | 47,849 and 19,893 after synthesis; routed 56,375 and 25,461 | planned sizes corrected | [synthesis](runs/synthesis.rst), clean-6 |
| Coverage 90% of lines and branches | 100% of counted points at both levels, one exclusion | met | [coverage](runs/coverage.rst) |
| Mutants 26 of 30 | 28 of 30 and the whole control draw; the two survivors argued equivalent, one proved | met | [mutants](runs/mutants.rst) |
| ECO (round half to even, saturation at -127) | on clean-6's signed-off partition: 196 instances changed by sign-off's count (44 added, 65 removed, 84 resized, 3 moved; 0.348%, bar 2%), 0 routing markers, requantization setup +242.1 -> +126.2 ps at SS; SIGNOFF PASS for the partition (28 checks) and for the top with it (29 checks: frozen netlist, placement, pins and outline, 0 top cells changed) | met | [ECO run](runs/eco_requant_route.rst), [plan](doc/eco_requant.rst), [bench](runs/eco_requant_bench.rst) |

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
the formal test of the started flag, the bench with coverage (and mutants
at the top) under `signoff run --only lock,design,bench,coverage[,mutants]`,
the partition through global placement with its constraint, macro and
supply checks and the floorplan check, and `signoff run --early` at both
levels. From a fresh clone with an empty `HOME` it took about 20 minutes on
this machine before coverage joined it.

The flow, a level at a time (`DESIGN=piu_part` or `piu`). The clean runs
used `NUM_THREADS=8` for every stage; a run repeats exactly only at the
same count.

    make gds DESIGN=piu_part NUM_THREADS=8
    make abstract
    make gds DESIGN=piu NUM_THREADS=8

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

    make -k -j3 signoff NUM_THREADS=8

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

`make handoff` writes each level's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner and resolved `func` and `shift` SDC into
`build/handoff`, reads the written SDC back in plain `sta` against the
project's, and lists the contents with their hashes. What chip integration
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
