# Reset distribution
#
# Each reset root (the reset stage of a unit or window bank, the core and APB
# reset synchronizers, the reset ports' buffers) drives the asynchronous
# reset pins of its registers across its whole unit. Left to the repair of
# slew and load limits, such a net became chains of up to 40 buffers along
# its route, and the recovery checks at their ends had 0.2 ns to spare.
#
# Here every net that reaches a reset or set pin is traced back through
# plain buffers to its root, the buffers below the root are taken out, and a
# tree of bounded depth is built from the loads' places: loads are split by
# halving their bounding box across its longer side, at the median, until a
# group holds at most reset_leaf_fanout loads within reset_leaf_span; each
# group gets a buffer at its centre, and the buffers of a level are grouped
# the same way, reset_upper_fanout at a time within reset_upper_span, until
# one group is left. The root drives a buffer beside it, which drives that
# group; a buffer of the group farther than the span is reached through
# repeaters. A root's tree therefore has about log(loads) levels, three or
# four for a unit's 400 registers, and a repeater for each span of distance.
# A unit's reset stage first moves to the middle of its loads.

set reset_pins {RESET_B SET_B}

proc reset_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]
}

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer is part of the distribution unless it is a port's own buffer,
# which stays as the root of what it drives.
proc reset_is_tree_buffer {inst} {
  if {![reset_is_buffer $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  set input_net [[reset_input $inst] getNet]
  return [expr {[llength [$input_net getBTerms]] == 0}]
}

# root net of a reset pin's net, through the plain buffers ahead of it
proc reset_root {net} {
  while {1} {
    set driver [reset_driver $net]
    if {$driver eq "" || ![reset_is_tree_buffer $driver]} {
      return $net
    }
    set net [[reset_input $driver] getNet]
  }
}

# loads and buffers below a root net
proc reset_fanout {net loads_var buffers_var} {
  upvar $loads_var loads $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_is_tree_buffer $inst]} {
      lappend buffers $inst
      reset_fanout [[reset_output $inst] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] != 0} {
    error "reset net [$net getName] reaches a port"
  }
}

proc reset_point {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Splits items {x y payload} by halving across the longer side at the
# median, until each group holds at most count items within span um.
proc reset_split {items count span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width <= $span && $height <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [reset_split [lrange $sorted $half end] $count $span]]
}

proc reset_site_point {x y} {
  set x [expr {max($::core_llx + 2.0, min($::core_urx - 10.0, $x))}]
  set y [expr {max($::core_lly, min($::core_ury - $::row_height, $y))}]
  set sites [expr {round(($x - $::core_llx) / $::site_width)}]
  set rows [expr {round(($y - $::core_lly) / $::row_height)}]
  return [list [expr {$::core_llx + $sites * $::site_width}] [expr {$::core_lly + $rows * $::row_height}]]
}

# where the root's net starts: its driver, or the port
proc reset_root_point {net x y} {
  set driver [reset_driver $net]
  if {$driver ne ""} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A unit's reset stage (its hold register and the scan bypass after it)
# stands at the middle of the loads it resets. Placed with the whole net,
# one stage lay 2.1 mm from most of its unit.
proc reset_move_stage {root_net} {
  set driver [reset_driver $root_net]
  if {$driver eq ""} {
    return
  }
  set cells [list $driver]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [reset_driver [$iterm getNet]]
    if {$source ne "" && [string match $::reset_stage_register [$source getName]]} {
      lappend cells $source
    }
  }
  if {[llength $cells] < 2} {
    return
  }
  set loads {}
  set buffers {}
  reset_fanout $root_net loads buffers
  set points [lmap iterm $loads { reset_point $iterm }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  foreach inst $cells {
    lassign [reset_site_point $x $y] px py
    $inst setLocation [expr {round($px * $::dbu)}] [expr {round($py * $::dbu)}]
    set x [expr {$x + 6.0}]
  }
  incr ::reset_moved_stages
}

# builds the tree of one root; returns its depth in buffers
proc reset_tree {index root_net} {
  set loads {}
  set buffers {}
  reset_fanout $root_net loads buffers
  foreach inst $buffers {
    set out_net [[reset_output $inst] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  # A register's data input on a reset net, such as a synchronizer's first
  # stage, is timed from the reset port in scan_shift: it stays on the root.
  set tree_loads {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      $iterm connect $root_net
      incr ::reset_direct_loads
    } else {
      lappend tree_loads $iterm
    }
  }
  set loads $tree_loads
  # items: x y {iterms to connect}
  set items [lmap iterm $loads { list {*}[reset_point $iterm] [list $iterm] }]
  set level 0
  set count $::reset_leaf_fanout
  set span $::reset_leaf_span
  set master $::reset_leaf_buffer
  while {1} {
    set groups [reset_split $items $count $span]
    # Buffers farther apart than the span would each get a level of their
    # own without end: they are reached from the root one by one.
    if {[llength $groups] == 1 || ($level > 0 && [llength $groups] == [llength $items])} {
      break
    }
    set next {}
    set number 0
    foreach group $groups {
      set xs [lmap item $group { lindex $item 0 }]
      set ys [lmap item $group { lindex $item 1 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name reset_tree_${index}_l${level}_[incr number]
      set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
      lassign [reset_site_point $x $y] x y
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $::block ${name}_net]
      [reset_output $inst] connect $net
      foreach item $group {
        foreach iterm [lindex $item 2] {
          $iterm connect $net
        }
      }
      lappend ::reset_tree_buffers $inst
      lappend ::reset_tree_nets $net
      lappend next [list $x $y [list [reset_input $inst]]]
    }
    set items $next
    incr level
    set count $::reset_upper_fanout
    set span $::reset_upper_span
    set master $::reset_upper_buffer
  }
  # Each buffer of the top level that lies far from the root is reached
  # through repeaters at most reset_upper_span apart on the straight line
  # between them.
  set depth $level
  set chain 0
  # A cell's root gets a buffer beside it, which drives the top level, so
  # that the root's own net is a stub that no repair needs to buffer.
  set source_net $root_net
  if {[reset_driver $root_net] ne "" && [llength $items] > 0} {
    lassign [reset_root_point $root_net 0 0] root_x root_y
    set name reset_tree_${index}_root
    set inst [odb::dbInst_create $::block [$::db findMaster $::reset_upper_buffer] $name]
    lassign [reset_site_point $root_x $root_y] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [reset_input $inst] connect $root_net
    set source_net [odb::dbNet_create $::block ${name}_net]
    [reset_output $inst] connect $source_net
    lappend ::reset_tree_buffers $inst
    lappend ::reset_tree_nets $source_net
    incr depth
  }
  foreach item $items {
    lassign $item top_x top_y iterms
    lassign [reset_root_point $root_net $top_x $top_y] root_x root_y
    set distance [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]
    set repeaters [expr {int(ceil($distance / $::reset_upper_span)) - 1}]
    set net $source_net
    incr chain
    for {set step $repeaters} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($repeaters + 1)}]
      set name reset_tree_${index}_r${chain}_$step
      set inst [odb::dbInst_create $::block [$::db findMaster $::reset_upper_buffer] $name]
      lassign [reset_site_point [expr {$top_x + ($root_x - $top_x) * $share}] \
        [expr {$top_y + ($root_y - $top_y) * $share}]] x y
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      $inst setPlacementStatus PLACED
      [reset_input $inst] connect $net
      set net [odb::dbNet_create $::block ${name}_net]
      [reset_output $inst] connect $net
      lappend ::reset_tree_buffers $inst
      lappend ::reset_tree_nets $net
    }
    set depth [expr {max($depth, $level + $repeaters + ($source_net ne $root_net))}]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  set level $depth
  puts [format "reset tree %-60s %5d loads, %3d buffers removed, %2d levels" [$root_net getName] \
    [llength $loads] [llength $buffers] $level]
  return $level
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reset_tree_buffers {}
set reset_tree_nets {}
set reset_roots [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    continue
  }
  foreach pin $reset_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set root [reset_root [$iterm getNet]]
      dict set reset_roots [$root getName] $root
    }
  }
}
set reset_moved_stages 0
set reset_direct_loads 0
foreach name [lsort [dict keys $reset_roots]] {
  reset_move_stage [dict get $reset_roots $name]
}
set reset_depths {}
set index 0
foreach name [lsort [dict keys $reset_roots]] {
  set root [dict get $reset_roots $name]
  set fanout 0
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  lappend reset_depths [reset_tree [incr index] $root]
}
# The repairs would take the trees apart and chain the nets again, so the
# tree's buffers and the nets below them keep their cells and wires; the
# root's own net stays free for the repairs to drive.
foreach inst $reset_tree_buffers {
  $inst setDoNotTouch 1
}
foreach net $reset_tree_nets {
  $net setDoNotTouch 1
}
puts "reset trees: [dict size $reset_roots] roots, $reset_moved_stages stages moved, [llength $reset_tree_buffers] buffers,\
  deepest [tcl::mathfunc::max {*}$reset_depths] levels"
