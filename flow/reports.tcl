set report_dir $build_dir/reports
file mkdir $report_dir

# cell area over the center and end zones, as the utilization target counts it
proc placeable_utilization {} {
  set core_width [expr {$::core_urx - $::core_llx}]
  set end_width [expr {($::west_zone_urx - $::core_llx) + ($::core_urx - $::east_zone_llx)}]
  set placeable [expr {$core_width * ($::center_ury - $::center_lly) + $end_width * 2 * $::macro_height}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [format "%.1f%% (%.0f um2 of cells over %.0f um2 of center and end zones)" \
    [expr {100.0 * $area / $placeable}] $area $placeable]
}

# failing setup endpoints by top-level instance, from an end report
proc report_failing_units {end_report unit_report} {
  set count [dict create]
  set worst [dict create]
  set group ""
  set file [open $end_report]
  foreach line [split [read $file] \n] {
    if {[regexp {group (\S+)$} $line match name]} {
      set group $name
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line match endpoint slack] || $slack >= 0} {
      continue
    }
    set dot [string first . $endpoint]
    set unit [expr {$dot < 0 ? $endpoint : [regsub -all {\[[0-9]+\]} [string range $endpoint 0 $dot-1] {[*]}]}]
    set key [list $group $unit]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  close $file
  set file [open $unit_report w]
  puts $file [format "%-12s %-28s %9s %9s" group unit endpoints worst_ns]
  foreach key [lsort -index 0 [dict keys $count]] {
    puts $file [format "%-12s %-28s %9d %9.3f" {*}$key [dict get $count $key] [dict get $worst $key]]
  }
  close $file
}

# timing, limits and area of a stage; from the clock tree on, hold too and
# the worst slack of each path group in every scene
proc report_stage {stage {scenes {}}} {
  set prefix $::report_dir/$stage
  report_worst_slack -max -digits 3 > ${prefix}_slack.rpt
  report_tns -max -digits 3 >> ${prefix}_slack.rpt
  if {[llength $scenes]} {
    report_worst_slack -min -digits 3 >> ${prefix}_slack.rpt
    report_tns -min -digits 3 >> ${prefix}_slack.rpt
  }
  set slack [open ${prefix}_slack.rpt a]
  puts $slack "utilization [placeable_utilization]"
  close $slack
  foreach scene $scenes {
    set slack [open ${prefix}_slack.rpt a]
    puts $slack "\nscene $scene, hold then setup"
    close $slack
    report_checks -path_delay min_max -scenes $scene -format slack_only >> ${prefix}_slack.rpt
  }

  report_checks -path_delay max -format end -group_path_count 3000 -digits 3 > ${prefix}_ends.rpt
  report_failing_units ${prefix}_ends.rpt ${prefix}_units.rpt

  # the 20 worst paths of all groups together
  set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19]
  set last [expr {[sta::time_sta_ui [[lindex $worst end] slack]] + 1e-6}]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -slack_max $last \
    -fields {slew cap fanout} -digits 3 > ${prefix}_timing.rpt
  if {[llength $scenes]} {
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > ${prefix}_hold.rpt
  }

  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
  report_design_area > ${prefix}_area.rpt
}

# clock latency and skew of each clock, and the SRAM clock pins against the
# registers that capture their read data, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 3 $pin }
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    return ""
  }
  return $late
}

proc report_clock_arrivals {stage} {
  set prefix $::report_dir/$stage
  set file [open ${prefix}_clocks.rpt w]
  puts $file [format "%-10s %9s %8s %8s %8s" clock registers first last skew]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts $file [format "%-10s %9d %8.3f %8.3f %8.3f" [get_name $clock] [llength $arrivals] $first $last \
      [expr {$last - $first}]]
  }
  close $file
  report_clock_skew >> ${prefix}_clocks.rpt
  report_clock_skew -hold >> ${prefix}_clocks.rpt

  set file [open ${prefix}_clocks.rpt a]
  puts $file [format "\n%-48s %8s %9s %8s %8s" "macro clock pin" arrival registers mean spread]
  foreach macro [get_cells -filter "ref_name == $::sram_master" *] {
    set name [get_full_name $macro]
    foreach clock_pin [get_pins $name/clk*] {
      set arrival [clock_arrival $clock_pin]
      if {$arrival eq ""} {
        continue
      }
      set port [string index [get_name $clock_pin] end]
      set latencies {}
      foreach register [get_fanout -from [get_pins $name/dout$port*] -flat -endpoints_only -only_cells] {
        set register_clock [get_pins -quiet [get_full_name $register]/CLK]
        if {$register_clock ne ""} {
          lappend latencies [clock_arrival $register_clock]
        }
      }
      set count [llength $latencies]
      if {$count == 0} {
        puts $file [format "%-48s %8.3f %9d" [get_full_name $clock_pin] $arrival 0]
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
      set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
      puts $file [format "%-48s %8.3f %9d %8.3f %8.3f" [get_full_name $clock_pin] $arrival $count $mean $spread]
    }
  }

  # each clock gate's pins and the clock pins behind it
  puts $file [format "\n%-48s %8s %8s %9s %8s %8s" "clock gate" clock output registers first last]
  foreach gate [get_cells -filter "ref_name =~ $::clock_gate_cell" *] {
    set name [get_full_name $gate]
    set arrivals {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -flat] {
      if {[get_property $pin is_register_clock] && [set arrival [clock_arrival $pin]] ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "clock gate $name reaches no clock pin"
    }
    set pins [lmap pin {CLK GCLK} { clock_arrival [get_pins $name/$pin] }]
    puts $file [format "%-48s %8s %8s %9d %8.3f %8.3f" $name {*}$pins [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  close $file
}
