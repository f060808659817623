source flow/settings.tcl

set liberty $::env(CLOCK_LIBERTY)
if {![regexp {__([^_]+_[^_]+_[^_]+)\.lib$} [file tail $liberty] match corner]} {
  error "no corner in the Liberty name $liberty"
}
set spef $build_dir/5_route_[dict get $rcx_corners $corner].spef
set start [clock seconds]
set_thread_count $thread_count

# one corner's cells, the typical SRAM view and the final layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $liberty
read_liberty $sram_lib
read_def $build_dir/6_final.def

# The constraints see a built tree, so the port budgets take their
# reference pins. Each corner reads its own RC corner's extraction.
set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# early and late arrival of the clock's rising source edge at a pin, on
# whichever edge of the pin it arrives
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text \n] {
    if {[string first "([get_name $clock] ^)" $line] != 0} {
      continue
    }
    foreach {edge times} [lrange $line 2 end] {
      if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times match early late]} {
        return [list $early $late]
      }
    }
  }
  return {}
}

proc pin_kind {pin} {
  set instance [get_cells -of_objects $pin]
  if {[get_property $pin is_register_clock]} {
    return [expr {[get_property $instance is_memory] || [get_property $instance is_macro] ? "macro" : "register"}]
  }
  set role [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  foreach kind {clock_gate buffer inverter} {
    if {[get_property $instance is_$kind]} {
      return ${kind}_$role
    }
  }
  return cell_$role
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count {*}[lmap value [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean] {
    format %.4f $value
  }]]
}

# drivers that the extraction missed
#
# OpenROAD runs the body of with_output_to_variable in a frame of its own,
# so every body below is a list with its values in place.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line match driver]} {
    dict set unannotated $driver 1
  }
}

# The timer's own skew between registers joined by a path, with uncertainty
# and CRPR. OpenROAD's report_clock_skew fails with -clocks, so one report
# covers every clock.
set timer_skews [dict create]
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 4]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)$} $line match name
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line match skew]} {
      dict set timer_skews $check $name $skew
    }
  }
}

# trees, sinks and slews of each clock
set lines [list [join [list corner $corner $liberty] \t] [join [list layout $build_dir/6_final.def] \t] \
  [join [list parasitics $spef] \t]]
set worst_slews {}
foreach name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set clock [get_clocks $name]
  set sources [get_property $clock sources]
  foreach source $sources {
    if {[dict exists $unannotated [get_full_name $source]]} {
      error "$name: the net of port [get_full_name $source] has no parasitics"
    }
  }

  # The tree begins at the port's loads, since the port's own slew is the
  # driving cell's of the constraints.
  set tree {}
  set nets [dict create]
  set gated [dict create]
  set gate_pins [dict create]
  foreach pin [get_fanout -from $sources -flat] {
    if {[get_property $pin is_port]} {
      continue
    }

    # Antenna repair hangs gates with an open output on long nets as loads.
    # Their outputs are on no net and carry no clock, and the timer hands
    # back a net object without a name for them.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [catch {get_full_name $net} net_name]} {
      continue
    }
    lappend tree $pin
    dict set nets $net_name $net
    if {[get_property $pin direction] eq "output" && [dict exists $unannotated [get_full_name $pin]]} {
      error "$name: the net of [get_full_name $pin] has no parasitics"
    }
    if {[pin_kind $pin] eq "clock_gate_output"} {
      set gate_name [get_full_name [get_cells -of_objects $pin]]
      dict set gate_pins $gate_name {}
      foreach behind [get_fanout -from $pin -flat] {
        dict set gated [get_full_name $behind] 1
        dict lappend gate_pins $gate_name [get_full_name $behind]
      }
    }
  }
  lappend lines [join [list clock $name [format %.4f [get_property $clock period]] [llength $tree]] \t]

  # worst slew and limit of every pin on the tree's nets
  set slews [dict create]
  dict for {net_name net} $nets {
    with_output_to_variable text [list report_check_types -max_slew -net $net -max_count 100000 -verbose -digits 4]
    foreach {match pin limit slew} [regexp -all -inline {Pin (\S+) \S+\nmax slew\s+([0-9.]+)\nslew\s+([0-9.]+)} $text] {
      dict set slews $pin [list $slew $limit]
    }
  }

  set arrivals [dict create register {} macro {} clock_gate_input {} gated {} ungated {}]
  set pin_arrivals [dict create]
  set sinks {}
  set pin_lines {}
  foreach pin $tree {
    set kind [pin_kind $pin]
    set pin_name [get_full_name $pin]
    set arrival -
    if {[dict exists $arrivals $kind]} {
      set times [rise_arrival $pin $clock]
      if {![llength $times]} {
        error "$name: no arrival of the rising edge at $pin_name"
      }
      set arrival [lindex $times 1]
      dict lappend arrivals $kind $arrival
      if {$kind ne "clock_gate_input"} {
        lappend sinks [list $arrival $pin_name]
        dict set pin_arrivals $pin_name $arrival
        dict lappend arrivals [expr {[dict exists $gated $pin_name] ? "gated" : "ungated"}] $arrival
      }
    }
    if {![dict exists $slews $pin_name]} {
      error "$name: no slew check at $pin_name"
    }
    lassign [dict get $slews $pin_name] slew limit
    lappend pin_lines [join [list pin $name $kind $pin_name $arrival $slew $limit] \t]
    lappend worst_slews [list [expr {$limit - $slew}] $name $pin_name $slew $limit]
  }
  if {![llength $sinks]} {
    error "$name reaches no register or SRAM clock pin"
  }

  # Clock gates are no leaves of the tree, so their arrival is kept apart
  # from the sinks and the skew.
  foreach {kind label} {register register macro macro clock_gate_input clock_gate gated gated ungated ungated} {
    lappend lines [join [list insertion $name $label {*}[summary [dict get $arrivals $kind]]] \t]
  }

  # each clock gate with its sinks, the late arrival at its clock pin and
  # output, the slew at both, and the setup slack of its enable check
  foreach gate_name [lsort [dict keys $gate_pins]] {
    set count 0
    foreach pin_name [dict get $gate_pins $gate_name] {
      incr count [dict exists $pin_arrivals $pin_name]
    }
    set figures [list $count]
    foreach pin_name [list $gate_name/CLK $gate_name/GCLK] {
      set times [rise_arrival [get_pins $pin_name] $clock]
      if {![llength $times] || ![dict exists $slews $pin_name]} {
        error "$name: no arrival or slew at $pin_name"
      }
      lappend figures [lindex $times 1]
    }
    foreach pin_name [list $gate_name/CLK $gate_name/GCLK] {
      lappend figures [lindex [dict get $slews $pin_name] 0]
    }
    set enable_slack [get_property [get_pins $gate_name/GATE] slack_max]
    if {![string is double -strict $enable_slack]} {
      error "$name: no enable check at $gate_name/GATE"
    }
    lappend figures [format %.4f $enable_slack]
    lappend lines [join [list gate $name $gate_name {*}$figures] \t]
  }
  lappend lines [join [list insertion $name sinks {*}[summary [lmap sink $sinks { lindex $sink 0 }]]] \t]
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  lappend lines [join [list skew $name [format %.4f [expr {$latest - $earliest}]] $earliest_pin $latest_pin] \t]

  foreach check {setup hold} {
    if {![dict exists $timer_skews $check $name]} {
      error "$name: report_clock_skew -$check gave no skew"
    }
    lappend lines [join [list clock_skew $name $check [dict get $timer_skews $check $name]] \t]
  }
  lappend lines {*}$pin_lines
}
lappend lines [join [list end $corner] \t]

set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]
set file [open $report_file.new w]
puts $file [join $lines \n]
close $file
file rename -force $report_file.new $report_file

puts "clock tree pins nearest their slew limit at $corner"
foreach entry [lrange [lsort -real -index 0 $worst_slews] 0 9] {
  lassign $entry margin clock pin slew limit
  puts [format "  %-8s %-60s slew %.4f limit %.4f" $clock $pin $slew $limit]
}
puts "clock report of $corner in [expr {[clock seconds] - $start}] s: $report_file"
