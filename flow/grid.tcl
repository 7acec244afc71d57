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

# VDD and VSS straps alternate, each net repeating at the mesh pitch. The
# bump pitch is an odd multiple of the mesh pitch, so every bump lands on a
# strap of its own net. M7 then carries current at most half a mesh pitch.
set mesh_spacing [expr {$flow(mesh_pitch) / 2 - $flow(mesh_width)}]
foreach axis {x y} core_low [list $core_x0 $core_y0] {
  set first [expr {fmod($flow(bump_offset_$axis), $flow(mesh_pitch))}]
  if {$first - $flow(mesh_width) / 2 < $core_low} {
    set first [expr {$first + $flow(mesh_pitch)}]
  }
  set mesh_first($axis) $first
}
add_pdn_stripe -grid core -layer M8 -width $flow(mesh_width) -spacing $mesh_spacing \
  -pitch $flow(mesh_pitch) -offset [expr {$mesh_first(y) - $core_y0}]
add_pdn_stripe -grid core -layer M9 -width $flow(mesh_width) -spacing $mesh_spacing \
  -pitch $flow(mesh_pitch) -offset [expr {$mesh_first(x) - $core_x0}]

# The mesh leaves a strip of up to 40 um along some core edges without a
# strap of one net, and cells there would draw that net through the thin
# layers below M8. Each net gets an extra strap along every core edge that
# lies more than 0.3 bump pitch from its nearest strap. The generator leaves
# out, without a warning, a strap that comes within about 2 um of a strap of
# the other net, so each edge strap walks inward from the edge until it
# clears every strap of the other net by edge_clearance.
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
# bumps instead, listed here: the grid lays VSS on the first strap pitch and
# VDD half a bump pitch further, so the bumps follow in both directions. A
# bump's pad covers its M9 strap over the pad's width, so each bump is fed
# at five points along the strap. A bump whose strap lies outside the core
# is left out.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$flow(bump_pad) / 2 - $flow(mesh_width) / 2}]
set bumps [open $::env(RESULTS)/bumps.toml w]
puts $bumps "# Written by flow/grid.tcl: the bump feed points of the power grid"
foreach net_name {VSS VDD} shift [list 0.0 [expr {$flow(bump_pitch) / 2}]] {
  set start_x [expr {fmod($flow(bump_offset_x) + $shift, $flow(bump_pitch))}]
  set start_y [expr {fmod($flow(bump_offset_y) + $shift, $flow(bump_pitch))}]
  set points {}
  set count 0
  for {set x $start_x} {$x + $flow(mesh_width) / 2 < $core_x1} {set x [expr {$x + $flow(bump_pitch)}]} {
    if {$x - $flow(mesh_width) / 2 < $core_x0} {
      continue
    }
    for {set y $start_y} {$y < $die_y1} {set y [expr {$y + $flow(bump_pitch)}]} {
      incr count
      foreach step {-1.0 -0.5 0.0 0.5 1.0} {
        set point_y [expr {$y + $step * $half_pad}]
        if {$point_y > $core_y0 && $point_y < $core_y1} {
          lappend points [format {["M9", %.2f, %.2f]} $x $point_y]
        }
      }
    }
  }
  puts $bumps "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "grid: $count bumps on $net_name, [llength $points] feed points"
}
close $bumps
