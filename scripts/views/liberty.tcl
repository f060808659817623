source flow/settings.tcl
set_thread_count $thread_count

# One corner is loaded in a session. With several, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set spef $build_dir/5_route_[dict get $rcx_corners $corner].spef
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [file dirname $slow_lib]/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_def $build_dir/6_final.def

# The constraints see the built tree, so the port budgets take their
# reference pins from the routed arrivals. A load that is set after the
# parasitics is timed wrongly until they are read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIBERTY)
