# ----------------------------------------------------------------------
# es_port_1125.limits.toml: partition limits of the 1.125 GHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000                   # twice the partition estimate of 22,000

# IR drop of 2.5% per core rail is shared with the top, which holds 2.0%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 1.125 GHz (0.8889 ns), rounded down to the picosecond
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline of the 1.0 GHz grade, 74.736 x 218.43 um (16,325 um2)
[[goal]]
figure = "die_area_um2"
max    = 16500.0
