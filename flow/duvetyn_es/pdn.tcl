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
# The M9 straps run on the bump lines: VDD at 5 um plus multiples of
# 10 um, VSS at multiples of 10 um, each 1.6 um wide. M8 carries the
# current across between the bump columns, 50 um apart, and took most of
# the drop, so it runs at half that pitch: VDD at 2.5 um plus multiples
# of 5 um, VSS at multiples of 5 um, 1.4 um wide to keep the 1 um that
# long M8 edges need between them. Offsets count from the core's corner
# to a strap's centre line.
set core        [$block getCoreArea]
set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set mesh_width  1.6
set mesh_pitch  10.0
set mesh_gap    [expr {$mesh_pitch / 2.0 - $mesh_width}]
set cross_width 1.4
set cross_pitch 5.0
set cross_gap   [expr {$cross_pitch / 2.0 - $cross_width}]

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
add_pdn_stripe -grid core -layer M8 -width $cross_width -spacing $cross_gap -pitch $cross_pitch \
  -nets {VDD VSS} -starts_with POWER -offset [first_line $core_y $cross_width $cross_pitch 2.5]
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
# Over each partition the M7 straps come in VDD and VSS pairs 0.4 um apart
# at the core's pitch, counted from the partition's own corner, so that a
# pair straddles its middle. The partition draws its 60 mW there in the
# drop analysis, and with the core's straps up to 5.4 um off it, the
# current ran that far along a single M6 pin strap.
set port_master  [[ord::get_db] findMaster es_port]
set port_middle  [expr {[$port_master getWidth] / double($dbu) / 2.0}]
set pair_width   0.544
set pair_gap     0.4
set pair_pitch   10.8
set vdd_centre   [expr {$port_middle - ($pair_width + $pair_gap) / 2.0}]
set pair_offset  [expr {$vdd_centre - floor($vdd_centre / $pair_pitch) * $pair_pitch}]

define_pdn_grid -name partition -voltage_domains CORE -macro -cells {^es_port$}
add_pdn_stripe -grid partition -layer M7 -width $pair_width -spacing $pair_gap -pitch $pair_pitch \
  -offset $pair_offset -nets {VDD VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# ----------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------
# Over the PLL the VDD lines of the mesh carry VDDA instead, fed from its
# two bumps, and the VSS lines go on. These straps lie on the core's own
# M8 and M9 lines, so that every VSS strap over the PLL is joined to the
# mesh on both sides (pll_join.tcl), and reach down to its M7 supply pins.
set pll_box [[$block findInst $pll] getBBox]
set pll_x   [expr {[$pll_box xMin] / double($dbu)}]
set pll_y   [expr {[$pll_box yMin] / double($dbu)}]

define_pdn_grid -name pll -voltage_domains CORE -macro -instances "^[string map {. \\.} $pll]\$"
add_pdn_stripe -grid pll -layer M8 -width $cross_width -spacing $cross_gap -pitch $cross_pitch \
  -nets {VDDA VSS} -starts_with POWER -offset [first_line $pll_y $cross_width $cross_pitch 2.5]
add_pdn_stripe -grid pll -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -nets {VDDA VSS} -starts_with POWER -offset [first_line $pll_x $mesh_width $mesh_pitch 5.0]
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
