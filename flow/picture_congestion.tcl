# ==============================================================================
# picture_congestion.tcl
# Picture of the global route congestion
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
# Gcell capacity and usage
# ------------------------------------------------------------------------------

# The router's database can't be read here, so its gcell data comes as text
# and is set into the gcell grid of the same stage's DEF.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set in [open $::env(GRID_FILE)]
gets $in header
if {$header ne "grid $columns $rows"} {
  puts "ERROR gcell grid of $::env(GRID_FILE) ($header) is not the DEF's ($columns x $rows)"
  exit 1
}
set lines 0
while {[gets $in line] >= 0} {
  lassign $line name x y capacity usage
  set layer [$tech findLayer $name]
  $grid setCapacity $layer $x $y $capacity
  $grid setUsage $layer $x $y $usage
  incr lines
}
close $in
if {$lines == 0} {
  puts "ERROR no gcell data in $::env(GRID_FILE)"
  exit 1
}
puts "congestion grid: $lines entries"

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

# The legend is drawn in the top right corner of the picture, so the picture
# reaches past the east edge of the die to keep it off the keep-out.
set margin 2.0
set legend_width 40.0

proc draw_picture {} {
  global margin legend_width

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu) - $margin}] \
                 [expr {[$die yMin] / double($dbu) - $margin}] \
                 [expr {[$die xMax] / double($dbu) + $legend_width}] \
                 [expr {[$die yMax] / double($dbu) + $margin}]]

  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    gui::set_display_controls Layers/$layer visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false

  # The map is built anew after its settings, since the gcell data was set
  # after the design was read.
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true

  # A map left empty still gives a picture, so its values are written out
  # and counted first. An exit within the window would not reach the shell.
  gui::dump_heatmap Routing $::env(MAP_FILE)
  set in [open $::env(MAP_FILE)]
  set values [expr {[llength [split [string trim [read $in]] \n]] - 1}]
  close $in
  if {$values < 1} {
    return
  }
  set ::map_values $values

  set x [expr {[lindex $area 2] - 0.9 * $legend_width}]
  set y [expr {[lindex $area 3] - 45.0}]
  foreach line {"Global route" "usage / capacity" "by gcell, M2 to M7," "larger of H and V"} {
    add_label -position [list $x $y] -anchor "left center" -color white -size 11 $line
    set y [expr {$y - 5.0}]
  }
  save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
}

set map_values 0
gui::show draw_picture false
if {$map_values < 1} {
  puts "ERROR routing congestion map is empty"
  exit 1
}
if {![file exists $::env(IMAGE)]} {
  puts "ERROR no picture written to $::env(IMAGE)"
  exit 1
}
puts "congestion map: $map_values gcells"
