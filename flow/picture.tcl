# ==============================================================================
# picture.tcl
# Picture of a placed layout from its DEF
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set platform $flow(platform)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vt_lefs) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $flow(macro_masters) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the wiring that would cover everything at
# this size. The supply mesh on M8 and M9 covers more than half of the die.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/names false}

save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
