# ======================================================================
# pdn.tcl: partition power grid, M1 to M6, pins on M6
# ======================================================================

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top's M7
# straps drop onto from its M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
# Each memory's supply pins are M4 bars across its width. The core's
# M5 pitch left the east column one VDD strap a memory, and the drop at
# those memories was twice the west column's, so every memory gets M5
# straps of its own at a fifth of the core pitch, joined to the M6
# straps above. The grid has no halo, because one of 2 um cut the core
# straps short of the rail row above the top memories.
define_pdn_grid -name memory -voltage_domains CORE -macro -default -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid memory -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
