# ======================================================================
# layout_image.tcl: picture of a layout from its DEF
# ======================================================================

# Inputs from the environment: IMAGE_LEFS, IMAGE_DEF, IMAGE_OUT, and
# IMAGE_RESOLUTION in um a pixel (0.15 unless given)
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}]
save_image -resolution $resolution $::env(IMAGE_OUT)
