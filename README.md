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

![Placement density of the partition, row SRAMs at the north corners](runs/piu_part_place.png)

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement exist at full size at both levels, and every bench
run passes. Clock trees, routing, GDS, sign-off and the requantization ECO
are not done yet. The top's global route after placement still overflows by
224 on one net. Mutants pass the bar (26 of 30 caught). The open
items are in the [run records](runs/README.rst).

## Targets

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Four samples per 1,420 cycles at F = 27 | 1,404 for int8, int4 and mixed rows | bench `test=workload_int8`, `_int4`, `_mixed` under `signoff run --only bench` |
| At most 21 cycles from issue to the output buffer | 19, the same for every pair | `make test-depth` |
| Core clock 1.125 GHz at SS | WNS +85.5 ps partition, +86.2 ps top, TNS 0 | `make place`, placement parasitics, ideal clocks, place-2 and place-3 ([record](runs/placement_5to1.rst)) |
| Hold at FF | not run | |
| Register clock 100 MHz, asynchronous | crossings bounded in the SDC, early sign-off passes | `make early-piu` |
| Modes `func` and `shift`, full scan, clock gating | SDC for both modes; 8 chains in the partition, 4 at the top, every non-synchronizer flop on a chain; clock gates on every wide register bank | `make check-floorplan` |
| Port budgets 350/320 ps, 4 ns on the register port | in the SDC, early sign-off passes | `make early-piu` |
| Outline 5:1 | 762.9 x 152.6 um, 5.00:1; partition 159.0 x 127.7 um | `make floorplan`, place-3 |
| Partition utilization 54% (final) | 48.5% at placement, sized for 54% routed; routed figure not measured | place-2 |
| Channels at most 12 um | 8.2 um | `make floorplan DESIGN=piu` |
| Partitions to M6, top to M7, M8/M9 power | set in the flow and checked on the placed databases | `make check-floorplan` |
| Static IR drop 3% (1% partition, 2% top) | not run | |
| SLVT at most 35% of cells | 24.9% partition, 7.8% top, after placement | place-2, place-3 |
| Partition 26,000 cells, top 15,000, unique 41,000 | after synthesis 47,628 (synth-1) and 19,328 (the synthesis of place-3), 66,956 unique; placed 48,204 and 21,201, 214,017 in the strip | [synthesis](runs/synthesis.rst), [placement](runs/placement_5to1.rst) |
| Sign-off at both levels, flat timing | not run | |
| ECO (round half to even, saturation at -127) | not started | |

The runs and their records are in [runs/](runs/README.rst).

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), `yosys` (with `read_slang`), `openroad`, `sta`,
`verilator`, `iverilog`, `python3` and `make`, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from
`signoff run` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the arithmetic, partition and depth tests,
the bench and mutants under `signoff run --only lock,design,bench[,mutants]`,
the partition through global placement with its constraint, macro and supply
checks and the floorplan check, and `signoff run --early` at both levels.
Items that fail and are known stand in `signoff/pending` with their figures;
none does at present, so the file is absent.
From a fresh clone with an empty `HOME` it took 20 minutes on this machine,
a third of it the mutants.

The flow, a level at a time (`DESIGN=piu_part` or `piu`, `NUM_THREADS=4` by
default):

    make synth DESIGN=piu_part
    make place DESIGN=piu_part
    make abstract
    make place DESIGN=piu

Each stage saves its database under `build/<level>/` and reruns only when the
content of its inputs changes.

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
