# MACRO POWER
# The SRAM views carry no usable power, so the grid analysis and the power
# handed to the top take the specification's figures for them.
set macro_power_mw {fakeram7_64x256 3.0 fakeram_32x46 0.5}

# SUPPLY SOURCES
# The top feeds the partition over its M6 straps, so every strap is a
# source here.
set supply_source_options {-source_type FULL}

proc set_supply_sources { } {
}
