# ==============================================================================
# timing_model.tcl
# Port timing of the routed block or its model
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set side $::env(SIDE)
set corner $::env(CORNER)
set read_corners [list $corner]
set read_physical 1
source $::env(FLOW_DIR)/libraries.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The model stands as one instance in a top with the block's ports. It takes
# the constraints' cell derates like any other instance, because the model
# writes its delay arcs without derates, while its checks already hold the
# block's derated paths.
if {$side eq "model"} {
  read_liberty $::env(LIBERTY)
  read_lef $::env(LEF)
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# The SPEF is read after the constraints, as the views are written, because a
# load set after the SPEF is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set unannotated 0
if {$side eq "block"} {
  read_spef $::env(SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation count in: $annotation"
  }
}

# Arrivals and required times everywhere, for the pin slacks below
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

set output [open $::env(OUT) w]
puts $output "unannotated\t$unannotated"
set groups $::env(PORT_GROUPS)
set patterns [lmap group $groups { string cat $group * }]

# Clocks of the paths at a port, read from their tags, whose fourth word is
# the clock.
proc port_clocks {pin} {
  set clocks {}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock] && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return $clocks
}

# The latest arrival at an input that meets every setup check after it, and
# the earliest that meets every hold check, over both edges.
proc input_limits {pin} {
  set late ""
  set early ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {!$loaded} { return [list $late $early] }
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      set limit [expr {[get_property $pin arrival_max_$edge] + $slack}]
      if {$late eq "" || $limit < $late} { set late $limit }
    }
    set slack [get_property $pin slack_min_$edge]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      set limit [expr {[get_property $pin arrival_min_$edge] - $slack}]
      if {$early eq "" || $limit > $early} { set early $limit }
    }
  }
  return [list $late $early]
}

# Worst clock-to-output arrival at an output, from register paths only. The
# combinational arcs from presetn are left out, as the model keeps them apart.
proc output_limit {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 20 -endpoint_path_count 20]
  set worst ""
  set start ""
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_unconstrained]} continue
    set first [[[$end path] start_path] pin]
    if {[$first is_top_level_port]} continue
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$worst eq ""
        || ($side eq "max" && $arrival > $worst)
        || ($side eq "min" && $arrival < $worst)} {
      set worst $arrival
      set start [get_full_name $first]
    }
  }
  return [list $worst $start]
}

# Endpoint and kind of the worst check from one input.
proc input_end {pin side} {
  set found {}
  foreach end [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set kind [get_property [[$end pin] instance] ref_name]
    if {[$end is_path_delay]} {
      set kind bound
    } elseif {[$end is_gated_clock]} {
      set kind gating
    }
    lappend found [list [$end slack] [get_full_name [$end pin]] $kind]
  }
  return [lrange [lindex [lsort -real -index 0 $found] 0] 1 2]
}

proc figure {value} { expr {$value eq "" ? "-" : [format %.2f $value]} }

set ports {}
set setups {}
set holds {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set name [get_full_name $pin]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend ports [list $name $pin]
      break
    }
  }
}
$pins finish

foreach port [lsort -index 0 $ports] {
  lassign $port name pin
  set clocks [port_clocks $pin]
  if {[llength $clocks] != 1} {
    puts $output [join [list unclocked $name [join $clocks ,]] \t]
    continue
  }
  set clock [lindex $clocks 0]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  if {[sta::pin_direction $pin] eq "input"} {
    lassign [input_limits $pin] late early
    set setup [expr {$late eq "" ? "" : $period - $late}]
    puts $output [join [list input $name $clock [figure $setup] [figure $early]] \t]
    lappend setups [list $setup $name $pin]
    lappend holds [list $early $name $pin]
  } else {
    lassign [output_limit $pin max] late late_start
    lassign [output_limit $pin min] early early_start
    puts $output [join [list output $name $clock [figure $late] [figure $early] $late_start $early_start] \t]
  }
}

# ------------------------------------------------------------------------------
# Worst checks by group
# ------------------------------------------------------------------------------

if {$side eq "block"} {
  foreach group $groups {
    foreach {list side} [list $setups max $holds min] {
      set members [lsearch -all -inline -glob -index 1 [lsearch -all -inline -not -index 0 $list {}] $group*]
      if {![llength $members]} continue
      lassign [lindex [lsort -real -decreasing -index 0 $members] 0] value name pin
      puts $output [join [list worst $group [expr {$side eq "max" ? "setup" : "hold"}] $name {*}[input_end $pin $side]] \t]
    }
  }
}
close $output
