# ======================================================================
# scan_stitch.tcl: two chains stitched by location
# ======================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# Strips of eight rows keep each link within a few microns
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} 2.16
