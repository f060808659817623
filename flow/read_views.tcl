set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib

# tool-specific settings come in through hooks, one file per point of the flow
proc run_hook {point} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$point.tcl]} {
    source $::env(FLOW_HOOKS)/$point.tcl
  }
}

proc read_constraints {} {
  if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    read_sdc $::env(FUNC_SDC)
  }
}
