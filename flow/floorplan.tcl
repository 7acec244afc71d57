# ==============================================================================
# floorplan.tcl
# Outline, keep-out, macros, pins, taps, scan flops and grid
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $flow(threads)
set read_physical 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(NETLIST)
link_design $flow(top)
read_sdc $::env(SDC)
set_flow_rc
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin $flow(core_margin)
if {$flow(die_width) > 0 && $flow(die_height) > 0} {
  set die_width $flow(die_width)
  set die_height $flow(die_height)
} else {
  # Solve (aspect * h - 2 m) * (h - 2 m) = core area for the die height h.
  set core_area [expr {($cell_area + $macro_area) / $flow(utilization)}]
  set a $flow(aspect)
  set b [expr {-2.0 * $margin * ($a + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set rows [expr {round(($height - 2 * $margin) / $flow(row_height))}]
  set die_height [expr {$rows * $flow(row_height) + 2 * $margin}]
  set sites [expr {round(($a * $die_height - 2 * $margin) / $flow(site_width))}]
  set die_width [expr {$sites * $flow(site_width) + 2 * $margin}]
}

initialize_floorplan -site $flow(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $flow(platform)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set keepout_x0 [expr {$die_width - $flow(keepout_size)}]
set keepout_y0 [expr {$die_height - $flow(keepout_size)}]
set halo $flow(keepout_halo)

foreach layer $flow(keepout_layers) {
  create_obstruction -layer $layer \
    -region [list [expr {$keepout_x0 - $halo}] [expr {$keepout_y0 - $halo}] $die_width $die_height]
}
create_blockage -region [list [expr {$keepout_x0 - $halo}] [expr {$keepout_y0 - $halo}] $die_width $die_height]

# Rows that reach the keep-out are shortened, so that rails, taps and cells
# stop at its halo.
set limit_x [expr {round(($keepout_x0 - $halo) * $dbu)}]
set limit_y [expr {round(($keepout_y0 - $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $limit_y || [$box xMax] <= $limit_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set kept [expr {($limit_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $kept $spacing
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Data macros: two mirrored pairs in the south row, each pair centred in its
# half of the core with its pins facing the channel between its two macros.
set data [macros_of fakeram7_64x256]
set half_width [expr {($core_x1 - $core_x0) / 2}]
foreach {left right} $data pair {0 1} {
  lassign [macro_size $left] width height
  set centre [expr {$core_x0 + ($pair + 0.5) * $half_width}]
  place_macro -macro_name $left -orientation MY \
    -location [list [expr {$centre - $flow(data_channel) / 2 - $width}] $flow(data_row_y)]
  place_macro -macro_name $right -orientation R0 \
    -location [list [expr {$centre + $flow(data_channel) / 2}] $flow(data_row_y)]

  # Both macros' pins face the channel, and a full channel overflowed the
  # global route at its mouth, so the middle of the channel holds no cells.
  # The blockage stops short of the end caps along the macros, which are
  # fixed cells. It is a full blockage: the legalizer treats a partial one
  # (a density limit) as full, and on layout r21 it moved the 2,117 cells
  # that global placement had put in the channels up to 37 um, which cost
  # a ripple adder of the tracker 490 ps (runs/r22_channel_blockage.rst).
  set inset [expr {$flow(data_channel) / 2 - $flow(macro_halo_x) - $flow(channel_edge)}]
  create_blockage \
    -region [list [expr {$centre - $inset}] $flow(data_row_y) \
               [expr {$centre + $inset}] [expr {$flow(data_row_y) + $height}]]
}

# Context macros: a row under the north edge, west of the centre, every macro
# mirrored so that its pins face east into the channel towards the pipeline.
set top [expr {$core_y1 - $flow(north_row_margin)}]
set x $flow(north_row_x)

set tags [macros_of fakeram7_64x28]
set y $top
foreach tag $tags {
  lassign [macro_size $tag] width height
  set y [expr {$y - $height}]
  place_macro -macro_name $tag -orientation MY -location [list $x $y]
  set y [expr {$y - $flow(tag_gap)}]
}
set x [expr {$x + $width + $flow(north_row_channel)}]

foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  foreach name [macros_of $master] {
    lassign [macro_size $name] width height
    place_macro -macro_name $name -orientation MY -location [list $x [expr {$top - $height}]]
    set x [expr {$x + $width + $flow(north_row_channel)}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $flow(tap_distance) \
  -tapcell_master $flow(tap_master) -endcap_master $flow(tap_master) \
  -halo_width_x $flow(macro_halo_x) -halo_width_y $flow(macro_halo_y)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set gap $flow(pin_corner_gap)
set data_top [expr {$flow(data_row_y) + [lindex [macro_size [lindex $data 0]] 1]}]
set east_top [expr {$keepout_y0 - $halo - $gap}]
set north_centre [expr {$die_width / 2}]
set north_span [expr {$flow(pins_north_span) / 2}]

set_io_pin_constraint -pin_names [port_names $flow(pins_west)] \
  -region left:$data_top-[expr {$die_height - $gap}]
set_io_pin_constraint -pin_names [port_names $flow(pins_south)] \
  -region bottom:$gap-[expr {$die_width - $gap}]
set_io_pin_constraint -pin_names [port_names $flow(pins_east)] \
  -region right:$gap-$east_top
set_io_pin_constraint -pin_names [port_names $flow(pins_north)] \
  -region top:[expr {$north_centre - $north_span}]-[expr {$north_centre + $north_span}]

place_pins -hor_layers $flow(pin_layers_hor) -ver_layers $flow(pin_layers_ver) \
  -corner_avoidance $gap \
  -exclude right:[expr {$keepout_y0 - $halo}]-$die_height \
  -exclude top:[expr {$keepout_x0 - $halo}]-$die_width

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

scan_swap

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/grid.tcl

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def

check_power_grid -net VDD
check_power_grid -net VSS
