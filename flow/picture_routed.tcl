# ==============================================================================
# picture_routed.tcl
# Pictures of the routed layout from its DEF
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

# ------------------------------------------------------------------------------
# Layer colours
# ------------------------------------------------------------------------------

# Horizontal layers are drawn in warm colours and vertical ones in cool
# colours. Wires are drawn faint, so that the cells show through them.
set wire_alpha 14
set wire_colors {
  M1 a0a0a0
  M2 ff5050
  M3 3090ff
  M4 ffa030
  M5 30e0e0
  M6 ffff40
  M7 c070ff
}

# Text below the die, in um from its lower left corner
set margin 4.0
set legend_height 12.0

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

# The placement blockage brush also hatches every instance, so the blockages
# are drawn alone into a second image, which the make rule lays over the
# first.
proc draw_pictures {} {
  global wire_alpha wire_colors margin legend_height

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($dbu) - $margin}]
  set y0 [expr {[$die yMin] / double($dbu) - $margin - $legend_height}]
  set x1 [expr {[$die xMax] / double($dbu) + $margin}]
  set y1 [expr {[$die yMax] / double($dbu) + $margin}]
  set area [list $x0 $y0 $x1 $y1]

  foreach layer {M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    gui::set_display_controls Layers/$layer visible false
  }
  foreach {layer color} $wire_colors {
    gui::set_display_controls Layers/$layer color "#$color$wire_alpha"
  }
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls Blockages/Placement visible false
  gui::set_display_controls Blockages/Routing visible false

  # Legend
  set text_y [expr {$y0 + 0.45 * $legend_height}]
  set text_x [expr {$x0 + $margin}]
  set step 16.0
  foreach {layer color} $wire_colors {
    add_label -position [list $text_x $text_y] -anchor "left center" -color "#${color}ff" -size 12 $layer
    set text_x [expr {$text_x + $step}]
  }
  add_label -position [list $text_x $text_y] -anchor "left center" -color white -size 12 \
    "hatched: placement blockage"
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  add_label -position [list [expr {$x1 - $margin}] $text_y] -anchor "right center" -color white \
    -size 12 [format "die %.3f x %.3f um" $width $height]
  save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
  gui::clear_labels

  # Placement blockages alone
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls Layers/$layer visible false
  }
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls Blockages/Placement visible true
  gui::set_display_controls Blockages/Placement color "#ffffffff"
  save_image -area $area -width $::env(WIDTH) $::env(BLOCKAGE_IMAGE)
}

gui::show draw_pictures false
foreach image [list $::env(IMAGE) $::env(BLOCKAGE_IMAGE)] {
  if {![file exists $image]} {
    puts "ERROR no picture written to $image"
    exit 1
  }
}
