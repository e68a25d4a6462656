# ======================================================================
# bumps.tcl: supply bump plan of the top level
# ======================================================================

# VDD bumps stand on a 50 um lattice at (25 + 50i, 25 + 50j) from the die
# origin, and VSS bumps on the same lattice moved 25 um in x and y. The
# M9 straps run on these lines: VSS at multiples of 10 um, VDD at 5 um
# beyond. Two VDDA bumps sit over the PLL on VDD lines, which carry
# VDDA there. Run by tclsh with the partition's LEF, this prints sign-off's
# power sources: under each pad, points every strap width along the M9
# strap that the bump lands on, so that they cover the strap as the pad
# does. The flow sources it for the same bumps.

namespace eval bumps {

  # --------------------------------------------------------------------
  # Plan figures, um
  # --------------------------------------------------------------------
  variable layer        M9
  variable pad          16.0
  variable lattice      50.0
  variable first        25.0
  variable line_pitch   10.0
  variable edge_margin  8.0
  variable vdda_spread  15.0
  variable vdda_margin  25.0
  variable strap_width  1.6

  # Nearest VDD line (5 um beyond a multiple of 10) to a coordinate
  proc vdd_line {value} {
    variable line_pitch
    expr {5.0 + round(($value - 5.0) / $line_pitch) * $line_pitch}
  }

  # Bumps as a list of {net x y}. die and keep_out are boxes
  # {x1 y1 x2 y2} of the die and of the PLL with its keep-out.
  proc plan {die pll keep_out} {
    variable pad
    variable lattice
    variable first
    variable edge_margin
    variable vdda_spread
    variable vdda_margin

    lassign $die dx1 dy1 dx2 dy2
    lassign $pll px1 py1 px2 py2
    lassign $keep_out kx1 ky1 kx2 ky2

    # VDDA: two bumps either side of the PLL's middle, on one row
    set middle_x [expr {($px1 + $px2) / 2.0}]
    set middle_y [expr {($py1 + $py2) / 2.0}]
    set vdda_y   [vdd_line $middle_y]
    set result   {}
    foreach side {-1 1} {
      lappend result [list VDDA [vdd_line [expr {$middle_x + $side * $vdda_spread}]] $vdda_y]
    }
    set analog $result

    # VDD and VSS lattices, clear of the die edge, of the PLL's keep-out
    # and of the VDDA bumps
    set half [expr {$pad / 2.0}]
    foreach {net offset} [list VDD $first VSS [expr {$first + $lattice / 2.0}]] {
      for {set y $offset} {$y <= $dy2 - $edge_margin} {set y [expr {$y + $lattice}]} {
        for {set x $offset} {$x <= $dx2 - $edge_margin} {set x [expr {$x + $lattice}]} {
          if {$x < $dx1 + $edge_margin || $y < $dy1 + $edge_margin} {
            continue
          }
          if {$x + $half > $kx1 && $x - $half < $kx2 && $y + $half > $ky1 && $y - $half < $ky2} {
            continue
          }
          set near 0
          foreach bump $analog {
            lassign $bump - ax ay
            if {hypot($x - $ax, $y - $ay) < $vdda_margin} {
              set near 1
            }
          }
          if {!$near} {
            lappend result [list $net $x $y]
          }
        }
      }
    }
    return $result
  }
}

# ----------------------------------------------------------------------
# Command line: tclsh bumps.tcl PARTITION.lef
# ----------------------------------------------------------------------
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  source [file join [file dirname [info script]] outline.tcl]
  set outline [outline::plan {*}[outline::lef_size [lindex $argv 0] es_port]]
  lassign [dict get $outline pll] x y
  set pll [list $x $y [expr {$x + $outline::pll_width}] [expr {$y + $outline::pll_height}]]
  set points [dict create]
  set steps [expr {int($bumps::pad / $bumps::strap_width)}]
  foreach bump [bumps::plan [dict get $outline die] $pll [dict get $outline keep_out]] {
    lassign $bump net x y
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {$y - $bumps::pad / 2.0 + ($step + 0.5) * $bumps::strap_width}]
      dict lappend points $net [format {["%s", %.1f, %.1f]} $bumps::layer $x $along]
    }
  }
  puts {[power]}
  dict for {net list} $points {
    puts "sources.$net = \[[join $list {, }]\]"
  }
}
