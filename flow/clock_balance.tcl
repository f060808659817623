# The leaf trees under the taps differ in depth, from one level under a
# lone SRAM clock pin to four under a unit's thousands of registers. Each tap
# whose registers are early gets delay buffers ahead of it until the mean
# arrivals of all taps of a clock lie within the step of one buffer.

proc tap_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[tap_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc tap_output_net {tap} {
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc tap_input {tap} {
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / $::clock_balance_samples)}]
  set values {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set arrival [clock_arrival [get_pins [lindex $pins $index]]]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    error "no clock arrival at the sinks [lrange $pins 0 2]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match *_tap_* [$inst getName]] && [lsearch $structure_buffers $inst] >= 0} {
    lappend taps $inst
  }
}
set tap_sink_pins [dict create]
foreach tap $taps {
  dict set tap_sink_pins [$tap getName] [tap_sinks [tap_output_net $tap]]
}

set new_delays {}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  legalize_clock_cells $new_delays
  set new_delays {}
  estimate_parasitics -placement
  set means [dict create]
  foreach tap $taps {
    set clock [expr {[string match apb_clk* [$tap getName]] ? "apb_clk" : "core_clk"}]
    dict set means $clock [$tap getName] [mean_arrival [dict get $tap_sink_pins [$tap getName]]]
  }
  set report [open $::report_dir/cts_balance_round_$round.rpt w]
  dict for {clock tap_means} $means {
    dict for {name mean} $tap_means {
      set input [clock_arrival [get_pins $name/[[[tap_input [$block findInst $name]] getMTerm] getName]]]
      puts $report [format "%-8s %-44s %6d %7.3f %7.3f" $clock $name [llength [dict get $tap_sink_pins $name]] \
        $input $mean]
    }
  }
  close $report
  set added 0
  dict for {clock tap_means} $means {
    set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
    set earliest [tcl::mathfunc::min {*}[dict values $tap_means]]
    puts [format "balance round %d %s: tap means %.3f to %.3f ns" $round $clock $earliest $latest]
    if {$round == $clock_balance_rounds} {
      continue
    }
    dict for {name mean} $tap_means {
      set count [expr {int(round(($latest - $mean) / $clock_balance_step))}]
      set tap [$block findInst $name]
      for {set index 0} {$index < $count} {incr index} {
        set input [tap_input $tap]
        set net [$input getNet]
        set location [$tap getLocation]
        set delay_name ${name}_delay_[incr ::clock_delay_count]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_balance_buffer] $delay_name]
        $delay setLocation [lindex $location 0] [lindex $location 1]
        $delay setPlacementStatus PLACED
        lappend new_delays $delay
        set delayed_net [odb::dbNet_create $block ${delay_name}_net]
        $delayed_net setSigType CLOCK
        foreach iterm [$delay getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $delayed_net
          }
        }
        $input disconnect
        $input connect $delayed_net
        incr added
      }
    }
  }
  puts "balance round $round: $added delay buffers"
  if {$added == 0} {
    break
  }
}

# Later legalization must not move the clock cells, or the balance is lost.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch $structure_buffers $inst] >= 0 || [string match *_delay_* $name] || [string match clkbuf_* $name]} {
    $inst setPlacementStatus FIRM
  }
}
