# ==============================================================================
# eco.tcl
# Timing repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $flow(threads)
set read_physical 0
set read_corners $flow(corners)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_flow_rc
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

set block [ord::get_db_block]
set results $::env(RESULTS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is read where it exists, one file a corner, so
# that the repair sees the slack that sign-off reported. Otherwise the routed
# metal is extracted here.
set signoff_spef $::env(SIGNOFF_PARASITICS)
set found 0
foreach corner $read_corners {
  foreach name [dict get $flow(signoff_corners) $corner] {
    if {[file exists $signoff_spef/$name.spef]} {
      read_spef -corner $corner $signoff_spef/$name.spef
      puts "eco: $corner parasitics from $signoff_spef/$name.spef"
      incr found
      break
    }
  }
}
if {$found < [llength $read_corners]} {
  define_process_corner -ext_model_index 0 $flow(platform)/$flow(rc_rules)
  extract_parasitics -ext_model_file $flow(platform)/$flow(rc_rules)
  write_spef $results/7_eco_before.spef
  foreach corner $read_corners {
    read_spef -corner $corner $results/7_eco_before.spef
  }
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------

# Pins, masters and places of each net, to find afterwards the nets whose
# wiring no longer fits.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

# Late clock branches, judged on sign-off's extraction
bypass_late_chains $flow(clock_late_margin) 0

# An input port that repair left meeting logic directly gets its buffer back,
# since every switching port needs one.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [$bterm getName] in {clk pclk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    # Bus brackets in a new name would read as a bit of a bus in the DEF and
    # the SPEF, so the buffer and net take the port name without them.
    set base [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $flow(port_buffer) \
      -buffer_name "${base}_port_buffer" -net_name "${base}_port_net"
    puts "eco: buffer added at port [$bterm getName]"
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

unset_case_analysis [get_ports $flow(mode_ports)]
global_route -start_incremental
repair_design
# Setup is repaired, and hold buffers placed, with 10 ps of setup in hand,
# because the nets routed again after the repair run up to about that much
# slower than the parasitics that the repair reads (r28: +6.3 ps estimated,
# -2.4 ps at sign-off, behind a hold buffer on cpl_rx_cqn[10]).
set eco_setup_margin 10.0
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $flow(max_util_repair)
repair_timing -hold -hold_margin $flow(eco_hold_margin) -setup_margin $eco_setup_margin \
  -max_utilization $flow(max_util_repair)

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# Wires of nets whose pins changed or moved are taken out, so that the
# router lays them again from their new guides.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

set_case_analysis 0 [get_ports $flow(mode_ports)]

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $flow(route_bottom) -top_routing_layer $flow(route_top) \
  -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

set eco $::env(ECO)
write_db $results/7_eco.odb
write_def $eco.def
write_verilog -remove_cells $flow(fill_cells) $eco.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $flow(platform)/$flow(rc_rules)
extract_parasitics -ext_model_file $flow(platform)/$flow(rc_rules)
write_spef $results/7_eco.spef
foreach corner $read_corners {
  read_spef -corner $corner $results/7_eco.spef
}

set markers 0
if {[file exists $::env(REPORTS)/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $::env(REPORTS)/eco_drc.rpt]]
}
report_stage eco
set summary [open $::env(REPORTS)/eco_summary.txt a]
puts $summary [format "%-26s %10d" nets_routed_again $touched]
puts $summary [format "%-26s %10d" router_violations $markers]
close $summary
