source flow/settings.tcl
source flow/read_views.tcl

read_db $build_dir/3_place.odb
read_scenes
source $rc_script
set_dont_use $dont_use_cells
run_hook cts
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

# clock trees
#
# The search branch behind u_search_clock_gate and the SRAM clock pins are
# sinks of the core_clk tree, balanced with the registers around them. Skew is
# bounded, or the tree builder would trade it for slack.
clock_tree_synthesis -max_skew $clock_skew_limit

# A clock of a few registers can be left without a tree, its root net driving
# the clock pins itself. One buffer then takes that load.
set block [ord::get_db_block]
set root_nets {}
foreach clock [all_clocks] {
  lappend root_nets [[$block findBTerm [get_name $clock]] getNet]
}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cell [[$inst getMaster] getName]]} {
    lappend root_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $root_nets {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "clock root [$net getName] drives $sinks clock pins without a tree"
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer \
      -buffer_name [$net getName]_root -net_name [$net getName]_root
  }
}

# constraints against the built tree
set ::clock_tree_built 1
read_scene_constraints

# repair
estimate_parasitics -placement
repair_design
repair_static_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing of both modes at both corners, and the clock arrivals
source flow/reports.tcl
estimate_parasitics -placement
report_stage cts $timing_scenes
report_clock_arrivals cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
