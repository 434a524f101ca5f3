include = "signoff/piu_1250.limits.toml"
design = "design.json"

# The 1.25 GHz grade, judged from the grade's own tree (build/grade/src), in
# which constraints/*.sdc are the grade's copies and build is the grade's
# build folder.

# The build folder can be moved with -D build=FOLDER, to judge a scratch
# database without touching the flow's own.
[vars]
build = "build"

[files]
synth = "$build/piu/1_synth.v"
odb = "$build/piu/6_final.odb"
gds = "$build/piu/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/piu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/piu.sdc"]

# MACROS
[[macro]]
name = "piu_part"
lef = "$build/piu_part/piu_part.lef"
gds = "$build/piu_part/6_final.gds"
lib = { slow = "$build/piu_part/piu_part_ss.lib", typical = "$build/piu_part/piu_part_tt.lib", fast = "$build/piu_part/piu_part_ff.lib" }
report = "$build/signoff/piu_part_1250/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# PORT BUDGETS
# The scan chains are idle in func, and their pins take a quarter of a core
# period each way so that every endpoint stays constrained. Half a period
# left no room for the delay cell that shift-mode hold puts between each
# scan input and its partition (103 ps at SS).
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives both resets as plain inputs"

[[crossing]]
scheme = "synchroniser"
from = ["transfer_request_reg", "u_regs.register_current_reg", "core_ack_reg", "core_valid_reg", "core_frame_reg", "core_special_reg"]
reason = "the scale handshake's request and acknowledge and the level status bits, each through a two-flop synchronizer"
gated_by = ["u_reg_reset.chain[1]_reg"]    # the register side's current bit is cleared by its reset gate from the assertion of reg_rst_n

[[crossing]]
scheme = "reset"
from = ["u_reg_reset.chain[1]_reg"]
modes = ["func"]
reason = "the register side's reset gate clears the current bit from the assertion of reg_rst_n, so the core sees PENDING at once; it reaches the core only through the current bit's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["transfer_scale[*]_reg", "transfer_clear[*]_reg"]
reason = "held by the register side while its request is high, and taken by the core only on the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"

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
# Test mode bypasses the reset synchronizers, which the main bench never
# enters, so a bench of its own holds the handshake outputs low from a reset
# asserted in test mode.
[[extra_bench]]
top = "piu_scan_reset_tb"
files = ["tb/piu_scan_reset_tb.sv"]
plusargs = ["+test=scan_reset"]

# The term sets that a partition prepares ahead, special anchors against
# their finite lookalikes, the densest sample switches and core resets in
# mid-sample, from the case sets of tests/extra/README.rst.
[[extra_bench]]
top = "piu_extra_tb"
files = ["tb/piu_port_monitor.sv", "tests/extra/piu_extra_tb.sv"]
plusargs = ["+test=scale_switch", "+test=anchor_special", "+test=anchor_density", "+test=core_reset",
            "+test=unit_rounding"]

# COVERAGE
[[coverage.exclude]]
module = "piu_pair_seq"
text = ["if (row_done && queue_count == 2'd1 + 2'(pop))"]
reason = "unreachable from the top's ingress: a ready sample waits at the head only while the partition's other buffer is still busy, so no further sample can be written behind it"
