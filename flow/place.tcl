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
global_placement -density $place_density
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# The legalizer takes a density-limited blockage for a full one and would
# clear the bands, so the band blockages turn soft once the cells have been
# spread. DEF allows no blockage that is both, so the density limit goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# spare cells, fixed before legalization so that the logic moves around them
source flow/spare_cells.tcl

# every port that switches gets a buffer of its own
buffer_ports -inputs -outputs

# reset trees of bounded depth, before the repairs could chain the reset nets
source flow/reset_trees.tcl

# repair and legalization
#
# legalization moves a few cells far enough to break a slew or load limit
# again, so repair and legalization run a second time
estimate_parasitics -placement
repair_design
repair_static_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# placed timing, slow corner, and the congestion that global routing will meet
source flow/reports.tcl
estimate_parasitics -placement
report_stage place
check_routability -report_file $report_dir/place_congestion.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
