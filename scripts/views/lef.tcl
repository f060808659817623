source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def

write_abstract_lef $::env(HANDOFF_LEF)
