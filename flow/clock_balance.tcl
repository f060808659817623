# The trees under the taps (the spine nodes' buffers, or taps of their own)
# differ in depth with their sinks. A tap whose registers are early gets
# delay buffers until its mean arrival lies within half a step of one buffer
# of the target, the latest tap of the first round.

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
set taps $tap_buffers
set tap_sink_pins [dict create]
foreach tap $taps {
  dict set tap_sink_pins [$tap getName] [tap_sinks [tap_output_net $tap]]
}

# A delay is put where it serves the most taps: every structure cell gets as
# many delay buffers ahead of it as the earliest of the taps below it needs,
# less what its parents already carry. Taps of one spine node that are all
# early thus share the node's delay buffers.
set structure_names [dict create]
foreach inst [concat $structure_buffers [list $gate] $unit_gates] {
  dict set structure_names [$inst getName] $inst
}

# A clock gate's clock is its CLK pin, never its enables GATE and SCE.
proc clock_input {inst} {
  if {[string match $::clock_gate_cell [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [tap_input $inst]
}

# A delay buffer is told by its name's ending, since every cell of
# u_delay_tracker has _delay_ in its name too.
proc is_delay_buffer {inst} {
  return [regexp {_delay_[0-9]+$} [$inst getName]]
}

# structure cells driven by a cell, through delay buffers
proc structure_children {inst} {
  set children {}
  set net [[tap_output_net $inst] getName]
  foreach iterm [[$::block findNet $net] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::structure_names [$load getName]]} {
      lappend children $load
    } elseif {[is_delay_buffer $load]} {
      lappend children {*}[structure_children $load]
    }
  }
  return $children
}

proc subtree_need {inst} {
  if {[dict exists $::tap_need [$inst getName]]} {
    return [dict get $::tap_need [$inst getName]]
  }
  set needs [lmap child [structure_children $inst] { subtree_need $child }]
  return [expr {[llength $needs] ? [tcl::mathfunc::min {*}$needs] : 0}]
}

proc add_delays {inst count} {
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_input $inst]
    set net [$input getNet]
    set location [$inst getLocation]
    set delay_name [$inst getName]_delay_[incr ::clock_delay_count]
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_balance_buffer] $delay_name]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
    lappend ::new_delays $delay
    set delayed_net [odb::dbNet_create $::block ${delay_name}_net]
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
  }
}

# takes out up to count delay buffers that stand right ahead of a cell;
# returns how many it took out
proc remove_delays {inst count} {
  set removed 0
  while {$removed < $count} {
    set input [clock_input $inst]
    set delayed_net [$input getNet]
    set delay ""
    foreach iterm [$delayed_net getITerms] {
      if {[$iterm isOutputSignal] && [is_delay_buffer [$iterm getInst]]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay eq "" || [llength [$delayed_net getITerms]] != 2} {
      break
    }
    set net [[tap_input $delay] getNet]
    foreach iterm [$delay getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed_net
    $input connect $net
    incr removed
  }
  return $removed
}

proc place_delays {inst carried} {
  set need [subtree_need $inst]
  set change [expr {$need - $carried}]
  if {$change >= 0} {
    add_delays $inst $change
    set added $change
    set applied $change
  } else {
    set added [remove_delays $inst [expr {-$change}]]
    set applied [expr {-$added}]
  }
  # the children carry what was done here, not what was wanted
  foreach child [structure_children $inst] {
    incr added [place_delays $child [expr {$carried + $applied}]]
  }
  return $added
}

set new_delays {}
set balance_target [dict create]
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
      set input [clock_arrival [get_pins $name/[[[clock_input [$block findInst $name]] getMTerm] getName]]]
      puts $report [format "%-8s %-44s %6d %7.3f %7.3f" $clock $name [llength [dict get $tap_sink_pins $name]] \
        $input $mean]
    }
  }
  close $report
  set tap_need [dict create]
  dict for {clock tap_means} $means {
    set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
    set earliest [tcl::mathfunc::min {*}[dict values $tap_means]]
    puts [format "balance round %d %s: tap means %.3f to %.3f ns" $round $clock $earliest $latest]
    # The target is the latest tap of the first round. Taken afresh in each
    # round, it crept up by 0.4 ns over four rounds, as taps that a delay had
    # brought just past it became the new latest.
    # Unit clock gates set no target, since a late one would pull every tap
    # after it: the gates' registers are brought to the spine nodes' latest.
    if {![dict exists $balance_target $clock]} {
      set node_means [dict values [dict filter $tap_means script {name mean} {
        expr {[lsearch -exact $::unit_gate_names $name] < 0}
      }]]
      dict set balance_target $clock [tcl::mathfunc::max {*}$node_means]
    }
    dict for {name mean} $tap_means {
      dict set tap_need $name [expr {$round == $clock_balance_rounds ? 0 : \
        int(round(([dict get $balance_target $clock] - $mean) / $clock_balance_step))}]
    }
  }
  set added 0
  foreach root {clk_root apb_clk_root} {
    incr added [place_delays [$block findInst $root] 0]
  }
  puts "balance round $round: $added delay buffers"
  if {$added == 0} {
    break
  }
}

# Later legalization must not move the clock cells, or the balance is lost.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $structure_names $name] || [is_delay_buffer $inst] || [string match clkbuf_* $name]} {
    $inst setPlacementStatus FIRM
  }
}
