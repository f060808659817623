# design and kit

set design echo_canceller
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/make_tracks.tcl
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# run-time copies of the SRAM views, made by the Makefile
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/$sram_master.lib

set site unithd
set site_width 0.46
set row_height 2.72
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_*

# probe cells carry metal on every layer, lpflow cells belong to power domains
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# synthesis

set synth_effort medium

# Synthesis times wires as short, and this die is 4.8 mm long. It builds
# against a setup uncertainty on core_clk 1.0 ns larger than the constraints
# give, which took placed slack from -0.96 to -0.51 ns on the first netlist.
set synth_core_setup_uncertainty 1.27

# outline
#
# west zone 250.24, six macros of 683.10 with five channels of 60.26, east
# zone 118.68, so the core is 10,367 sites wide. South band 35.68, two macro
# rows of 416.54 around a center of 356.26, north band 37.06, so the core is
# 464 rows high. The core's corner lies on the site grid, 22 sites and 4 rows
# in from the die's.
#
# The center is sized for 55% utilization. After the scan swap the floorplan
# holds 1.0984 mm2 of cells (taps not counted), which needs 1.9971 mm2 of
# center and end zones, 0.2869 mm2 more than a 294.16 um center gave. Over the
# 4,768.82 um core that is 60.17 um, and the next step of the 6.9 um macro
# grid is 62.10 um (54.7%); 55.20 um would leave 55.7%.

set core_sites 10367
set core_rows 464
set core_llx [format %.3f [expr {22 * $site_width}]]
set core_lly [format %.3f [expr {4 * $row_height}]]
set core_urx [format %.3f [expr {$core_llx + $core_sites * $site_width}]]
set core_ury [format %.3f [expr {$core_lly + $core_rows * $row_height}]]
set die_urx [format %.3f [expr {$core_urx + $core_llx}]]
set die_ury [format %.3f [expr {$core_ury + $core_lly}]]

# macro rows
#
# each macro's top edge lies 0.8 um above a multiple of 6.9 um, where these
# SRAMs routed clean: 463.10 in the south row, 1235.90 in the north row. The x
# pitch is 808 met4 tracks, so every macro sees the same track offsets.

set macro_width 683.1
set macro_height 416.54
set macro_west_x 260.36
set macro_pitch_x 743.36
set south_row_y 46.56
set north_row_y 819.36

set south_row {gen_map[2] gen_map[3] gen_window[7] gen_window[6] gen_window[5] gen_window[4]}
set north_row {gen_map[0] gen_map[1] gen_window[0] gen_window[1] gen_window[2] gen_window[3]}

# port 1 of a window bank and port 0 of a map bank face the center
set window_orient(south) R0
set window_orient(north) MX
set map_orient(south) MX
set map_orient(north) R0

# bank of a macro instance, with or without escaped brackets
set macro_instance_pattern {(gen_window|gen_map)\\?\[([0-9]+)\\?\]}

set macro_halo 5.0

# placeable zones, for utilization
set west_zone_urx $macro_west_x
set east_zone_llx [format %.3f [expr {$macro_west_x + 5 * $macro_pitch_x + $macro_width}]]
set center_lly [format %.3f [expr {$south_row_y + $macro_height}]]
set center_ury $north_row_y
set utilization_target 55.0
set utilization_tolerance 5.0

# bands and the cluster section
#
# The tap clusters fill the center under the map banks, and their rings run
# along it, so global routing found that section 480 horizontal tracks over
# the adjusted capacity. Held to 52% density, up to the middle of the
# channel east of the map banks, the same netlist ran 30 tracks over.
#
# Logic in the bands lies behind the macros from the rest of its unit. At 20%
# one placement put a cluster register there, 430 um from its neighbours, and
# its reset recovery missed by 0.93 ns. At 10% the bands hold 483 registers
# in place of 921.
set band_max_density 10
set cluster_section_density 52

# pins
#
# reference pins over the channel between W1 and W2 (north row, slots 3 and
# 4), receive and residual pins under the channel between M3 and W7 (south
# row, slots 1 and 2), the clock level with the center

set reference_pins {ref_data* ref_valid ref_ready}
set reference_channel {north 3}
set receive_pins {rx_data* rx_valid res_data* res_valid}
set receive_channel {south 1}
set clock_entry_pins {core_clk}
set west_pins {core_clk core_rst_n apb_clk apb_rst_n apb_* test_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_corner_avoidance 20.0

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# taps
set tap_distance 14.0

# power grid
#
# met4 straps stop at the macros, met5 straps cross the whole block and are
# its supply pins. Fed along the met5 pins, the static drop is a few mV, far
# inside the 2% limit (32 mV at 1.6 V), so the pitches follow the channels and
# the met4 tracks: at 40.48 um (44 tracks) every channel holds a strap of each net
# clear of the halos, and 27.2 um is 8 met5 tracks. The met5 offset, from the
# core's corner, keeps every strap clear of the ends of the macros' supply
# pins, where a strap that only grazes a pin gets no via.

set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 40.48
set strap_met4_offset 20.24
set strap_met5_width 1.6
set strap_met5_pitch 27.2
set strap_met5_offset 7.0
set macro_grid_halo 2.0

# scan chains and the clock of each
foreach chain {0 1 2 3 4 5 6 7} {
  set scan_domain($chain) core_clk
}
set scan_domain(8) apb_clk
set scan_length_spread 4
set synchronizer_first_stages {*sync_stage1_reg* *reset_stage1_reg*}

# reset distribution (flow/reset_trees.tcl)
#
# A leaf buffer drives at most 16 reset pins within 150 um (about 0.1 pF of
# pins and wire), an upper one at most 8 buffers within 600 um. At 900 um the
# far ends of the core reset's tree saw 1.04 ns of slew at the slow corner
# once routed, over the 1.0 ns that the extended-temperature stepping holds
# every net to. In scan_shift the reset port reaches a register through the
# core reset's tree and a unit's tree in a row; with buf_4 leaves and buf_8
# above, its 13 stages took 9.2 ns and that recovery check became the mode's
# worst path.
set reset_leaf_fanout 16
set reset_leaf_span 150.0
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_upper_fanout 8
set reset_upper_span 600.0
set reset_upper_buffer sky130_fd_sc_hd__buf_16
set reset_stage_register *reset_hold_reg*

# placement
set place_density 0.62
set tie_padding 1
set static_ports {scan_en test_mode}

# spare cells (flow/spare_cells.tcl)
#
# Islands stand in two rows across the center, 90 um inside the macro rows,
# in one row along each band, and in two rows in each end zone above and
# below the center, none in a channel between macros. On this grid every
# point of the core outside the channels and macros lies within 145 um of an
# island. A band's islands stand under the macros, at a sixth, a half and
# five sixths of each, and one in each end zone. Spread evenly along the
# band, one took the place of the leaf buffer of the port registers beside
# a channel, and that tap's tree came 0.38 ns later. A spare is named spare_ISLAND_KIND_N, the island's tie cell
# spare_ISLAND_tie and its constant nets spare_ISLAND_lo and spare_ISLAND_hi.
set spare_prefix spare_
set spare_mix {
  inv   sky130_fd_sc_hd__inv_2   3
  nand2 sky130_fd_sc_hd__nand2_2 2
  nor2  sky130_fd_sc_hd__nor2_2  2
  and2  sky130_fd_sc_hd__and2_2  1
  or2   sky130_fd_sc_hd__or2_2   1
  xor2  sky130_fd_sc_hd__xor2_2  1
  mux2  sky130_fd_sc_hd__mux2_2  1
  a21oi sky130_fd_sc_hd__a21oi_2 1
  o21ai sky130_fd_sc_hd__o21ai_2 1
  buf   sky130_fd_sc_hd__buf_4   1
  flop  sky130_fd_sc_hd__dfrtp_1 2
  conb  sky130_fd_sc_hd__conb_1  1
}
set spare_reach 150.0
set spare_center_columns 22
set spare_center_inset 90.0
set spare_band_fractions {0.1667 0.5 0.8333}
set spare_zone_offsets {140.0 280.0}
set spare_west_columns 2
set spare_east_columns 1
set spare_island_rows 3

# clock tree
#
# The hold margin keeps 20 ps for the extended-temperature ECO, whose hold
# uncertainty is 60 ps against 40 ps now, and 30 ps for the step from
# estimated to extracted wires.
set shift_sdc constraints/scan_shift.sdc
set clock_skew_limit 0.6

# clock structure
#
# A trunk of repeaters runs along the center line from the west pin to the
# middle of the die, where a binary spine of three levels spreads it to eight
# sections, and a buffer of its own drives the search clock gate, whose spine
# of two levels spans the window slots. buf_16 is 0.06 ns faster per stage
# than clkbuf_16 at the slow corner. With clock_tap_sinks at 0, each spine
# node's buffer drives all its sinks through a tree that the tree builder
# builds below it; otherwise taps of at most that many sinks of one unit
# group stand at the middle of their sinks (the unit groups below), which
# made the nodes' loads heavy and the insertion later. The search clock gate
# is found by its instance, and every other clock gate hangs one level above
# the tap that it stands for.
set clock_trunk_buffer sky130_fd_sc_hd__buf_16
set clock_spine_buffer sky130_fd_sc_hd__buf_16
set clock_tap_buffer sky130_fd_sc_hd__buf_16
set clock_leaf_buffers {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set search_clock_gate_instance u_search_clock_gate.u_icg
set clock_gate_feed_buffer sky130_fd_sc_hd__buf_8
set clock_repeater_spacing 1200.0
set clock_spine_levels 3
set clock_cluster_size 48
set clock_cluster_diameter 120
set clock_tap_sinks 0
# Sign-off limits the slew at register clock pins to 150 ps at the typical
# corner. Leaves of 48 sinks within 120 um reached 295 ps at the slow corner
# on estimated wires and 190 ps at the typical one once routed, so the tree
# builder bounds the slow corner's estimate (and aims at 4/5 of the bound).
set clock_sink_slew 0.22
set clock_leaf_skew 0.25
set clock_unit_groups {
  cluster_0 {^gen_cluster\\?\[0\\?\]}
  cluster_1 {^gen_cluster\\?\[1\\?\]}
  correlators_north {^gen_correlator\\?\[[0-3]\\?\]}
  correlators_south {^gen_correlator\\?\[[4-7]\\?\]}
}
set clock_ndr_layers {met3 met4}
set clock_ndr_width *1
set clock_ndr_spacing *2
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2

# One delay buffer, legalized beside its cell, adds about 0.3 ns at ss on
# estimated wires. At 0.2 the taps overshot by up to 6.7 ns in the second
# round and ended 0.65 ns apart after the last.
set clock_balance_step 0.3
set clock_balance_rounds 4
set clock_balance_samples 40
set hold_margin 0.05

# Setup repair keeps 0.1 ns in hand on estimated wires, since on the
# platform's nominal extraction the routed layout read 0.08 ns better in the
# flow than at sign-off.
set setup_margin 0.1

# The repair on global routes keeps 0.5 ns in hand. With 0.1 it left the
# worst path where the placement put it, +0.29 ns in the flow's extraction of
# the routed layout, against the +0.70 ns that release 1.1 signed off; sign-off
# reads about 0.25 ns more than the flow.
set route_setup_margin 0.5

# routing
#
# Global routing leaves part of the tracks on met1 and met2, where the cells'
# pins are reached, to detailed routing. met3 and met4 hold no pins and keep
# no share. The placer must not see these, so they are set only here.
set routing_layer_adjustments {met1 0.45 met2 0.35 met3 0.0 met4 0.0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set setup_slack_to_route -0.1
set detail_route_seconds 3600
set tie_fill_cell sky130_fd_sc_hd__fill_1
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# The kit's OpenRCX rules by RC corner, and the RC corner of each cell
# corner. The kit's spef_extractor rules give half the capacitance of these.
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create max $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
  nom $rcx_rules_dir/rules.openrcx.sky130A.nom.calibre min $rcx_rules_dir/rules.openrcx.sky130A.min.calibre]
set rcx_corners [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
