include = "signoff/piu_part.limits.toml"
design = "designs/piu_part.json"

# The marked-byte change as a metal-only ECO on the requantization ECO's
# partition. It is judged from the twice-patched tree (build/eco/marker/src),
# whose RTL, bench and test cases it needs. The make target links the
# flow's build folder into that tree as build, as for the requantization
# ECO.
[vars]
build = "build"

[files]
synth = "$build/piu_part_metal_eco/1_synth.v"
odb = "$build/piu_part_metal_eco/6_final.odb"
gds = "$build/piu_part_metal_eco/6_final.gds"

# FROZEN
# Every cell, fill and taps included, keeps its master and place, and the
# grid, clock trunks and other wires from V4 up stay as they were, since
# only the metal and via masks below may change.
[frozen]
start = "$build/piu_part_eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]
reason = "the change rewires a spare NOR2 and inverter where they stand and routes the new and cut nets on M2 to M4"

# ECO SIZE
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/piu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/piu_part.sdc"]

# PORT BUDGETS
# One set serves all four placements, because every port is registered next
# to its pin and the top drives or takes it with a band register beside the
# partition.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# The partition is tested where it stands, in the top's bench, so the top's
# output SRAM needs its model here too.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer to bypass, and keeps the pin so that its scan interface matches the top's"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into chains after global placement"

# POWER
[power]
workload = "test=workload_int8"

# EXTRA BENCH
# The added bench of the top, with the top's own RTL, as for the main bench.
[[extra_bench]]
top = "piu_extra_tb"
files = ["rtl/piu.sv", "rtl/piu_core_regs.sv", "rtl/piu_ingress.sv", "rtl/piu_out_ram.sv", "rtl/piu_packer.sv",
         "rtl/piu_regs.sv", "rtl/piu_reset_sync.sv", "rtl/piu_result_band.sv", "rtl/piu_row_band.sv",
         "rtl/piu_rowsum.sv", "rtl/piu_sync.sv", "tb/piu_port_monitor.sv", "tests/extra/piu_extra_tb.sv"]
plusargs = ["+test=scale_switch", "+test=anchor_special", "+test=anchor_density", "+test=core_reset",
            "+test=unit_rounding"]

# COVERAGE
[[coverage.exclude]]
module = "piu_pair_seq"
text = ["if (row_done && queue_count == 2'd1 + 2'(pop))"]
reason = "unreachable from the top's ingress: a ready sample waits at the head only while the partition's other buffer is still busy, so no further sample can be written behind it"
