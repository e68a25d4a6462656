# ======================================================================
# gpl_checks.tcl: constraint, macro and supply checks after placement
# ======================================================================

# Reads a placed database and the level's own SDC afresh, and counts the
# faults that must stop a landing. Inputs come from the environment:
# CHECK_DB, CHECK_SDC, CHECK_LIBS, CHECK_REPORT, and CHECK_EDIT, a script
# by which a test spoils the database first. Exits 1 on any fault.
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Every warning while the SDC is read is a name that matched nothing or
# a command that did not apply.
set sdc_log [file rootname $::env(CHECK_REPORT)].sdc.log
set sdc_status [catch {
  with_output_to_variable sdc_text { read_sdc $::env(CHECK_SDC) }
} sdc_error]
set channel [open $sdc_log w]
puts $channel $sdc_text
close $channel
if {$sdc_status} {
  fault "SDC stops: $sdc_error"
}
foreach line [split $sdc_text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fault "SDC: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, ports without a delay
# and loops all show here.
with_output_to_variable setup_text { check_setup -verbose }
foreach line [split $setup_text \n] {
  if {[regexp {Warning|WARNING} $line]} {
    fault "check_setup: $line"
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Each macro must be fixed, inside the core, on the manufacturing grid
# and clear of every other macro.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {![llength $macros]} {
  fault "no macro is placed"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# Every supply pin must sit on a net of its kind, and each net's grid
# must be whole.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set grid_log [file rootname $::env(CHECK_REPORT)].$net_name.grid
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $grid_log} result]} {
    fault "power grid of $net_name: $result"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set channel [open $::env(CHECK_REPORT) w]
puts $channel "faults [llength $faults]"
foreach text $faults {
  puts $channel $text
}
close $channel

if {[llength $faults]} {
  puts "gpl checks: [llength $faults] faults, see $::env(CHECK_REPORT)"
  exit 1
}
puts "gpl checks: clean"
exit 0
