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
# The structure's own buffers carry the clocks to the taps, and the tree
# builder builds below the taps only, bounded in skew, since it would trade
# skew for slack.
source flow/clock_structure.tcl
set leaf_clusters {}
if {$clock_cluster_size > 0} {
  set leaf_clusters [list -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -clk_nets $tap_nets -root_buf $clock_tap_buffer -buf_list $clock_leaf_buffers \
  {*}$leaf_clusters -max_sink_slew $clock_sink_slew -max_skew $clock_leaf_skew

# constraints against the built tree
set ::clock_tree_built 1
read_scene_constraints
source flow/reports.tcl
source flow/clock_balance.tcl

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
estimate_parasitics -placement
report_stage cts $timing_scenes
report_clock_arrivals cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
