source flow/settings.tcl
source flow/read_views.tcl

read_db $build_dir/2_floorplan.odb
read_constraints
source $rc_script
set_dont_use $dont_use_cells
run_hook place

# global placement
#
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
# in every legalization
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

# Scan chains are stitched by location on a first, untimed placement, while
# scan_out is still driven by its tie cell alone. The timed placement then
# goes on from there, and its repairs see the chains.
if {[file exists flow/scan_stitch.tcl]} {
  global_placement -density $place_density
  source flow/scan_stitch.tcl
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# electrical repair and legalization
#
# legalization moves a few cells far enough to break a slew or load limit
# again, so repair and legalization run a second time
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# placed timing, slow corner
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $report_dir/place_timing.rpt
report_wns -digits 3 > $report_dir/place_slack.rpt
report_tns -digits 3 >> $report_dir/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_limits.rpt
report_design_area > $report_dir/place_area.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
