# ----------------------------------------------------------------------
# duvetyn_es_1125.toml: sign-off of the top at the 1.125 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/duvetyn_es_1125.limits.toml", "signoff/duvetyn_es_power.toml"]
design  = "designs/duvetyn_es_1125.json"
patience = 4.0

[files]
synth = "build/g1125/duvetyn_es/synth/duvetyn_es.v"
def   = "build/g1125/duvetyn_es/final/duvetyn_es.def"
gds   = "build/g1125/duvetyn_es/final/duvetyn_es.gds"

# ----------------------------------------------------------------------
# Frozen against release 1.2
# ----------------------------------------------------------------------
# The grade is a drop-in replacement for release 1.2 at the chip: the
# layout is built anew, but the outline, the pins and their order stay.
[frozen]
start  = "build/eco12/duvetyn_es/final/duvetyn_es.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.2 in the chip, so its outline, pins and pin order are release 1.2's"

# ----------------------------------------------------------------------
# Hardened partition, PLL and memories
# ----------------------------------------------------------------------

[[macro]]
name = "es_port"
lef  = "build/g1125/es_port/views/es_port.lef"
gds  = "build/g1125/es_port/final/es_port.gds"
report = "build/signoff/es_port_1125/report.json"
lib  = { slow = "build/g1125/es_port/views/es_port_ss.lib", typical = "build/g1125/es_port/views/es_port_tt.lib", fast = "build/g1125/es_port/views/es_port_ff.lib" }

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
sdc  = ["constraints/duvetyn_es_1125.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/duvetyn_es_1125.sdc"]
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
# Structure
# ----------------------------------------------------------------------

# Registers are 32-bit words, so the two low address bits select nothing
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word-aligned; the byte offset is ignored"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The PLL's lock status is read by software through a two-flop
# synchroniser; lock also takes part in the core's raw reset (below).
[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock"]
to     = ["u_apb.u_lock_sync.sync_meta"]
reason = "lock status, a level, through es_sync into the APB domain"

# The core's raw reset joins the pin, the soft reset, lock and the bypass
# select; every one of them is asserted asynchronously and released
# through es_reset_sync in the core domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n", "u_apb.soft_reset", "u_apb.bypass_select", "u_pll.lock"]
modes  = ["func"]
reason = "resets are asserted asynchronously and released through es_reset_sync"

# APB-to-core bridge: a request toggle into the core, an acknowledge
# toggle back; the address, data and window are held from the request's
# toggle until its acknowledge, and the response from the acknowledge
# until the next request.
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req_toggle", "u_bridge.ack_toggle"]
reason = "four-phase toggle handshake of the APB-to-core bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_window", "u_bridge.held_write"]
reason = "held in the APB domain from the request toggle until its acknowledge; the core samples them after its synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.resp_rdata", "u_bridge.resp_err"]
reason = "held in the core domain from the acknowledge toggle; the APB domain samples them after its synchronised acknowledge"

# Status levels read by software
[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.irq"]
reason = "port interrupts, levels, through es_sync into the APB domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.core_release", "u_clkrst.u_core_sync.sync_q"]
reason = "the core's reset state, a level, through es_sync into the APB domain for the status register"

# The partition's view gives its upper read-data bits no arc: they are
# tied low inside it.
[[crossing]]
scheme = "static"
from   = ["u_port*.cfg_rdata"]
reason = "cfg_rdata bits 25 to 31 of each partition are constant 0"

# ----------------------------------------------------------------------
# Scan inserted in the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Power: the workload run's activity and the bump plan's points as
# sources (in the included table)
# ----------------------------------------------------------------------

# The PLL's 3 mW comes from its Liberty view's leakage on VDDA, so it is
# not added again here.
[power]
workload        = "+test=workload +apb_period_ns=10 +pll_cfg=5124"

# The committed power sources must follow the bump plan and the
# partition's abstract
[[rebuilt]]
committed = "signoff/duvetyn_es_power.toml"
built     = "build/g1125/duvetyn_es/power_sources.toml"
