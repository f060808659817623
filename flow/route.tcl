source flow/settings.tcl
source flow/read_views.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_scenes
source $rc_script
set_dont_use $dont_use_cells
run_hook route
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
source flow/reports.tcl

# global route
#
# met5 carries the supply alone. An edge short of tracks stops the stage
# here, and the congestion report lists the edges over the adjusted capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_static_nets
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# The repair of antennas puts repeaters in place of some diodes, and one
# such repeater's input reached 1.61 ns of slew at sign-off, over the 1.5 ns
# limit. The slew and load limits are repaired once more on its routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route $timing_scenes
write_db $build_dir/5_1_global_route.odb

# Detailed routing starts only from a global route whose timing is nearly met.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < $setup_slack_to_route} {
  error "setup slack on global routes is $worst_setup ns, below $setup_slack_to_route ns"
}

# detailed route
#
# a route that has not converged by the time limit stops with its violations
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $detail_route_seconds \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
if {[file size $report_dir/route_drc.rpt] > 0} {
  error "detailed routing left violations, listed in route_drc.rpt"
}

# filler and decap cells
#
# The free site on each side of a tie cell takes a plain fill cell, since
# decap cells carry npc as conb_1 does and could break npc.2 beside it. Decap
# and fill cells then close every other gap of the rows.
set block [ord::get_db_block]
set tie_fill_master [[ord::get_db] findMaster $tie_fill_cell]
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set tie_fills [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fill_x [list [expr {$x - $site_dbu}] [expr {$x + [[$inst getMaster] getWidth]}]] {
    set in_row 0
    foreach span [dict get $row_spans $y] {
      if {$fill_x >= [lindex $span 0] && $fill_x + $site_dbu <= [lindex $span 1]} {
        set in_row 1
      }
    }
    if {!$in_row || [dict exists $tie_fills $fill_x,$y]} {
      continue
    }
    set fill [odb::dbInst_create $block $tie_fill_master TIE_FILL_[dict size $tie_fills]]
    $fill setOrient [$inst getOrient]
    $fill setLocation $fill_x $y
    $fill setPlacementStatus PLACED
    dict set tie_fills $fill_x,$y $fill
  }
}
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# routed timing on extracted wires
#
# Each scene takes its own file by read_spef -corner, max RC at the slow
# corner and min RC at the fast one. A read without -corner would serve
# every scene.
dict for {rc_corner rules} $rcx_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/5_route_$rc_corner.spef
}
proc read_route_parasitics {} {
  foreach mode {func scan_shift} {
    read_spef -corner ${mode}_slow $::build_dir/5_route_max.spef
    read_spef -corner ${mode}_fast $::build_dir/5_route_min.spef
  }
}
read_route_parasitics

# The port budgets still count from the clock tree's arrivals before
# routing. Read again on the extracted wires, they count from the routed
# arrivals as at sign-off, and the parasitics are read once more since a
# load set after them is timed wrongly.
read_scene_constraints
read_route_parasitics
report_stage route $timing_scenes
report_clock_arrivals route
