# ==============================================================================
# grid.tcl
# Power grid from M1 rails to the M8 and M9 mesh
# ==============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(rail_width) -followpins

add_pdn_stripe -grid core -layer M5 -width $flow(m5_width) -spacing $flow(m5_spacing) \
  -pitch $flow(m5_pitch) -offset [expr {$flow(m5_pitch) / 2}]
add_pdn_stripe -grid core -layer M6 -width $flow(m6_width) -spacing $flow(m6_spacing) \
  -pitch $flow(m6_pitch) -offset [expr {$flow(m6_pitch) / 2}]
add_pdn_stripe -grid core -layer M7 -width $flow(m7_width) -spacing $flow(m7_spacing) \
  -pitch $flow(m7_pitch) -offset [expr {$flow(m7_pitch) / 2}]

# VDD and VSS straps alternate, each net repeating at the mesh pitch, and
# the bump pitch is a whole multiple of the mesh pitch. Every bump centre
# stands a quarter mesh pitch from a strap of each net, so each 16 um pad
# covers whole M9 straps of both nets, whichever net it carries. The
# generator lays VSS at the offset and VDD half a pitch further. M7 then
# carries current at most half a mesh pitch.
set mesh_spacing [expr {$flow(mesh_pitch) / 2 - $flow(mesh_width)}]
set quarter [expr {$flow(bump_first_net) eq "VSS" ? -0.25 : 0.25}]
foreach axis {x y} core_low [list $core_x0 $core_y0] {
  set first [expr {$flow(bump_offset_$axis) + $quarter * $flow(mesh_pitch)}]
  set first [expr {fmod($first, $flow(mesh_pitch))}]
  if {$first - $flow(mesh_width) / 2 < $core_low} {
    set first [expr {$first + $flow(mesh_pitch)}]
  }
  set mesh_first($axis) $first
}
add_pdn_stripe -grid core -layer M8 -width $flow(mesh_width) -spacing $mesh_spacing \
  -pitch $flow(mesh_pitch) -offset [expr {$mesh_first(y) - $core_y0}]
add_pdn_stripe -grid core -layer M9 -width $flow(mesh_width) -spacing $mesh_spacing \
  -pitch $flow(mesh_pitch) -offset [expr {$mesh_first(x) - $core_x0}]

# Cells along a core edge far from a mesh strap of one net would draw that
# net through the thin layers below M8. Each net gets an extra strap along
# every core edge that lies more than 0.3 bump pitch from its nearest strap.
# The generator leaves out, without a warning, a strap that comes within
# about 2 um of a strap of the other net, so each edge strap walks inward
# from the edge until it clears every strap of the other net by
# edge_clearance.
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set half_width [expr {$flow(mesh_width) / 2}]
foreach {layer low high axis} [list M8 $core_y0 $core_y1 y M9 $core_x0 $core_x1 x] {
  set firsts [dict create VSS $mesh_first($axis) VDD [expr {$mesh_first($axis) + $flow(mesh_pitch) / 2}]]
  set taken [dict create VSS {} VDD {}]
  dict for {net_name first} $firsts {
    for {set at $first} {$at < $high} {set at [expr {$at + $flow(mesh_pitch)}]} {
      dict lappend taken $net_name $at
    }
  }
  dict for {net_name first} $firsts {
    set other [expr {$net_name eq "VSS" ? "VDD" : "VSS"}]
    set centres [dict get $taken $net_name]
    foreach side {low high} {
      set edge [expr {$side eq "low" ? $low : $high}]
      set nearest [expr {$side eq "low" ? [lindex $centres 0] : [lindex $centres end]}]
      if {abs($nearest - $edge) <= $flow(bump_pitch) * 0.3} {
        continue
      }
      set inset [expr {$half_width + $flow(edge_inset)}]
      set centre {}
      while {$inset < abs($nearest - $edge)} {
        set candidate [expr {$side eq "low" ? $low + $inset : $high - $inset}]
        set clear 1
        foreach used [dict get $taken $other] {
          if {abs($candidate - $used) < $flow(mesh_width) + $flow(edge_clearance)} {
            set clear 0
          }
        }
        if {$clear} {
          set centre $candidate
          break
        }
        set inset [expr {$inset + $flow(edge_step)}]
      }
      if {$centre eq ""} {
        puts "grid: no room for an edge strap of $net_name on $layer at the $side edge"
        continue
      }
      add_pdn_stripe -grid core -layer $layer -width $flow(mesh_width) -nets $net_name \
        -offset [expr {$centre - $low}] -pitch $flow(mesh_pitch) -number_of_straps 1
      dict lappend taken $net_name $centre
      puts [format "grid: edge strap of %s on %s at %.2f um" $net_name $layer $centre]
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $flow(m67_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(m89_cut_pitch)

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars. The core grid's M5 straps
# run on over the macros, at a pitch below the narrowest macro, and take vias
# down to the bars. The grid's halo stays inside the rows' cut, so the rails
# beside a macro keep their vias.
set plain_masters {}
foreach master $flow(macro_masters) {
  if {$master ni $flow(dense_macro_masters)} {
    lappend plain_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $plain_masters \
  -halo [lrepeat 4 $flow(macro_grid_halo)]
add_pdn_connect -grid macros -layers {M4 M5}

# The small macros draw several milliwatts each through a few square
# microns. Over them the straps of M5 and M6 stand closer, so that the
# current reaches M7 through enough vias. The M7 pitch is below the
# narrowest of them, so that their M6 straps always meet M7 of each net.
define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $flow(dense_macro_masters) \
  -halo [lrepeat 4 $flow(macro_grid_halo)]
add_pdn_stripe -grid dense_macros -layer M5 -width $flow(m5_width) \
  -spacing [expr {$flow(macro_m5_pitch) / 2 - $flow(m5_width)}] -pitch $flow(macro_m5_pitch) \
  -offset [expr {$flow(macro_m5_pitch) / 4}]
add_pdn_stripe -grid dense_macros -layer M6 -width $flow(m6_width) \
  -spacing [expr {$flow(macro_m6_pitch) / 2 - $flow(m6_width)}] -pitch $flow(macro_m6_pitch) \
  -offset [expr {$flow(macro_m6_pitch) / 4}]
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch $flow(m67_cut_pitch)

pdngen

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# The M9 straps are the block's supply pins. Sign-off feeds each net at its
# bumps instead, listed here. The bumps form one array at the bump pitch
# from the south-west bump, as many as fit with their pads on the die, with
# VDD and VSS alternating along rows and columns. Each bump is fed at five
# points along the pad's height on every M9 strap of its net that lies
# wholly under its pad, those points inside the core.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$flow(bump_pad) / 2}]
set reach [expr {$half_pad - $flow(mesh_width) / 2}]
if {$flow(bump_offset_x) < $half_pad || $flow(bump_offset_y) < $half_pad} {
  error "grid: the south-west bump's pad leaves the die"
}
set strap_first [dict create VSS $mesh_first(x) VDD [expr {$mesh_first(x) + $flow(mesh_pitch) / 2}]]
set other_net [expr {$flow(bump_first_net) eq "VSS" ? "VDD" : "VSS"}]
set points [dict create VSS {} VDD {}]
set count [dict create VSS 0 VDD 0]
set column 0
for {set x $flow(bump_offset_x)} {$x + $half_pad <= $die_x1} {set x [expr {$x + $flow(bump_pitch)}]} {
  set row 0
  for {set y $flow(bump_offset_y)} {$y + $half_pad <= $die_y1} {set y [expr {$y + $flow(bump_pitch)}]} {
    set net_name [expr {($column + $row) % 2 ? $other_net : $flow(bump_first_net)}]
    dict incr count $net_name
    set strap [dict get $strap_first $net_name]
    while {$strap < $x - $reach - 1e-6} {
      set strap [expr {$strap + $flow(mesh_pitch)}]
    }
    for {} {$strap <= $x + $reach + 1e-6} {set strap [expr {$strap + $flow(mesh_pitch)}]} {
      foreach step {-1.0 -0.5 0.0 0.5 1.0} {
        set point_y [expr {$y + $step * $reach}]
        if {$point_y > $core_y0 && $point_y < $core_y1} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap $point_y]
        }
      }
    }
    incr row
  }
  incr column
}
set bumps [open $::env(RESULTS)/bumps.toml w]
puts $bumps "# Written by flow/grid.tcl: the bump feed points of the power grid"
foreach net_name {VSS VDD} {
  puts $bumps "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
  puts "grid: [dict get $count $net_name] bumps on $net_name, [llength [dict get $points $net_name]] feed points"
}
close $bumps
