source flow/settings.tcl

# The next stepping's limits: 60 ps of hold uncertainty on every clock and a
# 1.0 ns transition limit, read at one corner of the final layout.
set liberty $::env(ROOM_LIBERTY)
if {![regexp {__([^_]+_[^_]+_[^_]+)\.lib$} [file tail $liberty] match corner]} {
  error "no corner in the Liberty name $liberty"
}
set spef $build_dir/5_route_[dict get $rcx_corners $corner].spef
set hold_uncertainty 0.06
set max_transition 1.0

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $liberty
read_liberty $sram_lib
read_def $build_dir/6_final.def

set ::clock_tree_built 1
read_sdc $::env(ROOM_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $max_transition [current_design]

with_output_to_variable hold [list report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -format end -slack_max 0.0]
with_output_to_variable slews [list report_check_types -max_slew -violators]

set report [open $::env(ROOM_REPORT) w]
puts $report "liberty $liberty"
puts $report "constraints $::env(ROOM_SDC)"
puts $report "parasitics $spef"
puts $report "hold_uncertainty_ns $hold_uncertainty"
puts $report "max_transition_ns $max_transition"
puts $report "worst_hold_slack_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_endpoints_under_zero [regexp -all -line {VIOLATED} $hold]"
puts $report "slew_pins_over_limit [regexp -all -line {VIOLATED} $slews]"
puts $report $slews
close $report
