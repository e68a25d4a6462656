# ======================================================================
# pdn.tcl: top power grid and the PLL's VDDA straps
# ======================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "es_pll"} {
    set pll [$inst getName]
  }
}

add_global_connection -net VDD  -pin_pattern {^VDD$}  -power
add_global_connection -net VSS  -pin_pattern {^VSS$}  -ground
add_global_connection -net VDDA -inst_pattern "^[string map {. \\.} $pll]\$" -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# The M8 and M9 mesh runs on the bump lines: VDD straps at 5 um plus
# multiples of 10 um, VSS at multiples of 10 um, each 1.6 um wide.
# Offsets count from the core's corner to a strap's centre line.
set core       [$block getCoreArea]
set core_x     [expr {[$core xMin] / double($dbu)}]
set core_y     [expr {[$core yMin] / double($dbu)}]
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_gap   [expr {$mesh_pitch / 2.0 - $mesh_width}]

proc first_line {origin width pitch phase} {
  set line [expr {$phase + ceil(($origin + $width / 2.0 - $phase) / $pitch) * $pitch}]
  expr {$line - $origin}
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.5   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -nets {VDD VSS} -starts_with POWER -offset [first_line $core_y $mesh_width $mesh_pitch 5.0]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -nets {VDD VSS} -starts_with POWER -offset [first_line $core_x $mesh_width $mesh_pitch 5.0]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# The core's M7 straps cross each partition's M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {^es_port$}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------
# Over the PLL the VDD lines of the mesh carry VDDA instead, fed from its
# two bumps, and the VSS lines go on. These straps count from the PLL's
# corner, and reach down to its M7 supply pins.
set pll_box [[$block findInst $pll] getBBox]
set pll_x   [expr {[$pll_box xMin] / double($dbu)}]
set pll_y   [expr {[$pll_box yMin] / double($dbu)}]

define_pdn_grid -name pll -voltage_domains CORE -macro -instances "^[string map {. \\.} $pll]\$"
add_pdn_stripe -grid pll -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -nets {VDDA VSS} -starts_with POWER -offset [first_line $pll_y $mesh_width $mesh_pitch 5.0]
add_pdn_stripe -grid pll -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -nets {VDDA VSS} -starts_with POWER -offset [first_line $pll_x $mesh_width $mesh_pitch 5.0]
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
