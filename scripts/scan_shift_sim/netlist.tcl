source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def
write_verilog $build_dir/scan_shift_sim/6_final.v
