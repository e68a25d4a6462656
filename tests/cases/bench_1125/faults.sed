# ======================================================================
# faults.sed: faulty inputs of the grade's bench, each behind a plusarg
# ======================================================================
s|bus.apb_stretch = access_time - earliest;|bus.apb_stretch = access_time - earliest + ($test$plusargs("aim_late") ? bus.core_period : 0.0);|
s|apb_write(top_reg(TOP_PLL_CFG), 32'(grade_pll_cfg));|apb_write(top_reg(TOP_PLL_CFG), $test$plusargs("write_5128") ? 32'h5128 : 32'(grade_pll_cfg));|
s|apb_write(top_reg(TOP_PLL_CFG), 32'h5240);|apb_write(top_reg(TOP_PLL_CFG), $test$plusargs("write_5244") ? 32'h5244 : 32'h5240);|
s|bench.ref_period_ns = ref_period_ns;|bench.ref_period_ns = $test$plusargs("wrong_reference") ? ref_period_ns * 0.888 : ref_period_ns;|
s|end while (mf_phase() != N_SLOT + 1 - apb_cycles);|end while (mf_phase() != N_SLOT + 1 - apb_cycles * ($test$plusargs("arm_early") ? 2 : 1));|
s|poll_from  = last_cycle - 40 - |poll_from  = last_cycle - ($test$plusargs("poll_late") ? -40 : 40) - |
s|apb_write(top_reg(TOP_IRQ_STATUS), 32'h100);|apb_write(top_reg(TOP_IRQ_STATUS), $test$plusargs("keep_lock_lost") ? 32'h0 : 32'h100);|
s|grade_clock_up(PLL_CFG_RESET);|grade_clock_up($test$plusargs("wrong_reset") ? 16'h5124 : PLL_CFG_RESET);|
s|return grade_pll ? grade_pll_cfg : PLL_CFG_RESET;|return (grade_pll \&\& !$test$plusargs("traffic_reset")) ? grade_pll_cfg : PLL_CFG_RESET;|
s|kept_setting = grade_pll ? grade_pll_cfg : 16'h5240;|kept_setting = $test$plusargs("keep_5240") ? 16'h5240 : grade_pll ? grade_pll_cfg : 16'h5240;|
s|kept_setting = grade_pll_cfg;|kept_setting = $test$plusargs("keep_5240") ? 16'h5240 : grade_pll_cfg;|
s|longint'(apb_period_ns \* (p % 7) \* 1000.0 /|longint'(apb_period_ns * (p % 7) * ($test$plusargs("offset_wide") ? 100000.0 : 1000.0) /|
s|^\( *\)apb_expect(top_reg(TOP_IRQ_STATUS), (grade_pll_cfg != setting_before)|\1if ($test$plusargs("lose_lock_lost")) apb_write(top_reg(TOP_IRQ_STATUS), 32'h100);\n&|
/task grade_clock_up/,/endtask/s|apb_write(top_reg(TOP_CTRL), 32'h1);|if (!$test$plusargs("no_soft_reset")) apb_write(top_reg(TOP_CTRL), 32'h1);|
