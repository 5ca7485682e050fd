# ======================================================================
# picture.tcl   Placed layout picture for the documents
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply nets, so that the bank row and the
# bands read at this size.
set options {}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
# The viewer leaves out cells narrower than a pixel, so the scale is set
# per um: 0.25 um a pixel gives about 800 pixels across this die.
save_image -resolution 0.25 {*}$options $::env(PICTURE)
