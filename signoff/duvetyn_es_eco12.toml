# ----------------------------------------------------------------------
# duvetyn_es_eco12.toml: sign-off of the top's release 1.2 ECO
# ----------------------------------------------------------------------

include = ["signoff/duvetyn_es.limits.toml", "signoff/duvetyn_es_power.toml"]
design  = "designs/duvetyn_es_eco12.json"
patience = 4.0

# The reference netlist is the patched RTL synthesized again; the layout
# is release 1.1's routed top, changed in metal alone, with the 1.2
# partition
[files]
synth = "build/eco12/duvetyn_es/synth/duvetyn_es.v"
def   = "build/eco12/duvetyn_es/final/duvetyn_es.def"
gds   = "build/eco12/duvetyn_es/final/duvetyn_es.gds"

# ----------------------------------------------------------------------
# Frozen against release 1.1
# ----------------------------------------------------------------------
# A metal-only change: REVISION's two changed bits move to spare ties,
# and the clock tree is kept as release 1.1 left it
[frozen]
start  = "build/eco/duvetyn_es/final/duvetyn_es.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "REVISION's bits move to spare tie cells placed in release 1.1, so no cell is added, moved or removed"

[[goal]]
figure = "cells_moved"
max    = 0

# Both databases hold the same instances in the same places. The
# comparison counts as added the spare tie-high that bit 1 now reads, and
# as removed the two tie cells that bits 0 and 1 left, which stand where
# they stood with their outputs open
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 2

# Two read-data inputs, their old and new tie nets, and the spare ties'
# nets that give way
[[goal]]
figure = "nets_rerouted"
max    = 12

# ----------------------------------------------------------------------
# Hardened partition, PLL and memories
# ----------------------------------------------------------------------

[[macro]]
name   = "es_port"
lef    = "build/eco12/es_port/views/es_port.lef"
gds    = "build/eco12/es_port/final/es_port.gds"
lib    = { slow = "build/eco12/es_port/views/es_port_ss.lib", typical = "build/eco12/es_port/views/es_port_tt.lib", fast = "build/eco12/es_port/views/es_port_ff.lib" }
report = "build/signoff/es_port_eco12/report.json"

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
workload        = "+test=workload +apb_period_ns=10"

# The committed power sources must follow the bump plan and the
# partition's abstract
[[rebuilt]]
committed = "signoff/duvetyn_es_power.toml"
built     = "build/eco12/duvetyn_es/power_sources.toml"
