# ==============================================================================
# clock.tcl
# Macro clock pins and small clocks around the tree
# ==============================================================================

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_gate {master} {
  regexp {^ICG} [$master getName]
}

proc clock_buffer {master} {
  regexp {^(BUF|INV)} [$master getName]
}

proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![clock_gate $master]
        && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Takes every macro clock pin off its net and returns {instance pin net} for
# each, by name, since the tree builder makes new nets below the old ones.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets below a clock net, through tree buffers but not through gates, that
# drive register clock pins.
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[clock_buffer [$inst getMaster]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[register_clock_pin $iterm]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set queue $next
  }
  return $leaves
}

# Each macro gets a chain of clock buffers of its own, from the root buffer's
# net to a buffer beside its clock pins, with the stages spread evenly along
# the way. Fed from a far net of the register tree through one buffer, the
# south macros took 60 ps of wire delay, which does not shrink at the fast
# corner. Their clock then came 70 ps after the registers' there, and the
# hold buffers that this asked for on the fast input paths into their
# addresses broke setup at the slow corner. A chain of cells scales with the
# corner as the registers' own tree does. Its length is set so that the
# macro is clocked at the mean arrival of the registers on its clock net.
proc build_macro_chain {macro pin_names feed stages pin_x pin_y} {
  global flow
  set block [ord::get_db_block]
  set stage_master [[ord::get_db] findMaster $flow(macro_stage_buffer)]
  set last_master [[ord::get_db] findMaster $flow(clock_macro_buffer)]

  set driver [driver_inst $feed]
  if {$driver eq ""} {
    lassign [list $pin_x $pin_y] start_x start_y
  } else {
    lassign [$driver getLocation] start_x start_y
  }

  set base "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set input $feed
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
    set x [expr {round($start_x + ($pin_x - $start_x) * $share)}]
    set y [expr {round($start_y + ($pin_y - $start_y) * $share)}]
    if {$stage == $stages - 1} {
      set buffer [odb::dbInst_create $block $last_master $base]
    } else {
      set buffer [odb::dbInst_create $block $stage_master "${base}_stage$stage"]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "[$buffer getName]_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set input $output
  }
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $input
  }
  return $chain
}

proc remove_macro_chain {macro pin_names chain} {
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] disconnect
  }
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc attach_macro_clocks {detached} {
  global flow
  set block [ord::get_db_block]

  set pins_of [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    dict lappend pins_of [list $inst_name $net_name] $pin_name
  }

  # First chains of the default length
  set chains {}
  foreach key [dict keys $pins_of] {
    lassign $key inst_name net_name
    set macro [$block findInst $inst_name]
    set pin_names [dict get $pins_of $key]
    set iterm [$macro findITerm [lindex $pin_names 0]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [$macro getLocation] pin_x pin_y
    }

    # Root buffer of the macro's clock
    set feed [$block findNet $net_name]
    foreach load [$feed getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [clock_buffer [$inst getMaster]]} {
        set feed [[$inst findITerm Y] getNet]
        break
      }
    }
    set chain [build_macro_chain $macro $pin_names $feed $flow(macro_clock_stages) $pin_x $pin_y]
    lappend chains [list $macro $pin_names $feed $pin_x $pin_y $net_name $chain]
  }

  # Lengths from the delay of the first chains
  estimate_parasitics -placement
  set targets [dict create]
  foreach entry $chains {
    lassign $entry macro pin_names feed pin_x pin_y net_name chain
    if {![dict exists $targets $net_name]} {
      set sum 0.0
      set pins [registers_below [$block findNet $net_name]]
      foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin]}]
      }
      dict set targets $net_name [expr {$sum / [llength $pins]}]
    }
    set target [expr {[dict get $targets $net_name] + $flow(macro_clock_offset)}]
    set first [lindex $chain 0]
    set start [rise_arrival [$first getName]/A]
    set end [rise_arrival "[$macro getName]/[lindex $pin_names 0]"]
    set stage_delay [expr {($end - $start) / [llength $chain]}]
    set stages [expr {max(1, round(($target - $start) / $stage_delay))}]
    puts [format "cts: %s clock %.1f ps against %.1f, %d stages of %.1f ps, now %d" \
      [$macro getName] $end $target [llength $chain] $stage_delay $stages]
    if {$stages != [llength $chain]} {
      remove_macro_chain $macro $pin_names $chain
      build_macro_chain $macro $pin_names $feed $stages $pin_x $pin_y
    }
  }
  global_connect
}

# ------------------------------------------------------------------------------
# Small clocks
# ------------------------------------------------------------------------------

# The tree builder may leave a clock with a few registers unbuffered, and a
# clock must reach its registers through a tree. Such nets get one buffer.
proc buffer_bare_clocks {} {
  global flow
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set net [[$block findBTerm [get_name $port]] getNet]
      set bare 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [register_clock_pin $iterm]} {
          incr bare
        }
      }
      if {$bare > 0} {
        set name [get_name $clock]
        insert_buffer -net [$net getName] -buffer_cell $flow(clock_leaf_buffer) \
          -buffer_name clock_leaf_$name -net_name clock_leaf_$name
        puts "cts: $bare registers on $name were unbuffered, one buffer added"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------

# Register clock pins below a net, through clock buffers and clock gates.
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[clock_buffer $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[register_clock_pin $iterm]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set queue $next
  }
  return $pins
}

# Clock buffers of the tree below a net, through clock gates.
proc tree_buffers {net} {
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[clock_buffer $master]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set queue $next
  }
  return $buffers
}

proc rise_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# The tree builder balances the few ungated registers against the gated
# branches by chains of single-load buffers, and after routing these came out
# 75 ps later than the mean, beyond the port registers' skew limit. Such a
# buffer is bypassed where every register below it comes later than the
# clock's mean by more than half the margin, and stays later than the mean
# less half the margin. On a routed database the extracted parasitics stay
# (estimate 0), and a bypassed buffer's load then counts without its wire.
proc bypass_late_chains {margin_ps {estimate 1}} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set root [[$block findBTerm [get_name $port]] getNet]
    set bypassed 0
    while {1} {
      if {$estimate} {
        estimate_parasitics -placement
      }
      set sum 0.0
      set pins [registers_below $root]
      foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin]}]
      }
      set mean [expr {$sum / [llength $pins]}]

      set best ""
      set best_late [expr {$margin_ps / 2}]
      foreach inst [tree_buffers $root] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        set loads {}
        foreach iterm [$out getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1 || ![clock_buffer [[[lindex $loads 0] getInst] getMaster]]} {
          continue
        }
        set below [registers_below $out]
        if {[llength $below] == 0} {
          continue
        }
        set earliest ""
        foreach pin $below {
          set arrival [rise_arrival $pin]
          if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
          }
        }
        set name [$inst getName]
        set gain [expr {[rise_arrival $name/Y] - [rise_arrival $name/A]}]
        if {[llength [$out getBTerms]] == 0 && $earliest - $gain > $mean - $margin_ps / 2
            && $earliest - $mean > $best_late} {
          set best $inst
          set best_late [expr {$earliest - $mean}]
        }
      }
      if {$best eq ""} {
        break
      }

      set input [[$best findITerm A] getNet]
      set out [[$best findITerm Y] getNet]
      set load ""
      foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
          set load $iterm
        }
      }
      puts [format "cts: %s bypassed, registers below %.1f ps after the mean of %s" \
        [$best getName] $best_late [get_name $clock]]
      $load disconnect
      $load connect $input
      odb::dbInst_destroy $best
      odb::dbNet_destroy $out
      incr bypassed
    }
    puts "cts: $bypassed buffers bypassed on [get_name $clock]"
  }
}

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------

# Register latency of each clock at each corner, then the arrival at every
# macro clock pin, which the latency report leaves out.
proc report_clock_latency_summary {file_name} {
  global read_corners
  set output [open $file_name w]
  foreach corner $read_corners {
    puts $output "corner $corner"
    with_output_to_variable latency [list report_clock_latency -corner $corner -digits 1]
    puts $output $latency
  }
  puts $output [format "%-44s %-5s %10s" "macro clock pin" net "arrival_ps"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts $output [format "%-44s %-5s %10.1f" [get_full_name $pin] [[$iterm getNet] getName] \
        [get_property $pin arrival_max]]
    }
  }
  close $output
}
