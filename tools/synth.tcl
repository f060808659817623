source flow/settings.tcl

set report_dir $build_dir/synth
file mkdir $report_dir
set_thread_count $thread_count

read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
set_dont_use $dont_use_cells

set read_args {}
foreach dir [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}] {
  lappend read_args -include $dir
}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
  lappend read_args -define $define
}
read_rtl -top $design {*}$read_args {*}$::env(RTL_FILES)

# units stay modules until the netlist is written flat, so that every cell
# name starts with its instance path and the cells can be counted by unit
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the search clock gate is instantiated by hand and must reach layout as it is
link_design
set clock_gates [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cell"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

if {$::env(FUNC_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
  set_clock_uncertainty -setup $synth_core_setup_uncertainty [get_clocks core_clk]
}

synthesize -effort $synth_effort -stages $report_dir/stages

report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/timing.txt
report_check_types > $report_dir/limits.txt
report_self_check > $report_dir/self_check.txt

# cells and area by top-level instance
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "(top level)" : [string range $name 0 [expr {$slash - 1}]]}]
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}
set report [open $report_dir/cells_by_unit.txt w]
puts $report [format "%-40s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $report [format "%-40s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
close $report

write_netlist -flat -paths $build_dir/1_synth.v
