# ======================================================================
# layout_image.tcl: picture of a layout from its DEF
# ======================================================================

# Inputs from the environment: IMAGE_LEFS, IMAGE_DEF, IMAGE_OUT
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.15 $::env(IMAGE_OUT)
