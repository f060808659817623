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

# From the clock tree on, timing covers both modes, and the fast corner for
# hold. The constraints are read again once the tree is built, which gives
# the port budgets their reference pins.
proc read_scene_constraints {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode scan_shift $::shift_sdc
  set_mode func
}

proc read_scenes {} {
  read_liberty $::fast_lib
  read_scene_constraints
  set ::timing_scenes {}
  foreach mode {func scan_shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list $::slow_lib $::sram_lib]
    define_scene ${mode}_fast -mode $mode -liberty [list $::fast_lib $::sram_lib]
    lappend ::timing_scenes ${mode}_slow ${mode}_fast
  }
  set_mode func
}

# The test ports are constant in every mode, so no mode checks the slew on
# the trees behind them. Those are repaired with the case analysis lifted,
# and the constraints are read again after.
proc repair_static_nets {} {
  set modes [expr {[info exists ::timing_scenes] ? {func scan_shift} : {default}}]
  foreach mode $modes {
    if {$mode ne "default"} {
      set_mode $mode
    }
    unset_case_analysis [get_ports $::static_ports]
  }
  repair_design
  if {[info exists ::timing_scenes]} {
    read_scene_constraints
  } else {
    read_constraints
  }
}
