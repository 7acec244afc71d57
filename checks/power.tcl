# ==============================================================================
# power.tcl
# Standard-cell power at TT for each traced run
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set read_physical 0
set read_corners {tt}
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $flow(top)

if {$::env(STAGE) ne "placed"} {
  set clock_tree_built 1
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Cell by cell as well, for the split into clock tree, registers and logic
set cells [get_cells *]
foreach {run saif} $::env(RUNS) {
  read_saif -scope $::env(SCOPE) $saif
  report_activity_annotation
  report_power -format json -digits 6 > $::env(OUT)/$run.power.json
  report_power -instances $cells -format json -digits 6 > $::env(OUT)/$run.instances.json
  puts "POWER $run $::env(OUT)/$run.power.json"
}
puts "POWER END"
