# MACRO POWER
# Sign-off adds the specification's figures (3.0 mW for a 64x256, 0.5 mW
# for a 32x46) to the SRAM views' own power, about 3.2 mW each, so the grid
# analysis and the power handed to the top take the same sums.
set macro_power_mw {fakeram7_64x256 6.2 fakeram_32x46 3.7}

# SUPPLY SOURCES
# The top feeds the partition over its M6 straps, so every strap is a
# source here.
set supply_source_options {-source_type FULL}

proc set_supply_sources { } {
}
