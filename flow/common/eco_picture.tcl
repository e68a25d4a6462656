# ======================================================================
# eco_picture.tcl: ECO'd layout picture, nets hidden, for marking
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells alone, so that the marks of new and spare cells stand out
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.5}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PNG)
