# ==============================================================================
# cts.tcl
# Clock tree and repair at the slow and fast corners
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $flow(threads)
set read_physical 0
set read_corners $flow(corners)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
set_flow_rc
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Unit clock gates
# ------------------------------------------------------------------------------

# The unit gates stand in one row just under the clk port, so that the
# ungated trunk up to them stays short for the idle budget.
set port_box [[$block findBTerm $flow(unit_gate_clock)] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_y [expr {[$port_box yMin] - round($flow(unit_gate_depth) * $dbu)}]
set pitch [expr {round($flow(unit_gate_pitch) * $dbu)}]

set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match $flow(unit_gates) [$inst getName]]
      && [[[$inst findITerm CLK] getNet] getName] eq $flow(unit_gate_clock)} {
    lappend unit_gates [$inst getName]
  }
}
set x [expr {$port_x - ([llength $unit_gates] - 1) * $pitch / 2}]
foreach name [lsort $unit_gates] {
  set inst [$block findInst $name]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $pitch}]
}
puts "cts: [llength $unit_gates] unit gates placed under the $flow(unit_gate_clock) port"

detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, well ahead of
# the registers. Their clock pins are taken off here and hung on the register
# tree once it stands.
set macro_clocks [detach_macro_clocks]
puts "cts: [llength $macro_clocks] macro clock pins detached"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $flow(clock_root_buffer) -buf_list $flow(clock_buffers) \
  -sink_clustering_enable -balance_levels

attach_macro_clocks $macro_clocks
buffer_bare_clocks
detailed_placement
bypass_late_chains $flow(clock_late_margin)

estimate_parasitics -placement
report_clock_skew
report_clock_latency_summary $::env(REPORTS)/cts_latency_before_repair.txt

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which is only
# known now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_flow_rc

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# As in placement, the mode pins stay free during repair, which also gives the
# shift paths their hold repair.
unset_case_analysis [get_ports $flow(mode_ports)]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $flow(setup_margin) -max_utilization $flow(max_util_repair)
repair_timing -hold -hold_margin $flow(hold_margin) -max_utilization $flow(max_util_repair)

detailed_placement
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports $flow(mode_ports)]
estimate_parasitics -placement

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_clock_latency_summary $::env(REPORTS)/cts_latency.txt
report_stage cts
