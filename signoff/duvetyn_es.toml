# ----------------------------------------------------------------------
# duvetyn_es.toml: sign-off of the top level
# ----------------------------------------------------------------------

include = "signoff/duvetyn_es.limits.toml"
design  = "design.json"
patience = 4.0

[files]
synth = "build/duvetyn_es/synth/duvetyn_es.v"
def   = "build/duvetyn_es/final/duvetyn_es.def"
gds   = "build/duvetyn_es/final/duvetyn_es.gds"

# ----------------------------------------------------------------------
# Hardened partition, PLL and memories
# ----------------------------------------------------------------------

[[macro]]
name = "es_port"
lef  = "build/es_port/views/es_port.lef"
gds  = "build/es_port/final/es_port.gds"
lib  = { slow = "build/es_port/views/es_port_ss.lib", typical = "build/es_port/views/es_port_tt.lib", fast = "build/es_port/views/es_port_ff.lib" }

[[macro]]
name  = "es_pll"
lef   = "views/es_pll.lef"
lib   = { slow = "views/es_pll_ss.lib", typical = "views/es_pll_tt.lib", fast = "views/es_pll_ff.lib" }
model = ["model/es_pll_control.sv", "model/es_pll.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/duvetyn_es.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/duvetyn_es.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------
# Ports that the specification's limits leave out
# ----------------------------------------------------------------------

# Test inputs come from the tester at the scan shift rate
[[timing.port]]
name      = ["scan_in", "scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 4.0

# In func the test pins sit on the switch-core edge with the data pins'
# budget; case analysis holds scan_en and test_mode at 0.
[[timing.port]]
name      = ["scan_in", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.35]
load_ff   = 4.0

# Clocks and asynchronous resets carry no budget, only the switch core's driver
[[timing.port]]
name      = ["apb_clk", "ref_clk", "rst_n", "apb_rst_n"]
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"

# The forwarded core clock drives the switch core's edge registers
[[timing.port]]
name      = ["edge_clk"]
modes     = ["func", "shift"]
load_ff   = 4.0

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through es_reset_sync"

# ----------------------------------------------------------------------
# Scan inserted in the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
