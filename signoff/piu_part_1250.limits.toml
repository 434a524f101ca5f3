# Partition piu_part of the 1.25 GHz grade, placed four times in the strip
kind = "block"
kit = "asap7"
cells = 52000                          # twice the planned 26,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                        # 1.25 GHz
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

# Macro power of the specification scaled from 1.125 to 1.25 GHz
[power]
macro_mw = { fakeram7_64x256 = 3.34, fakeram_32x46 = 0.56 }

# OUTLINE
# The partition of release 1.2 was held within this area at 54%.
[[goal]]
figure = "die_area_um2"
max = 20100
