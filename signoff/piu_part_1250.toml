include = "signoff/piu_part_1250.limits.toml"
design = "designs/piu_part.json"

# The partition of the 1.25 GHz grade, judged from the grade's own tree
# (build/grade/src), in which constraints/*.sdc are the grade's copies and
# build is the grade's build folder.

# The build folder can be moved with -D build=FOLDER, to judge a scratch
# database without touching the flow's own.
[vars]
build = "build"

[files]
synth = "$build/piu_part/1_synth.v"
odb = "$build/piu_part/6_final.odb"
gds = "$build/piu_part/6_final.gds"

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
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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

# RELEASE TARGETS
# The grade keeps release 1.1's cell goal, and its power goal scaled from
# 1.125 to 1.25 GHz as the SRAM power of the limits is. The power figure
# rests on typical-only SRAM views.
[[goal]]
figure = "synth_cells"
max = 36000

[[goal]]
figure = "power_mw"
max = 31.1
