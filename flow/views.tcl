# ==============================================================================
# views.tcl
# Hand-off views of the repaired block, one session each
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(VIEW_THREADS)
set read_physical 0
set view $::env(VIEW)
set corner [expr {$view eq "model" ? $::env(CORNER) : [lindex $flow(corners) 0]}]
set read_corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(RESULTS)/7_eco.odb

set views $::env(VIEWS)
set top $flow(top)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The router's abstract is cut down to pins and a few obstructions afterwards.
if {$view eq "abstract"} {
  write_abstract_lef $::env(ABSTRACT)
  exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's extraction of the repaired layout, read before the constraints
# because the port budgets take their reference register from the clock
# arrivals, as in sign-off's own timing.
set names [string toupper $corner]
if {[dict exists $flow(signoff_corners) $corner]} {
  set names [dict get $flow(signoff_corners) $corner]
}
set spef ""
foreach name $names {
  if {[file exists $::env(ECO_RC)/$name.spef]} {
    set spef $::env(ECO_RC)/$name.spef
    break
  }
}
if {$spef eq ""} {
  error "views: no $corner parasitics in $::env(ECO_RC)"
}
read_spef $spef
puts "views: $corner parasitics from $spef"

set ::clock_tree_built 1
set sdc_dir [file dirname $::env(SDC)]

# ------------------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------------------

# Each mode's own file as signed off, driving cells included, written flat so
# that it reads without the helper that the source constraints call.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_sdc $sdc_dir/$mode.sdc
  write_sdc -no_timestamp $views/${top}_$mode.sdc
  exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# A copy of the constraints without set_driving_cell, because the timing
# model would otherwise count the port driver into every arc.
set sdc_copy $::env(SCRATCH)/sdc_$corner
file delete -force $sdc_copy
file mkdir $sdc_copy
foreach source_file [glob $sdc_dir/*.sdc] {
  set input [open $source_file]
  set output [open $sdc_copy/[file tail $source_file] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

read_sdc $sdc_copy/[file tail $::env(SDC)]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
file delete -force $sdc_copy
