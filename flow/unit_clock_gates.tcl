# unit clock gates
#
# Every clock gate but the search gate stands at the middle of its registers
# and hangs one level above the tap that it stands for, on the input net of
# the leaf spine node nearest to its registers, since the gate is about
# 0.2 ns slower than a buffer at the slow corner and drives a weaker slew.
# The tree builder builds the leaf tree below it. Its clock pin leaves the
# free sinks here and is fed once the spines stand.
set unit_gates {}
set unit_gate_names {}
set unit_gate_branch [dict create]
set unit_gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {$inst eq $gate || ![string match $clock_gate_cell [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set clock [$clock_pin getNet]
  if {$clock eq $core_port_net} {
    dict set unit_gate_branch $name free
  } elseif {$clock eq $gated_net} {
    dict set unit_gate_branch $name gated
  } else {
    error "clock gate $name is clocked neither by core_clk nor behind the search gate"
  }
  $clock_pin disconnect
  $inst swapMaster [$db findMaster $clock_gate_master]

  set output_net [[$inst findITerm GCLK] getNet]
  set points [lmap iterm [clock_sinks $output_net] { pin_point $iterm }]
  if {![llength $points]} {
    error "clock gate $name drives no clock pin"
  }
  $output_net setSigType CLOCK
  dict set unit_gate_sinks $name [llength $points]
  # The gate takes the place of the register nearest to its registers'
  # median, which lies in placeable rows. Placed at their mean, gates whose
  # registers flank an SRAM row were legalized up to 550 um away.
  set median_x [lindex [lsort -real [lmap point $points { lindex $point 0 }]] [expr {[llength $points] / 2}]]
  set median_y [lindex [lsort -real [lmap point $points { lindex $point 1 }]] [expr {[llength $points] / 2}]]
  set distances [lmap point $points { expr {abs([lindex $point 0] - $median_x) + abs([lindex $point 1] - $median_y)} }]
  lassign [lindex $points [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] x y
  lassign [site_point $x $y] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend unit_gates $inst
  lappend unit_gate_names $name
}

proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  error "spine net [$net getName] has no driving buffer"
}

# Each gate joins the taps, so the tree builder takes its output net and the
# balance puts delay buffers ahead of its clock pin.
set unit_gate_feeds {}
proc connect_unit_gates {free_nodes gated_nodes} {
  foreach inst $::unit_gates {
    set name [$inst getName]
    set nodes [expr {[dict get $::unit_gate_branch $name] eq "free" ? $free_nodes : $gated_nodes}]
    lassign [pin_point [$inst findITerm CLK]] x y
    set distances [lmap node $nodes { expr {abs($x - [lindex $node 0])} }]
    set node_net [lindex [lindex $nodes [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] 2]
    set parent_net [driver_input_net $node_net]

    # A buffer on the spine drives the wire to the gate. Hung on the spine
    # net itself, eleven gates slowed its leaf nodes by 0.3 ns. The buffer
    # counts as the gate's first delay, so that the balance puts the others
    # at the gate.
    set xs [lmap iterm [$parent_net getITerms] { lindex [pin_point $iterm] 0 }]
    set feed_x [expr {max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $x))}]
    set feed_net [clock_buffer ${name}_delay_0 $::clock_gate_feed_buffer $feed_x $::clock_trunk_y $parent_net]
    lappend ::unit_gate_feeds [lindex $::structure_buffers end]
    set ::structure_buffers [lrange $::structure_buffers 0 end-1]
    [$inst findITerm CLK] connect $feed_net
    lappend ::tap_nets [[[$inst findITerm GCLK] getNet] getName]
    lappend ::tap_buffers $inst
    puts [format "%-44s %5d sinks at %7.1f %7.1f, fed from %s" $name [dict get $::unit_gate_sinks $name] $x $y \
      [$parent_net getName]]
  }
}
