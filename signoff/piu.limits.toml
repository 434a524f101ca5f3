# Top level piu, with four piu_part partitions
kind = "block"
kit = "asap7"
cells = 30000                          # twice the planned 15,000 of its own

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88888                    # 1.125 GHz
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

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# THROUGHPUT
[[goal]]
figure = "bench_max_cycles_per_4_samples"      # every run that prints it, int8, int4 and mixed
max = 1420

# OUTLINE
# Fixed at RTL freeze: the 5:1 strip whose height is the partition's die
# and the two routing bands (762.912 x 152.550 um).
[[goal]]
figure = "die_area_um2"
max = 116400
