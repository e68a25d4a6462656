# ======================================================================
# apb_tree.tcl: apb_clk's root delayed to the core tree
# ======================================================================

# In shift the tester drives ref_clk and apb_clk together, so the paths
# between core_clk and apb_clk are timed there as between synchronous
# clocks. The core tree reaches the top's registers at the partitions'
# insertion, and apb_clk's own tree is far shorter, so the bridge's paths
# into core_clk missed hold by about 300 ps at FF, more than padding can
# give them within their 888 ps bound in func. A chain of buffers of the
# core tree's own Vt between the apb_clk port and its tree brings the
# mean arrival of the apb_clk registers to that of the top's core_clk
# registers, so the two trees track over the corners.

set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at a clock's own flops of the top
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDFH|DFF)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 320 "no flops of $clock"
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------
# Chain at the port
# ----------------------------------------------------------------------
# Each buffer goes in right behind the port, ahead of those before it.
# The chain stops where one more buffer, at the last one's delay, would
# take the APB mean further past the core mean than it stands short.
set target   [mean_arrival core_clk]
set arrival  [mean_arrival apb_clk]
set port     [$block findBTerm apb_clk]
set box      [$port getBBox]
set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
utl::info FLW 321 "apb_clk flops' mean [format %.1f $arrival] ps, core_clk flops' mean [format %.1f $target] ps"

set count 0
set step  0.0
while {$count < 64 && ($count == 0 || $arrival + $step / 2.0 < $target)} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_SL -location $location \
    -buffer_name clk_root_apb_delay -net_name clk_root_apb_delay
  incr count
  estimate_parasitics -placement
  set before  $arrival
  set arrival [mean_arrival apb_clk]
  set step    [expr {$arrival - $before}]
  # The first buffer also takes the port's wire to the tree's root off
  # the port's weak driver, so only the later ones must add delay
  if {$count > 1 && $step <= 0.0} {
    utl::error FLW 322 "buffer $count at apb_clk's root added no delay"
  }
}
if {abs($arrival - $target) > 30.0} {
  utl::error FLW 323 "apb_clk flops' mean [format %.1f $arrival] ps after $count buffers, core mean\
    [format %.1f $target] ps"
}
utl::info FLW 324 "$count buffers at apb_clk's root: apb_clk flops' mean [format %.1f $arrival] ps,\
  core_clk flops' mean [format %.1f $target] ps"
