# ======================================================================
# outline.tcl: die, columns and band of the top level
# ======================================================================

# Run by tclsh with the partition's LEF, this prints the die or the core
# for the flow's settings; the hooks source it for the same plan.

namespace eval outline {

  # --------------------------------------------------------------------
  # Plan figures, um
  # --------------------------------------------------------------------
  variable row_height    0.27
  variable macro_step    0.432
  variable core_margin   1.08
  variable band_rows     75
  variable edge_rows     30
  variable side_margin   4.32
  variable centre_width  56.0
  variable channel_least 4.0
  variable channel_most  10.0
  variable aspect        3.0
  variable pll_width     40.0
  variable pll_height    30.0
  variable keep_out      5.0

  # West to east, with the centre column after the fourth
  variable column_ports  {0 4 1 5 2 6 3 7}

  proc snap {value step} {
    expr {round($value / $step) * $step}
  }

  proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
  }

  # Plan of the top as a dict: die, core, band_top, edge_top, channel,
  # centre, pll, keep_out, and port<p>, each partition's lower left corner
  proc plan {port_width port_height} {
    variable row_height
    variable macro_step
    variable core_margin
    variable band_rows
    variable edge_rows
    variable side_margin
    variable centre_width
    variable channel_least
    variable channel_most
    variable aspect
    variable pll_width
    variable pll_height
    variable keep_out
    variable column_ports

    # Band, then partitions up to the north edge
    set band_top [expr {$core_margin + $band_rows * $row_height}]
    set height   [snap_up [expr {$band_top + $port_height}] $row_height]
    set width    [snap_up [expr {$aspect * $height}] $macro_step]

    # Six channels share what the partitions and the centre leave. A
    # wide die widens the centre column; a narrow one grows the die
    # northwards, so the 3:1 outline always holds.
    set centre  $centre_width
    set fixed   [expr {2 * $side_margin + 8 * $port_width + $centre}]
    set channel [expr {($width - $fixed) / 6.0}]
    if {$channel > $channel_most} {
      set channel $channel_most
      set centre  [expr {$width - 2 * $side_margin - 8 * $port_width - 6 * $channel}]
    }
    if {$channel < $channel_least} {
      set channel $channel_least
      set width   [snap_up [expr {$fixed + 6 * $channel}] $macro_step]
      set height  [snap_up [expr {$width / $aspect}] $row_height]
    }

    # Columns from the centre outwards, snapped to M5 and site pitches
    set middle [expr {$width / 2.0}]
    set west_edge [expr {$middle - $centre / 2.0}]
    set east_edge [expr {$middle + $centre / 2.0}]
    set result [dict create]
    foreach port [lreverse [lrange $column_ports 0 3]] {
      set x [snap [expr {$west_edge - $port_width}] $macro_step]
      dict set result port$port [list $x $band_top]
      set west_edge [expr {$x - $channel}]
    }
    foreach port [lrange $column_ports 4 7] {
      set x [snap $east_edge $macro_step]
      dict set result port$port [list $x $band_top]
      set east_edge [expr {$x + $port_width + $channel}]
    }

    # PLL on the north edge, centred
    set pll_x [snap [expr {$middle - $pll_width / 2.0}] $macro_step]
    set pll_y [expr {$height - $pll_height}]

    dict set result die      [list 0 0 $width $height]
    # The core reaches the north edge, where the partitions and the PLL
    # end; rows there are cut away around them in any case.
    dict set result core     [list $core_margin $core_margin [expr {$width - $core_margin}] $height]
    dict set result band_top $band_top
    dict set result edge_top [expr {$core_margin + $edge_rows * $row_height}]
    dict set result channel  $channel
    dict set result centre   $centre
    dict set result pll      [list $pll_x $pll_y]
    dict set result keep_out [list [expr {$pll_x - $keep_out}] [expr {$pll_y - $keep_out}] \
                                [expr {$pll_x + $pll_width + $keep_out}] $height]
    return $result
  }

  # SIZE of a macro in a LEF file
  proc lef_size {path macro} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)"
    if {![regexp $pattern $text -> width height]} {
      error "no SIZE of $macro in $path"
    }
    list $width $height
  }

  proc format_box {box} {
    join [lmap value $box { format %.3f $value }] " "
  }
}

# ----------------------------------------------------------------------
# Command line: tclsh outline.tcl die|core PARTITION.lef
# ----------------------------------------------------------------------
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv what lef
  set plan [outline::plan {*}[outline::lef_size $lef es_port]]
  puts [outline::format_box [dict get $plan $what]]
}
