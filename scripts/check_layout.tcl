# ==============================================================================
# check_layout.tcl
# Placed design and flow settings against floorplan and scan targets
# ==============================================================================

# Targets of the specification
set target(aspect)         1.2
set target(utilization)    0.53
# The outline is fixed at RTL freeze. The issue credit's compare, added after
# it, fills the same core to 55.1% at the floorplan (specification 14.1).
set target(tolerance)      0.03
set target(keepout)        25.0
set target(layers)         {M1 M2 M3 M4 M5 M6 M7}
set target(supply_layers)  {M8 M9}
set target(orients)        {R0 MY MX R180}
set target(chains)         {clk 15 pclk 1}
set target(chain_limit)    1153
set target(first_stage)    {*first_stage*}
set target(edges)          {
  left   {cpl_* db_*}
  bottom {axi_* cs_*}
  right  {ev_* apb_* pclk presetn scan_* test_mode}
  top    {clk rst_n}
}
set target(centre_span)    20.0

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc layer_range {range} {
  lassign [split $range -] low high
  set low_index [lsearch $::target(layers) $low]
  set high_index [lsearch $::target(layers) $high]
  if {$low_index < 0 || $high_index < 0} {
    return {}
  }
  lrange $::target(layers) $low_index $high_index
}

# Whether net "to" is net "from" or follows it through buffers and pairs of
# inverters, which port buffering and repair put into the chains.
proc follows {to from} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$to eq $from} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$to getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} {
      return 0
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set to [[$driver findITerm A] getNet]
  }
  return 0
}

proc check_all {} {
  global target env flow

  # ----------------------------------------------------------------------------
  # Settings
  # ----------------------------------------------------------------------------

  source $env(FLOW_DIR)/settings.tcl
  if {[info exists env(SETTINGS_OVERRIDE)] && $env(SETTINGS_OVERRIDE) ne ""} {
    source $env(SETTINGS_OVERRIDE)
  }

  if {abs($flow(utilization) - $target(utilization)) > 1e-6} {
    fail "settings: utilization $flow(utilization), target $target(utilization)"
  }
  if {abs($flow(aspect) - $target(aspect)) > 1e-6} {
    fail "settings: aspect $flow(aspect), target $target(aspect)"
  }
  if {$flow(keepout_size) < $target(keepout)} {
    fail "settings: keep-out $flow(keepout_size) um, target $target(keepout) um"
  }
  foreach layer $target(layers) {
    if {$layer ni $flow(keepout_layers)} {
      fail "settings: keep-out leaves $layer open"
    }
  }
  foreach key {signal_layers clock_layers} {
    if {[llength [layer_range $flow($key)]] == 0} {
      fail "settings: $key $flow($key) outside [lindex $target(layers) 0]-[lindex $target(layers) end]"
    }
  }
  if {$flow(supply_layers) ne $target(supply_layers)} {
    fail "settings: supply layers $flow(supply_layers), target $target(supply_layers)"
  }
  if {$flow(scan_chain_clocks) ne $target(chains)} {
    fail "settings: chains $flow(scan_chain_clocks), target $target(chains)"
  }
  if {$flow(scan_chain_limit) > $target(chain_limit)} {
    fail "settings: chain limit $flow(scan_chain_limit), target $target(chain_limit)"
  }
  foreach orient $flow(legal_orients) {
    if {$orient ni $target(orients)} {
      fail "settings: macro orientation $orient allowed"
    }
  }

  # ----------------------------------------------------------------------------
  # Design
  # ----------------------------------------------------------------------------

  set platform $flow(platform)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flow(vt_lefs) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $flow(macro_masters) {
    read_lef $platform/lef/$master.lef
  }
  read_def $env(PLACED_DEF)

  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]

  # ----------------------------------------------------------------------------
  # Outline and utilization at the floorplan
  # ----------------------------------------------------------------------------

  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - $target(aspect)) > 0.01 * $target(aspect)} {
    fail "outline: $die_width x $die_height um, aspect [format %.3f $aspect]"
  }

  # The floorplan's DEF is read as text, since one session holds one design.
  set text [read [open $env(FLOORPLAN_DEF)]]
  set section [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  set area 0.0
  foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $section] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      fail "floorplan: unknown master $master"
      continue
    }
    if {[string match TAPCELL* $master]} {
      continue
    }
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  }
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {$area / $core_area}]
  puts [format "utilization at the floorplan: %.1f%%" [expr {100 * $utilization}]]
  if {abs($utilization - $target(utilization)) > $target(tolerance)} {
    fail [format "floorplan: utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(utilization)}]]
  }

  # ----------------------------------------------------------------------------
  # Keep-out
  # ----------------------------------------------------------------------------

  set keepout_x0 [expr {[$die xMax] - round($target(keepout) * $dbu)}]
  set keepout_y0 [expr {[$die yMax] - round($target(keepout) * $dbu)}]
  set inside_keepout {apply {{box x0 y0} {
    expr {[$box xMax] > $x0 && [$box yMax] > $y0}
  }}}

  # Global placement may leave cells over the blockage until legalization,
  # which finds no row there, so cells are held to it once they are legal.
  set legal [expr {[info exists env(LEGAL)] && $env(LEGAL)}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      fail "placement: [$inst getName] is not placed"
      continue
    }
    if {($legal || [$inst isFixed]) && [{*}$inside_keepout [$inst getBBox] $keepout_x0 $keepout_y0]} {
      fail "keep-out: [$inst getName] lies in it"
    }
  }
  foreach row [$block getRows] {
    if {[{*}$inside_keepout [$row getBBox] $keepout_x0 $keepout_y0]} {
      fail "keep-out: row [$row getName] reaches it"
    }
  }

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer $target(layers) {
    if {$layer ni $blocked} {
      fail "keep-out: no routing blockage on $layer"
    }
  }

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] in $target(layers) && [{*}$inside_keepout $box $keepout_x0 $keepout_y0]} {
          fail "keep-out: [$net getName] has a [$layer getName] shape in it"
          break
        }
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------------------

  set pin_layers [lrange $target(layers) 3 end]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set edge ""
    foreach {side patterns} $target(edges) {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    if {$edge eq ""} {
      fail "pins: $name belongs to no edge"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_edge [dict create \
          left   [expr {[$box xMin] <= [$die xMin]}] \
          right  [expr {[$box xMax] >= [$die xMax]}] \
          bottom [expr {[$box yMin] <= [$die yMin]}] \
          top    [expr {[$box yMax] >= [$die yMax]}]]
        if {![dict get $on_edge $edge]} {
          fail "pins: $name is not on the $edge edge"
        }
        if {$layer ni $pin_layers} {
          fail "pins: $name on $layer"
        }
        if {$edge eq "top" && abs($x - ([$die xMin] + [$die xMax]) / 2) > $target(centre_span) * $dbu / 2} {
          fail "pins: $name is not at the centre of the top edge"
        }
        if {[{*}$inside_keepout $box $keepout_x0 $keepout_y0]} {
          fail "pins: $name lies in the keep-out"
        }
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------

  set grid [expr {round([[$db getTech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni $target(orients)} {
      fail "macro: $name turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro: $name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      fail "macro: $name off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 12} {
    fail "macro: [llength $macros] macros, 12 expected"
  }

  # ----------------------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------------------

  set chains {}
  set channel [open $env(CHAIN_FILE)]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] chain position clock inst
    dict lappend chains $chain [list $clock $inst]
  }
  close $channel

  set expected 0
  foreach {clock count} $target(chains) {
    incr expected $count
  }
  if {[dict size $chains] != $expected} {
    fail "scan: [dict size $chains] chains, $expected expected"
  }

  set per_clock {}
  set listed {}
  dict for {chain members} $chains {
    set clocks [lsort -unique [lmap member $members {lindex $member 0}]]
    if {[llength $clocks] != 1} {
      fail "scan: chain $chain changes clock ($clocks)"
    }
    dict incr per_clock [lindex $clocks 0]
    if {[llength $members] > $target(chain_limit)} {
      fail "scan: chain $chain holds [llength $members] flops"
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set intact 1
    foreach member $members {
      set inst [$block findInst [lindex $member 1]]
      if {$inst eq "NULL"} {
        fail "scan: chain $chain names a missing flop [lindex $member 1]"
        break
      }
      lappend listed [$inst getName]
      if {$intact && ![follows [[$inst findITerm SI] getNet] $net]} {
        fail "scan: chain $chain is broken before [$inst getName]"
        set intact 0
      }
      set net [[$inst findITerm QN] getNet]
    }
    foreach pattern $target(first_stage) {
      if {[string match $pattern [lindex $members end 1]]} {
        fail "scan: chain $chain ends on a synchronizer's first stage"
      }
    }
    # scan_out is the AND of the chain's end with scan_en, through buffers.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL" || ![follows $port_net [[$gate findITerm Y] getNet]]} {
      fail "scan: scan_out\[$chain\] is not driven by its gate with scan_en"
    } elseif {![follows [[$gate findITerm B] getNet] [[$block findBTerm scan_en] getNet]]} {
      fail "scan: the gate of scan_out\[$chain\] is not opened by scan_en"
    } else {
      set port_net [[$gate findITerm A] getNet]
    }
    if {![follows $port_net $net]} {
      fail "scan: chain $chain does not reach scan_out\[$chain\]"
    }
  }
  foreach {clock count} $target(chains) {
    if {![dict exists $per_clock $clock] || [dict get $per_clock $clock] != $count} {
      fail "scan: [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}] chains on $clock, $count expected"
    }
  }

  set listed [lsort $listed]
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]
        && [lsearch -sorted $listed [$inst getName]] < 0} {
      fail "scan: [$inst getName] is in no chain"
    }
  }

  # ----------------------------------------------------------------------------
  # Routing layers
  # ----------------------------------------------------------------------------

  # Signal wiring, once there is any, is read from the DEF's NETS section.
  set text [read [open $env(PLACED_DEF)]]
  set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $nets] {
    if {$layer ni $target(layers)} {
      fail "routing: a signal wire on $layer"
      break
    }
  }

  set supply {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend supply [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach layer $target(supply_layers) {
    if {$layer ni $supply} {
      fail "grid: no supply straps on $layer"
    }
  }
}

if {[catch check_all message]} {
  puts "FAIL the check could not run: $message"
  puts $::errorInfo
  exit 1
}
if {[llength $failures] > 0} {
  puts "layout check: [llength $failures] failures"
  exit 1
}
puts "layout check: passed"
exit 0
