source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def

# fill, decap and tap cells carry no logic
set physical_cells [concat $fill_cells $tap_cell]
if {$::env(HANDOFF_SUPPLY_PINS)} {
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $::env(HANDOFF_NETLIST)
} else {
  write_verilog -remove_cells $physical_cells $::env(HANDOFF_NETLIST)
}
