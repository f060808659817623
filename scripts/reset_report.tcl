# Reset distribution of a routed layout: for each reset root (the first cell
# ahead of the reset pins that is no plain buffer, or a port), its loads,
# the deepest and the mean count of buffers between the root and a load, and
# the worst recovery and removal slack at its loads at one corner.
#
# Inputs from the environment: REPORT_DEF, REPORT_SPEF, REPORT_LIB (the
# corner's cell Liberty), REPORT_CORNER, REPORT_OUT, SRAM_LEF, SRAM_LIB and
# FUNC_SDC. A root whose loads have no check at all is reported untimed;
# one where only some loads have a check fails.

foreach name {REPORT_DEF REPORT_SPEF REPORT_LIB REPORT_CORNER REPORT_OUT SRAM_LEF SRAM_LIB FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source flow/settings.tcl
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(REPORT_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(REPORT_DEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc plain_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Spare flops are counted apart. Their reset pins are on their island's tie
# net, held high by the tie cell, which would otherwise stand as an untimed
# root of its own.
set roots [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
  set spare [string match $spare_prefix* [$inst getName]]
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$spare} {
      dict set spare_flops [$inst getName] 1
      continue
    }
    set net [$iterm getNet]
    set depth 0
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![plain_buffer $driver]} {
        break
      }
      incr depth
      set net [input_net $driver]
    }
    set root [expr {$driver eq "" ? "port [[lindex [$net getBTerms] 0] getName]" : [$driver getName]}]
    dict lappend roots $root [list "[$inst getName]/$pin" $depth]
  }
}
if {![dict size $roots]} {
  error "no reset pin found"
}

# worst slack of a kind over a root's loads; "untimed" where none of them
# has a check, an error where only some have
proc worst_slack {pins kind} {
  set worst ""
  set untimed {}
  foreach pin $pins {
    set slack [get_property [get_pins $pin] [expr {$kind eq "recovery" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e10} {
      lappend untimed $pin
    } elseif {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {[llength $untimed] == [llength $pins]} {
    return untimed
  }
  if {[llength $untimed]} {
    error "no $kind check at [lindex $untimed 0], where other loads of its root have one"
  }
  return $worst
}

file mkdir [file dirname $::env(REPORT_OUT)]
set out [open $::env(REPORT_OUT) w]
puts $out [join {corner root loads max_depth mean_depth recovery_ns removal_ns} \t]
set deepest 0
set worst_recovery ""
set worst_removal ""
foreach root [lsort [dict keys $roots]] {
  set loads [dict get $roots $root]
  set depths [lmap load $loads { lindex $load 1 }]
  set pins [lmap load $loads { lindex $load 0 }]
  set max_depth [tcl::mathfunc::max {*}$depths]
  set mean [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}]
  set deepest [expr {max($deepest, $max_depth)}]
  # The reset ports have no budget against a clock in func, so the
  # synchronizers' own reset pins carry no check.
  set recovery [worst_slack $pins recovery]
  set removal [worst_slack $pins removal]
  set figures [lmap value [list $recovery $removal] { expr {$value eq "untimed" ? $value : [format %.3f $value]} }]
  puts $out [join [list $::env(REPORT_CORNER) [string map {\\ {}} $root] [llength $loads] $max_depth \
    [format %.1f $mean] {*}$figures] \t]
  if {$recovery eq "untimed" || $removal eq "untimed"} {
    continue
  }
  if {$worst_recovery eq "" || $recovery < $worst_recovery} {
    set worst_recovery $recovery
  }
  if {$worst_removal eq "" || $removal < $worst_removal} {
    set worst_removal $removal
  }
}
close $out
puts [format "%s: %d reset roots, deepest %d buffers, worst recovery %.3f ns, worst removal %.3f ns, %d spare flops set apart" \
  $::env(REPORT_CORNER) [dict size $roots] $deepest $worst_recovery $worst_removal [dict size $spare_flops]]
