# Partition piu_part, placed four times in the strip
kind = "block"
kit = "asap7"
cells = 52000                          # twice the planned 26,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88888                    # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# POWER
[limits]
ir_drop_pct = 1.0                      # share of the 3% budget, the top has 2%

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_32x46 = 0.5 }

# OUTLINE
# Fixed at RTL freeze: the 54% utilization of the specification on the
# content of the first clean build (cells, taps and macros 10,660 um2,
# core 127.17 um high), with the core margins.
[[goal]]
figure = "die_area_um2"
max = 20100
