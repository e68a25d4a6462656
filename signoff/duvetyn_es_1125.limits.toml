# ----------------------------------------------------------------------
# duvetyn_es_1125.limits.toml: top-level limits of the 1.125 GHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000                   # twice the top's own estimate of 16,000

# Core rails share 2.5% with the partitions, which hold 0.5%; VDDA allows 2%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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
name           = "ref_clk"
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs at 100 MHz from ref_clk through the PLL bypass
[[timing.clock]]
name           = ["core_clk", "ref_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Switch-core edge
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["ing*", "gnt*", "mf_start"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["egr*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.35]
load_ff   = 4.0

# ----------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"]
modes     = ["func", "shift"]
output_ns = [0.0, 4.5]
load_ff   = 4.0

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Least data words delivered per 1,000 cycles over the eight ports, in
# a window where every slot of every port is assigned, granted and fed
# at its channel's full rate
[[goal]]
figure = "bench_words_per_kcycle"
min    = 999.0

# Least data words delivered per 1,000 words taken in over the eight
# ports, in a window of full load that holds a whole grow and a whole
# shrink sequence on every port, from command to idle. The slot that a
# shrink frees and the ramping sources carry no data (G.7044), so the
# rate per cycle is not the bar in this window.
[[goal]]
figure = "bench_step_words_per_kword"
min    = 999.0

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline of the 1.0 GHz grade, 719.28 x 239.76 um (172,455 um2)
[[goal]]
figure = "die_area_um2"
max    = 174000.0
