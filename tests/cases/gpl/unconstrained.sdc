# ======================================================================
# unconstrained.sdc: the clock alone, with no port budget
# ======================================================================

create_clock -name core_clk -period 1000 [get_ports clk]
