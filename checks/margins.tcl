# ==============================================================================
# margins.tcl
# Worst paths, clocks and limits of one mode and corner
# ==============================================================================

suppress_message STA 1212

source $::env(FLOW_DIR)/settings.tcl
set read_physical 1
set read_corners [list [string tolower $::env(MARGINS_CORNER)]]
source $::env(FLOW_DIR)/libraries.tcl

read_def $::env(MARGINS_DEF)
read_spef $::env(MARGINS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MARGINS_SDC)

# The SDC sets port loads after the parasitics were read, and the timer
# keeps the old loads until the SPEF is read once more.
read_spef $::env(MARGINS_SPEF)

set out [open $::env(MARGINS_OUT) w]
set paths_file $::env(MARGINS_PATHS)
file delete $paths_file
set path_options {-format full_clock_expanded -fields {input_pin fanout cap slew net} -digits 3}

proc emit {args} {
  puts $::out [join $args "\t"]
}

proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# Each report is appended to the path file under a label line.
proc label {text} {
  set file [open $::paths_file a]
  puts $file "@@ $text"
  close $file
}

proc paths {text args} {
  label $text
  report_checks {*}$args {*}$::path_options >> $::paths_file
}

emit session $::env(MARGINS_MODE) $::env(MARGINS_CORNER)

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

paths setup -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack
paths hold  -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack

# ------------------------------------------------------------------------------
# Port budget groups
# ------------------------------------------------------------------------------

set functional [expr {$::env(MARGINS_MODE) eq "func"}]

set port_groups {
  cpl  {cpl_*}
  db   {db_*}
  ev   {ev_*}
  cs   {cs_*}
  axi  {axi_*}
  apb  {apb_*}
  scan {scan_* test_mode}
}
if {!$functional} {
  set port_groups {}
}
foreach {group patterns} $port_groups {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  emit port_count $group [llength $inputs] [llength $outputs]
  foreach {check delay} {setup max hold min} {
    if {[llength $inputs]} {
      paths "port $group input $check" -path_delay $delay -from $inputs -group_path_count 1 -sort_by_slack
    }
    if {[llength $outputs]} {
      paths "port $group output $check" -path_delay $delay -to $outputs -group_path_count 1 -sort_by_slack
    }
  }
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
set macro_names [full_names $macros]
set timed_macros [expr {$functional ? $macros : {}}]

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $macro_names [file dirname $name]] >= 0} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    emit register [get_name $clock] $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_property $pin slew_max]
  }
}

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {[llength $pins] == 0} {
    return nan
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {pins exclude} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock] && [file dirname [get_full_name $pin]] ne $exclude} {
      lappend found $pin
    }
  }
  return $found
}

foreach macro $timed_macros {
  set name [get_full_name $macro]
  set data_inputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_inputs $pin
    }
  }
  set outputs [get_pins -of_objects $macro -filter "direction == output"]

  set drivers [register_clock_pins [get_fanin -to $data_inputs -startpoints_only -flat] $name]
  set readers {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    if {[catch {get_cells -of_objects $endpoint} instance]} {
      continue
    }
    if {[get_full_name $instance] ne $name} {
      lappend readers {*}[get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
    }
  }
  set readers [lsort -unique $readers]
  set both [lsort -unique [concat $drivers $readers]]

  foreach pin $clock_pins {
    emit macro_clock $name [get_property $macro ref_name] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [llength $drivers] [mean_arrival $drivers] [llength $readers] [mean_arrival $readers] \
      [llength $both] [mean_arrival $both]
  }
}

if {[llength $timed_macros]} {
  paths "macro setup in"  -path_delay max -to $macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack
  paths "macro setup out" -path_delay max -from $macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack
  paths "macro hold in"   -path_delay min -to $macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack
  paths "macro hold out"  -path_delay min -from $macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack
}

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------

label capacitance
report_check_types -max_capacitance -max_count 3 >> $paths_file

# Neither Liberty nor the SDC limits fanout, so the loads are counted
set block [ord::get_db_block]
set fanouts {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  lappend fanouts [list [$net getName] $loads $type]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $fanouts] 0 2] {
  emit fanout {*}$entry
}

emit end
close $out
