# ======================================================================
# eco_spares.tcl: metal-only changes with the spare groups
# ======================================================================

# A spare whose output drives no net is free. Groups are named
# spare_<group>_<cell>, as the release 1.1 ECO placed them.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The group nearest a point that still holds free cells of every kind
# asked for, a kind named twice for two cells (nor0 and nor1 are both of
# kind nor). Returns a list of instance names in the order asked.
proc spare_group_near {point kinds} {
  set groups [dict create]
  foreach inst [[eco_block] getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group kind]} {
      continue
    }
    regsub {^(nor|nand|inv|buf|xor)\d$} $kind {\1} kind
    if {([spare_free $inst] && [$inst getName] ni $::eco_reserved) || $kind in {tielo tiehi}} {
      dict lappend groups $group [list $kind [$inst getName]]
    }
  }
  set best ""
  set best_distance 0
  dict for {group cells} $groups {
    set chosen {}
    foreach wanted $kinds {
      foreach cell $cells {
        lassign $cell kind name
        if {$kind eq $wanted && $name ni $chosen} {
          lappend chosen $name
          break
        }
      }
    }
    if {[llength $chosen] < [llength $kinds]} {
      continue
    }
    set here [distance $point [inst_centre [eco_inst [lindex $chosen 0]]]]
    if {$best eq "" || $here < $best_distance} {
      set best $chosen
      set best_distance $here
    }
  }
  if {$best eq ""} {
    utl::error FLW 330 "no spare group holds free cells of kinds $kinds"
  }
  foreach name $best {
    if {![string match *_tie* $name]} {
      lappend ::eco_reserved $name
    }
  }
  return $best
}

# A net of a buffer and inverter tree, of the polarity asked for, whose
# driver lies nearest a point: 0 for the root's value, 1 for its inverse
proc tree_net_near {root point polarity} {
  set best ""
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry name inverted
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [[eco_block] findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {$inverted == $polarity} {
          set here [distance $point [inst_centre $inst]]
          if {$best eq "" || $here < $best_distance} {
            set best $name
            set best_distance $here
          }
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master -> kind]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [[$out getNet] getName] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 335 "no net of polarity $polarity in the tree of $root"
  }
  return $best
}

# Of several nets of one function, the one whose driver lies nearest
proc nearest_net {names point} {
  set best ""
  foreach name $names {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 331 "no net $name in the layout"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set here [distance $point [inst_centre [$iterm getInst]]]
        if {$best eq "" || $here < $best_distance} {
          set best $name
          set best_distance $here
        }
      }
    }
  }
  return $best
}

# The spares and their ties are kept from optimization; a cell or net
# that the change edits loses that mark
proc spare_free_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
  }
}

# Joins a spare's input to a net in place of its tie, or a pin of any
# cell to another net. The net that loses the pin is routed again. A
# routed net that only gains a pin keeps its wire, and the router adds
# the branch, so that the paths through it keep their delays.
proc spare_join {inst_name pin net_name} {
  set inst [eco_inst $inst_name]
  spare_free_touch $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    spare_free_touch $old
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  set net [[eco_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] $net_name]
  }
  $iterm connect $net
  if {[$net getWire] eq "NULL"} {
    dict set ::eco_touched $net_name 1
  } else {
    dict set ::eco_extended $net_name 1
  }
  lappend ::eco_joined [list $inst_name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}

# Takes a pin off its net and leaves it open, as a spare's output
proc spare_release {inst_name pin} {
  set inst [eco_inst $inst_name]
  spare_free_touch $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    spare_free_touch $old
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
    lappend ::eco_joined [list $inst_name $pin [$old getName] -]
  }
}

# The record of every pin moved: instance, pin, old net, new net
proc eco_write_joins {path} {
  set out [open $path w]
  foreach entry $::eco_joined {
    puts $out [format "%-40s %-4s %-24s %s" {*}$entry]
  }
  close $out
}

# The spares that the change uses, one a line with cell and place in um,
# for the record and the picture
proc eco_write_used {path} {
  set used $::eco_used
  foreach entry $::eco_joined {
    if {[string match spare_* [lindex $entry 0]]} {
      lappend used [lindex $entry 0]
    }
  }
  set out [open $path w]
  foreach name [lsort -unique $used] {
    set inst [eco_inst $name]
    lassign [inst_centre $inst] x y
    set micron [[eco_block] getDbUnitsPerMicron]
    puts $out [format "%-24s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  close $out
}

set ::eco_joined {}
set ::eco_reserved {}
set ::eco_used {}
set ::eco_extended [dict create]
