# ----------------------------------------------------------------------
# es_port_1125.toml: sign-off of the partition at the 1.125 GHz grade
# ----------------------------------------------------------------------

include = "signoff/es_port_1125.limits.toml"
design  = "designs/es_port_1125.json"

[files]
synth = "build/g1125/es_port/synth/es_port.v"
def   = "build/g1125/es_port/final/es_port.def"
gds   = "build/g1125/es_port/final/es_port.gds"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# The top's bench runs the PLL's behavioural model
[[macro]]
name  = "es_pll"
lef   = "views/es_pll.lef"
lib   = { slow = "views/es_pll_ss.lib", typical = "views/es_pll_tt.lib", fast = "views/es_pll_ff.lib" }
model = ["model/es_pll_control.sv", "model/es_pll.sv"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# The configuration bus keeps the APB's 32 bits, and no register of a
# port is wider than 25 bits on read or 18 bits on write.
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "bits above the widest register of a port read as 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits above the widest writable field of a port are ignored"

# The top holds the core reset inactive in test mode, so the partition
# needs no test-mode term of its own; the pin belongs to its test interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test interface pin with no use inside the partition"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/es_port_1125.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/es_port_1125.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------

# Every signal port is registered inside the partition. The top keeps its
# 1.0 GHz budgets on the switch-core edge and gives up part of them on the
# centre column, where flat timing of the grade left it room.
[[timing.port]]
name      = ["ing_*", "gnt_*", "mf_start"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["egr_*"]
modes     = ["func", "shift"]
output_ns = [-0.015, 0.55]
load_ff   = 4.0

[[timing.port]]
name      = ["map_arm", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "seg_empty", "seg_gnt", "seg_gnt_id", "rst_n"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["map_ready", "irq", "cfg_ack", "cfg_err", "cfg_rdata", "seg_req", "seg_ret", "seg_ret_id"]
modes     = ["func", "shift"]
output_ns = [-0.02, 0.59]
load_ff   = 4.0

# The top's clock tree drives the clock pin
[[timing.port]]
name      = ["clk"]
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"

# The flops' scan inputs are timed in every mode, so the scan ports carry
# a core budget in func
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.010, 0.64]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [-0.015, 0.66]
load_ff   = 4.0

# Scan ports in shift mode, at 10 ns
[[timing.port]]
name      = ["scan_in", "scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.010, 2.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [-0.015, 2.5]
load_ff   = 4.0

# ----------------------------------------------------------------------
# Scan inserted in the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
