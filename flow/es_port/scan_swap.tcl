# ======================================================================
# scan_swap.tcl: scan flops in place of the plain flops
# ======================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# Synchronizer first stages stay out of the chains
swap_scan_flops scan_en {*sync_meta*}
