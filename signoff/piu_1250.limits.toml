# Top level piu of the 1.25 GHz grade, with four partitions of that grade
kind = "block"
kit = "asap7"
cells = 30000                          # twice the planned 15,000 of its own

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                        # 1.25 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORTS
# The neighbours' budgets stay absolute at the faster clock.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER
[limits]
ir_drop_pct = 2.0                      # share of the 3% budget, each partition has 1%

# Macro power of the specification scaled from 1.125 to 1.25 GHz
[power]
macro_mw = { fakeram_256x128 = 4.45 }

# THROUGHPUT
[[goal]]
figure = "bench_max_cycles_per_4_samples"      # every run that prints it, int8, int4 and mixed
max = 1420

# OUTLINE
# The strip of the released grade (762.912 x 152.550 um).
[[goal]]
figure = "die_area_um2"
max = 116400
