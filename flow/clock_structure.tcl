set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [list $core_llx $core_lly $core_urx $core_ury] core_left core_bottom core_right core_top
set clock_trunk_y [expr {($center_lly + $center_ury) / 2.0}]
set structure_buffers {}
set tap_buffers {}
set structure_nets {}

# Structure cells stand on the site grid of the center, so that legalization
# moves them by a few sites at most.
proc site_point {x y} {
  set x [expr {max($::core_left + 2.0, min($::core_right - 10.0, $x))}]
  set sites [expr {round(($x - $::core_left) / $::site_width)}]
  set rows [expr {round(($y - $::core_bottom) / $::row_height)}]
  return [list [expr {$::core_left + $sites * $::site_width}] [expr {$::core_bottom + $rows * $::row_height}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input_net} {
  lassign [site_point $x $y] x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [clock_net ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lappend ::structure_buffers $inst
  return $output_net
}

# Only the given cells move. Legalized with every cell free, the placement of
# the whole die shifted by 109 um on average, and its wire length by 17%.
proc legalize_clock_cells {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc pin_point {iterm} {
  set box [expr {[[$iterm getInst] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Registers in the bands lie behind the macro rows, and the SRAM clock pins
# of each row get their own taps. Behind the search clock gate, the port-1
# clock pin of a window bank joins the correlator at its edge.
proc sink_group {iterm gated} {
  set inst [$iterm getInst]
  lassign [pin_point $iterm] x y
  set side [expr {$y > $::clock_trunk_y ? "north" : "south"}]
  # An SRAM clock pin on the band side of its row joins the band's registers,
  # one on the center side the center's, so that no tap drives one pin.
  if {[$inst isBlock]} {
    set row_y [expr {$side eq "north" ? $::north_row_y : $::south_row_y}]
    set band_side [expr {$side eq "north" ? $y > $row_y + $::macro_height / 2.0 : $y < $row_y + $::macro_height / 2.0}]
    if {$band_side} {
      return ${side}_band
    }
    return [expr {$gated ? "correlators_$side" : "control"}]
  }
  if {$y > $::north_row_y + $::macro_height || $y < $::south_row_y} {
    return ${side}_band
  }
  foreach {group pattern} $::clock_unit_groups {
    if {[regexp $pattern [$inst getName]]} {
      return $group
    }
  }
  return control
}

# binary spine along the center line, with a pair of buffers at each node
# that drive the two halves of its span
proc spine {name input_net x half_width levels} {
  if {$levels == 0} {
    return [list [list $x $::clock_trunk_y $input_net]]
  }
  set nodes {}
  set offset [expr {$half_width / 2.0}]
  foreach side {west east} sign {-1 1} {
    set net [clock_buffer ${name}_$side $::clock_spine_buffer [expr {$x + $sign * 3.0}] $::clock_trunk_y $input_net]
    lappend ::structure_nets $net
    lappend nodes {*}[spine ${name}_$side $net [expr {$x + $sign * $offset}] $offset [expr {$levels - 1}]]
  }
  return $nodes
}

# Each section node drives the taps of the sinks nearest to it, one group of
# taps for each unit group. A group of more than clock_tap_sinks sinks is
# split by halving its bounding box across the longer side, at the median,
# so that every tap drives a leaf tree of about the same size, and each tap
# stands at the middle of its own sinks.
proc split_sinks {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc connect_taps {nodes sink_net gated prefix} {
  set groups [dict create]
  foreach iterm [clock_sinks $sink_net] {
    set x [lindex [pin_point $iterm] 0]
    set distances [lmap node $nodes { expr {abs($x - [lindex $node 0])} }]
    set section [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    dict lappend groups [list $section [sink_group $iterm $gated]] $iterm
  }
  set taps {}
  # Without a tap size, each node's own buffer is the tap of all its sinks.
  if {$::clock_tap_sinks == 0} {
    foreach key [lsort [dict keys $groups]] {
      lassign $key section group
      set node_net [lindex [lindex $nodes $section] 2]
      foreach iterm [dict get $groups $key] {
        $iterm disconnect
        $iterm connect $node_net
      }
    }
    foreach node $nodes {
      set node_net [lindex $node 2]
      if {[lsearch $taps [$node_net getName]] < 0 && [llength [$node_net getITerms]] > 1} {
        lappend taps [$node_net getName]
        foreach iterm [$node_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ::tap_buffers [$iterm getInst]
          }
        }
      }
    }
    return $taps
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key section group
    set node_net [lindex [lindex $nodes $section] 2]
    set points [lmap iterm [dict get $groups $key] { list {*}[pin_point $iterm] $iterm }]
    set parts [split_sinks $points $::clock_tap_sinks]
    set part 0
    foreach points $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      set tap [clock_buffer ${prefix}_tap_${group}_${section}_[incr part] $::clock_tap_buffer $x $y $node_net]
      foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $tap
      }
      lappend taps [$tap getName]
      lappend ::tap_buffers [lindex $::structure_buffers end]
      puts [format "%-44s %5d sinks at %7.1f %7.1f" [$tap getName] [llength $points] $x $y]
    }
  }
  return $taps
}

proc entry_y {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# core_clk
#
# Free sinks move off the port's net, so that the root and the trunk can be
# placed in front of them.
set core_port_net [[$block findBTerm core_clk] getNet]
set gate [$block findInst $search_clock_gate_instance]
if {$gate eq "NULL"} {
  error "no search clock gate $search_clock_gate_instance"
}
set gated_net [[$gate findITerm GCLK] getNet]
source flow/unit_clock_gates.tcl
set free_net [clock_net core_clk_sinks]
foreach iterm [clock_sinks $core_port_net] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $free_net
  }
}

# root and trunk
set net [clock_buffer clk_root $clock_trunk_buffer [expr {$core_left + 4.0}] [entry_y core_clk] $core_port_net]
lappend structure_nets $net
set middle_x [expr {($core_left + $core_right) / 2.0}]
set repeaters [expr {int(ceil(($middle_x - $core_left) / $clock_repeater_spacing)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$core_left + ($middle_x - $core_left) * $index / ($repeaters + 1)}]
  set net [clock_buffer clk_trunk_$index $clock_trunk_buffer $x $clock_trunk_y $net]
  lappend structure_nets $net
}
set trunk_net $net

# free spine from the middle of the die
set free_nodes [spine clk_spine $trunk_net $middle_x [expr {($core_right - $core_left) / 2.0}] $clock_spine_levels]
set tap_nets [connect_taps $free_nodes $free_net 0 clk]

# The search clock gate stands at the middle of the window banks' section,
# on the trunk's last net, and its spine of one level less ends at the
# middle of each window slot.
$gate swapMaster [$db findMaster $clock_gate_master]
set window_left [expr {$macro_west_x + 2 * $macro_pitch_x}]
set window_right [expr {$macro_west_x + 5 * $macro_pitch_x + $macro_width}]
set gate_x [expr {($window_left + $window_right) / 2.0}]
lassign [site_point $gate_x $clock_trunk_y] x y
$gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$gate setPlacementStatus PLACED
# The gate's branch has a buffer of its own at the middle, so that the
# trunk's last repeater drives only the middle pair and that buffer.
set gate_branch [clock_buffer clk_gate_branch $clock_trunk_buffer $middle_x [expr {$clock_trunk_y + 2 * $row_height}] $trunk_net]
lappend structure_nets $gate_branch
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $gate_branch
set gated_sinks [clock_net core_clk_gated_sinks]
foreach iterm [clock_sinks $gated_net] {
  $iterm disconnect
  $iterm connect $gated_sinks
}
lappend structure_nets $gated_net
set gated_nodes [spine clk_gated $gated_net $gate_x [expr {2 * $macro_pitch_x}] [expr {$clock_spine_levels - 1}]]
lappend tap_nets {*}[connect_taps $gated_nodes $gated_sinks 1 clk_gated]
connect_unit_gates $free_nodes $gated_nodes

# apb_clk
#
# root at the west pin, and one tap among the APB registers
set apb_port_net [[$block findBTerm apb_clk] getNet]
set apb_sinks [clock_net apb_clk_sinks]
foreach iterm [clock_sinks $apb_port_net] {
  $iterm disconnect
  $iterm connect $apb_sinks
}
set apb_net [clock_buffer apb_clk_root $clock_tap_buffer [expr {$core_left + 4.0}] [entry_y apb_clk] $apb_port_net]
set points [lmap iterm [clock_sinks $apb_sinks] { pin_point $iterm }]
set apb_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set apb_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
lappend tap_nets {*}[connect_taps [list [list $apb_x $apb_y $apb_net]] $apb_sinks 0 apb_clk]

foreach net [list $free_net $gated_sinks $apb_sinks] {
  if {[llength [$net getITerms]] != 0} {
    error "[$net getName] still has sinks"
  }
  odb::dbNet_destroy $net
}

# The trunk and spine nets run up to 1.2 mm beside signal wires, so they get
# double spacing against coupling. Their wire resistance is small beside the
# buffers' own, so the width stays.
create_ndr -name clock_trunk -spacing [join [lmap layer $clock_ndr_layers { list $layer $clock_ndr_spacing }]] \
  -width [join [lmap layer $clock_ndr_layers { list $layer $clock_ndr_width }]]
foreach net $structure_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

legalize_clock_cells [concat $structure_buffers [list $gate] $unit_gates $unit_gate_feeds]
puts "clock structure: [llength $structure_buffers] buffers, [llength $unit_gates] unit clock gates, [llength $tap_nets] taps"
