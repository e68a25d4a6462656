# ======================================================================
# scan_stitch.tcl: the top's own chain, core flops then APB flops
# ======================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------
# The port or instance at the top of a flop's clock net, through clock
# gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set gate   [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$gate getFirstInput] getNet]
    } else {
      return [$gate getName]
    }
  }
  return ""
}

set core {}
set apb  {}
foreach flop [scan_flops] {
  if {[clock_root [lindex $flop 0]] eq "apb_clk"} {
    lappend apb $flop
  } else {
    lappend core $flop
  }
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# Each group runs up its west half and down its east half in strips of
# eight rows, so it ends on the south edge where it started. The core
# flops come first and the APB flops last. In shift both clocks come
# from the tester, and the core tree is the later by about 400 ps, so a
# step from a core flop to an APB flop is held safely by the late launch,
# where the other way round would race. scan_out[16] then counts from
# apb_clk in the SDC.
proc column {flops strip} {
  set flops [lsort -real -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $strip] \
         [lreverse [serpentine [lrange $flops $half end] $strip]]
}
set order [concat [column $core 2.16] [column $apb 2.16]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
set previous [port_net {scan_in[16]}]
foreach flop $order {
  set scan_input [[lindex $flop 0] findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  set previous [[[lindex $flop 0] findITerm QN] getNet]
}
drive_port {scan_out[16]} $previous BUFx2_ASAP7_75t_R
utl::info FLW 261 "chain scan_in\[16\] to scan_out\[16\]: [llength $core] core flops, then [llength $apb] on apb_clk"
