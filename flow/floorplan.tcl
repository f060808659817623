source flow/settings.tcl
source flow/read_views.tcl

# constraints are read only at placement, since the scan swap below replaces
# every flop and would leave exceptions on instances that are gone
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $dont_use_cells
run_hook floorplan

# outline and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_script

# macros, found by master and named by bank
set block [ord::get_db_block]
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $macro_instance_pattern $name match generate index]} {
    error "macro $name belongs to no bank"
  }
  set bank "$generate\[$index\]"
  set kind [expr {$generate eq "gen_window" ? "window" : "map"}]
  set row [expr {[lsearch -exact $south_row $bank] >= 0 ? "south" : "north"}]
  set slot [lsearch -exact [set ${row}_row] $bank]
  if {$slot < 0} {
    error "bank $bank has no place in either macro row"
  }
  set orient [set ${kind}_orient($row)]
  set x [expr {$macro_west_x + $slot * $macro_pitch_x}]
  set y [set ${row}_row_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $bank
}
if {[llength $placed_macros] != [llength $south_row] + [llength $north_row]} {
  error "placed [llength $placed_macros] macros: [lsort $placed_macros]"
}

# channel blockages
#
# soft blockages keep the global placer out of the channels between SRAMs,
# whose mouths overflow in routing once logic fills them; legalization and
# repair may still put port and pipeline registers there
set dbu [$block getDbUnitsPerMicron]
foreach row {south north} {
  set y [set ${row}_row_y]
  for {set slot 0} {$slot < [llength [set ${row}_row]] - 1} {incr slot} {
    set x1 [expr {$macro_west_x + $slot * $macro_pitch_x + $macro_width}]
    set x2 [expr {$macro_west_x + ($slot + 1) * $macro_pitch_x}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]]
    $blockage setSoft
  }
}

# band blockages
#
# the bands hold the port registers and the registers at the macros' outer
# pins, so the placer may fill them only sparsely and keeps the rest of the
# logic in the center and the end zones
set north_band_lly [expr {$north_row_y + $macro_height}]
foreach {y1 y2} [list $core_lly $south_row_y $north_band_lly $core_ury] {
  create_blockage -region [list $core_llx $y1 $core_urx $y2] -max_density $band_max_density
}

# cluster section, the center from the west edge to the channel east of the map banks
set map_slots [llength [lsearch -all $north_row gen_map*]]
set cluster_section_urx [expr {$macro_west_x + $map_slots * $macro_pitch_x - ($macro_pitch_x - $macro_width) / 2}]
create_blockage -region [list $core_llx $center_lly $cluster_section_urx $center_ury] \
  -max_density $cluster_section_density

# pins
proc channel_span {channel} {
  lassign $channel row slot
  set x1 [expr {$::macro_west_x + $slot * $::macro_pitch_x + $::macro_width}]
  set x2 [expr {$::macro_west_x + ($slot + 1) * $::macro_pitch_x}]
  return [format "%.2f-%.2f" $x1 $x2]
}
set edge_ports {}
foreach {patterns region} [list \
    $reference_pins top:[channel_span $reference_channel] \
    $receive_pins bottom:[channel_span $receive_channel] \
    $clock_entry_pins left:[format "%.2f-%.2f" $center_lly $center_ury] \
    $west_pins left:*] {
  set ports {}
  foreach port [get_ports $patterns] {
    if {[lsearch -exact $edge_ports [get_name $port]] < 0} {
      lappend ports $port
      lappend edge_ports [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $ports -region $region
}
if {[llength $edge_ports] != [llength [get_ports *]]} {
  error "ports without an edge: [llength [get_ports *]] ports, [llength $edge_ports] placed by edge"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance

set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_met4_width \
  -pitch $strap_met4_pitch -offset $strap_met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap_met5_width \
  -pitch $strap_met5_pitch -offset $strap_met5_offset -extend_to_boundary
# A rail lies midway between two met3 tracks, so a full-height via stack on
# it blocks both where it meets a met4 strap. Held to the minimum height on a
# track, it blocks one.
add_pdn_connect -grid core_grid -layers {met1 met4} -ongrid {met3} -min_width_layers {met3}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# scan flops
source flow/scan_replace.tcl
global_connect

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

file mkdir $build_dir/reports
report_design_area > $build_dir/reports/floorplan_area.rpt

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
