source flow/settings.tcl
source flow/read_views.tcl

read_db $build_dir/5_route.odb

# supply, antennas and wiring as delivered
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net
file mkdir $build_dir/reports
set antenna_violations [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, listed in final_antennas.rpt"
}

write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
