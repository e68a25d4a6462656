# ======================================================================
# pins.tcl: every partition pin on the south edge, in port order
# ======================================================================

# ----------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------
# West to east: the port's control pins and data in the switch core's
# order, then the block of configuration, segment and test pins that
# faces the top's centre column. The clock stands alone in the middle.
set port_order {
  ing_valid ing_slot gnt_valid gnt_slot egr_valid ing_data egr_data
}
set block_order {
  rst_n mf_start map_arm map_ready irq
  cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_err cfg_rdata
  seg_req seg_empty seg_gnt seg_gnt_id seg_ret seg_ret_id
  scan_en test_mode scan_in scan_out
}
set clock_pin   clk
set pin_layer   M5
set pin_stride  3
set clock_clear 6
set strap_clear 0.060

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Ports by base name, each bus in ascending bit order
proc ports_of {block base} {
  set found {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
      lappend found [list [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set port_pins {}
foreach base $port_order {
  lappend port_pins {*}[ports_of $block $base]
}
set block_pins {}
foreach base $block_order {
  lappend block_pins {*}[ports_of $block $base]
}

set signal_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
set listed [expr {[llength $port_pins] + [llength $block_pins] + 1}]
if {$listed != $signal_count} {
  utl::error FLW 120 "$signal_count signal ports, but the pin order lists $listed"
}

# ----------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------
# A pin under an M5 strap could not leave the edge, so tracks that the
# grid covers are skipped.
set layer  [$tech findLayer $pin_layer]
set grid   [$block findTrackGrid $layer]
set core   [$block getCoreArea]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set clear  [expr {round($strap_clear * $dbu)}]
set tracks {}
foreach x [$grid getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} {
    continue
  }
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clear && $x < [lindex $strap 1] + $clear} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The clock takes the free track nearest the middle, with room on both
# sides for its wide wire.
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_index 0
foreach x $tracks {
  if {abs($x - $middle) < abs([lindex $tracks $clock_index] - $middle)} {
    set clock_index [lsearch -exact $tracks $x]
  }
}
set clock_x [lindex $tracks $clock_index]

proc place_south {name x layer dbu} {
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] \
    -force_to_die_boundary
}

place_south $clock_pin $clock_x $pin_layer $dbu

set index 0
foreach name $port_pins {
  if {abs($index - $clock_index) < $clock_clear} {
    set index [expr {$clock_index + $clock_clear}]
  }
  place_south $name [lindex $tracks $index] $pin_layer $dbu
  incr index $pin_stride
}
set port_end $index

set index [expr {[llength $tracks] - 1 - $pin_stride * ([llength $block_pins] - 1)}]
if {$index < $port_end} {
  utl::error FLW 121 "the south edge has no room for [llength $block_pins] more pins"
}
foreach name $block_pins {
  place_south $name [lindex $tracks $index] $pin_layer $dbu
  incr index $pin_stride
}

utl::info FLW 122 "placed $listed pins on the south edge, clock at [expr {$clock_x / double($dbu)}] um"
