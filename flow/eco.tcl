source flow/settings.tcl
source flow/read_views.tcl

# The ECO starts from the base revision's routed database and extraction and
# writes into its own build folder.
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/5_route.odb
set ::clock_tree_built 1
read_liberty $fast_lib

# both modes under the stepping's constraints, at both corners
set eco_sdc(func) constraints/eco_func.sdc
set eco_sdc(scan_shift) constraints/eco_scan_shift.sdc
set sdc_file [open $eco_sdc(func)]
if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} [read $sdc_file] -> eco_max_transition]} {
  error "$eco_sdc(func) sets no max transition on the design"
}
close $sdc_file
proc read_eco_constraints {} {
  foreach mode {func scan_shift} {
    read_sdc -mode $mode $::eco_sdc($mode)
  }
  set_mode func
}
read_eco_constraints
set timing_scenes {}
foreach mode {func scan_shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
  lappend timing_scenes ${mode}_slow ${mode}_fast
}
set_mode func

source $rc_script
set_dont_use $dont_use_cells
run_hook eco
foreach mode {func scan_shift} {
  read_spef -corner ${mode}_slow $base_dir/5_route_max.spef
  read_spef -corner ${mode}_fast $base_dir/5_route_min.spef
}
source flow/reports.tcl
report_stage eco_start $timing_scenes

# constants lifted
#
# Sign-off times the nets behind tie cells as if they switched, where this
# timer holds them constant, so the tie outputs are taken off their nets
# while slew is read or repaired. The test ports are constant in every mode,
# and their trees are timed with the case analysis lifted, as the base
# revision repaired them.
proc lift_ties {} {
  set ::tie_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::tie_cell || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::tie_nets $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

proc restore_ties {} {
  foreach {iterm net} $::tie_nets {
    $iterm connect $net
  }
}

proc lift_case_analysis {} {
  foreach mode {func scan_shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::static_ports]
  }
}

# pins over the transition limit, in both modes, as sign-off reads them and
# with the test ports free too
#
# A pin counts from 95% of the limit, since sign-off's extraction read an
# SRAM address pin at 1.05 ns where the flow read it under 1.0 ns. The
# constraints are read again after the count.
set slew_count_share 0.95
proc slew_violations {} {
  foreach mode {func scan_shift} {
    set_mode $mode
    set_max_transition [expr {$::eco_max_transition * $::slew_count_share}] [current_design]
  }
  set_mode func
  with_output_to_variable slews { report_check_types -max_slew -violators }
  return [regexp -all -line {VIOLATED} $slews]
}

proc slew_figures {} {
  lift_ties
  set figures [list [slew_violations]]
  lift_case_analysis
  lappend figures [slew_violations]
  read_eco_constraints
  restore_ties
  return $figures
}

set start_figures [dict create]
lassign [slew_figures] slew_pins test_slew_pins
dict set start_figures slew_pins $slew_pins
dict set start_figures test_slew_pins $test_slew_pins
foreach scene $timing_scenes {
  dict set start_figures setup_$scene [sta::worst_slack -max -scene $scene]
  dict set start_figures hold_$scene [sta::worst_slack -min -scene $scene]
}
lift_ties
foreach mode {func scan_shift} {
  dict set start_figures signoff_setup_$mode [sta::worst_slack -max -scene ${mode}_slow]
}
restore_ties

# setup slack of each endpoint at the start
#
# The guards below judge a mode by its worst path, as the flow's timer ranks
# paths, but sign-off ranks them otherwise: on run 014's base the flow read
# the worst func path at ss 0.255 ns below sign-off, and a path that the
# slew repair had slowed by 0.52 ns only 0.16 ns below. Each endpoint's slack
# at the start is therefore kept, for every endpoint within reach of the
# mode's worst, and the routed rounds repair an endpoint that fell below it.
set endpoint_reach 0.3
set endpoint_record_reach 1.5
proc endpoint_slacks {mode limit} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]
  }
  return $slacks
}
foreach mode {func scan_shift} {
  set start_endpoint_slacks($mode) [endpoint_slacks $mode \
    [expr {[dict get $start_figures setup_${mode}_slow] + $endpoint_record_reach}]]
  puts "endpoint slacks at the start: $mode, [dict size $start_endpoint_slacks($mode)] endpoints within\
    $endpoint_record_reach ns of the worst"
}

# fillers
#
# Every filler and decap cell is taken out, so that new and resized cells find
# room, and each is put back after routing where its sites are still free.
# The fill cells on both sides of a tie cell stay, since a new cell beside
# conb_1 could break npc.2.
set block [ord::get_db_block]
proc take_fillers_out {} {
  set ::removed_fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells || [string match TIE_FILL_* [$inst getName]]} {
      continue
    }
    lappend ::removed_fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
take_fillers_out

# The base flow keeps its reset trees' buffers and nets from its own repairs
# by a dont_touch mark that stays in its database. The ECO may size the
# trees' buffers like any other, but their nets stay marked, so that no
# repair takes a tree apart into a chain again. Spares keep their marks.
set base_marks 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr base_marks
  }
}
puts "base dont_touch marks cleared on $base_marks cells; the reset trees' nets keep theirs"

# frozen parts
#
# Registers, clock gates, macros, clock buffers and clock nets are left as
# they are, so the repairs only buffer and size the data paths.
set clock_connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    [$iterm getInst] setDoNotTouch 1
  }
  dict set clock_connections [$net getName] [lsort $pins]
}

# every shape of each clock net's wire
proc clock_wire_shapes {} {
  set found [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net_name [dict keys $::clock_connections] {
    set wire [[[ord::get_db_block] findNet $net_name] getWire]
    set boxes {}
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box [$shape getBox]
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found $net_name [lsort $boxes]
  }
  return $found
}

set start_clock_wires [clock_wire_shapes]

set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    $inst setDoNotTouch 1
  }
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# repair
#
# Slew is repaired with a margin, since sign-off's extraction read up to 8%
# more slew than the flow's on the base layout and the new nets are only
# estimated here. Ties and case analysis are lifted for it. The hold margin
# covers the step from estimated to routed wires on the new nets.
set slew_margin 15
set eco_hold_margin 0.03
global_route -start_incremental
lift_ties
lift_case_analysis
repair_design -slew_margin $slew_margin
read_eco_constraints
restore_ties

# setup guard
#
# New wires beside a critical path cost it a few ps at sign-off, and a port
# budget counts from the register nearest the mean clock arrival, so a slight
# shift that puts another register there can move a port path by 35 ps. The
# flow's timer also ranks paths of different groups otherwise than sign-off:
# it reads register paths up to 0.3 ns worse, the reset input's unclocked
# path only 0.06 ns worse, and that path is sign-off's worst in both modes.
# Every path group within that reach of a mode's worst slack is therefore
# taken on its own, and its paths within the guard band of the group's worst
# are repaired to that slack plus the band. Every other cell and net is held
# meanwhile, so the repair sizes and buffers those paths alone. A cell or
# net on the paths of two groups is repaired for the lower target only, so
# that the higher one costs the other group nothing. The ties are lifted for
# it, since sign-off times paths through gates that a tie holds here.
set setup_guard 0.1
set setup_reach 0.3
lift_ties
set bands {}
foreach mode {func scan_shift} {
  set scene ${mode}_slow
  set mode_worst [dict get $start_figures signoff_setup_$mode]
  foreach group [sta::path_group_names] {
    set worst_end [find_timing_paths -path_delay max -scenes $scene -path_group [list $group] -group_path_count 1]
    if {![llength $worst_end]} {
      continue
    }
    set group_worst [expr {[[lindex $worst_end 0] slack] * 1e9}]
    if {$group_worst > $mode_worst + $setup_reach} {
      continue
    }
    set target [expr {$group_worst + $setup_guard}]
    set objects [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -path_group [list $group] \
        -group_path_count 200 -endpoint_path_count 10 -slack_max $target] {
      foreach point [$path_end points] {
        set pin [$point pin]
        dict set objects [get_full_name [$pin instance]] 1
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set objects [get_full_name $net] 1
        }
      }
    }
    lappend bands [list $target $mode $group $objects $group_worst]
    puts "setup guard: $mode, group $group from [format %.4f $group_worst] ns to [format %.4f $target] ns,\
      [dict size $objects] cells and nets"
  }
}

# worst slack of a path group at the slow corner
proc band_worst {mode group} {
  set ends [find_timing_paths -path_delay max -scenes ${mode}_slow -path_group [list $group] -group_path_count 1]
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}

set repaired [dict create]
foreach band [lsort -real -index 0 $bands] {
  lassign $band target mode group objects
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {(![dict exists $objects $name] || [dict exists $repaired $name]) && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  repair_timing -setup -setup_margin $target -sequence {size buffer} -skip_last_gasp
  foreach object $held {
    $object setDoNotTouch 0
  }
  set repaired [dict merge $repaired $objects]
}

# chain bypass
#
# Sizing and buffering gain nothing where a band's worst path ends in a
# chain of repeaters that also feeds other loads: the reset input's path in
# scan_shift reaches the core state synchronizer through three buf_12 of the
# reset distribution, and the guard left it as it was. Where a band's worst
# path still ends short of the band's target and its last two cells or more
# are buffers, its endpoint is taken off the chain and fed from the net
# ahead of the chain by a buffer of its own, of the chain head's cell and at
# its place. Only buffers are added, so the function stays the same. The
# endpoint's old net is routed anew.
set bypassed_nets {}
set buffer_cell_pattern sky130_fd_sc_hd__buf_*
proc is_buffer_cell {inst} {
  set master [[ord::get_db_block] findInst [get_full_name $inst]]
  return [string match $::buffer_cell_pattern [[$master getMaster] getName]]
}
foreach band [lsort -real -index 0 $bands] {
  lassign $band target mode group
  set before [band_worst $mode $group]
  if {$before >= $target} {
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay max -scenes ${mode}_slow -path_group [list $group] \
    -group_path_count 1] 0]
  set pins [lmap point [$path_end points] {$point pin}]
  set end_pin [lindex $pins end]
  set chain {}
  set head_pin ""
  for {set index [expr {[llength $pins] - 2}]} {$index > 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {![is_buffer_cell [$pin instance]]} {
      set head_pin $pin
      break
    }
    lappend chain [$pin instance]
  }
  if {[llength $chain] < 2 || $head_pin eq ""} {
    puts "chain bypass: $mode, group $group: no chain of buffers at the end of the worst path"
    continue
  }
  set head [$block findInst [get_full_name [lindex $chain end]]]
  if {[[$block findNet [get_full_name [get_nets -of_objects $end_pin]]] isDoNotTouch]} {
    puts "chain bypass: $mode, group $group: the worst path ends on a reset tree's net, which stays"
    continue
  }
  set end_name [get_full_name $end_pin]
  set end_inst [$block findInst [get_full_name [$end_pin instance]]]
  set old_net [get_full_name [get_nets -of_objects $end_pin]]
  set source_net [get_full_name [get_nets -of_objects $head_pin]]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$head getLocation] x y
  $end_inst setDoNotTouch 0
  disconnect_pin $old_net $end_name
  connect_pin $source_net $end_name
  set bypass [insert_buffer -buffer_cell [[$head getMaster] getName] -load_pins [list $end_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name chain_bypass -net_name chain_bypass]
  $end_inst setDoNotTouch 1
  lappend bypassed_nets $old_net
  puts "chain bypass: $mode, group $group: $end_name from $old_net to $source_net behind\
    [get_full_name $bypass], [llength $chain] buffers left out, worst slack from [format %.4f $before] ns to\
    [format %.4f [band_worst $mode $group]] ns"
}
restore_ties

repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves

# new and resized cells
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc changed_cells {} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::fill_cells} {
      continue
    }
    if {![dict exists $::start_cells $name]} {
      dict set changed $name added
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $::start_cells $name] 0]} {
      dict set changed $name resized
    }
  }
  return $changed
}

# The clock wires stay where they are during routing, so a new cell under a
# clock wire on li1 or met1, or a site from it, could find no way into its
# pins. Those sites are blocked while the new cells are placed.
proc clock_wire_blockages {} {
  set block [ord::get_db_block]
  set margin [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set blockages {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net_name [dict keys $::clock_connections] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {li1 met1}} {
        continue
      }
      set box [$shape getBox]
      lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMin] \
        [expr {[$box xMax] + $margin}] [$box yMax]]
    }
  }
  return $blockages
}

# Only new, resized and moved cells are legalized. Every other cell is locked
# around the placement and then given back its own status. A cell that an
# earlier round moved and a later one sized back to its start cell was once
# locked where it overlapped a clock buffer (DPL-0033), so it moves too.
#
# In the routed rounds a cell is compared with its place at the round's start
# instead, so that what earlier rounds placed stays put. A resize that the
# legalizer can fit only farther than max_resize_move from the cell's site is
# taken back: on one base such moves, up to 50 um in a full region, made the
# rerouted nets five to fifteen times longer, and each round lost more on
# the path than the sizes had gained.
set max_resize_move 10.0
proc place_changed_cells {{previous ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set pass 1} {1} {incr pass} {
    set changed [changed_cells]
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$previous ne ""} {
        set moving [expr {![dict exists $previous $name] || [dict get $previous $name] ne [cell_place $inst]}]
      } else {
        if {![dict exists $changed $name] && [dict exists $::start_cells $name]
            && [lrange [dict get $::start_cells $name] 1 2] ne [$inst getLocation]} {
          dict set changed $name moved
        }
        set moving [dict exists $changed $name]
      }
      if {!$moving && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set blockages [clock_wire_blockages]
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$previous eq ""} {
      break
    }

    set reverted 0
    dict for {name place} $previous {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign $place master x y orient
      if {[[$inst getMaster] getName] eq $master} {
        continue
      }
      lassign [$inst getLocation] new_x new_y
      if {(abs($new_x - $x) + abs($new_y - $y)) / double($units) > $::max_resize_move} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation $x $y
        incr reverted
      }
    }
    puts "placement of the changes, pass $pass: $reverted resizes placed over $::max_resize_move um away taken back"
    if {!$reverted} {
      break
    }
  }
  check_placement -verbose
}

set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
place_changed_cells

# cells touched: added, resized, or moved from where they stood
proc touched_cells {} {
  set touched [changed_cells]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $touched $name] && [dict exists $::start_cells $name]
        && [lrange [dict get $::start_cells $name] 1 2] ne [$inst getLocation]} {
      dict set touched $name moved
    }
  }
  return $touched
}

set max_touched 3000
set touched [touched_cells]
if {[dict size $touched] > $max_touched} {
  error "the ECO touches [dict size $touched] instances, more than $max_touched"
}

# frozen parts unchanged
foreach {name kind} $touched {
  set inst [$block findInst $name]
  if {$kind ne "added" && ([[$inst getMaster] isSequential] || [$inst isDoNotTouch])} {
    error "frozen instance $name was $kind"
  }
}
dict for {net_name pins} $clock_connections {
  set now {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    lappend now [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[lsort $now] ne $pins} {
    error "clock net $net_name has other pins than in the base revision"
  }
}

# The nets of every touched cell are routed anew, and those that a bypass
# took a pin off.
set rerouted_nets [dict create]
foreach net_name $bypassed_nets {
  dict set rerouted_nets $net_name 1
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted_nets [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# clock wires held
#
# The router moves wires that are in its way, clock wires too, whatever
# their status. While it runs, each clock net is made special and its wire
# is copied into special wiring, which the router leaves as it is. The net
# then gets its own wire back. Special wiring loses the double spacing of
# the trunk and spine nets, and new wires at the normal spacing beside them
# slowed every clock pin by 0.14 ns at ss. Their wires on the rule's layers
# therefore get obstructions beside them while the router runs. The other
# clock nets, leaf nets included, keep their neighbours too: a new wire on
# the next track beside one of their wires on met3 or met4 added up to 15%
# to a net's capacitance and put the clock pins about 0.03 ns later, which
# a port path counts from. The next tracks beside every clock wire on those
# layers are obstructed wherever the base layout left them free.
# metal boxes of a via shape, by layer
proc via_boxes {shape} {
  lassign [$shape getViaXY] x y
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
  set boxes {}
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
  return $boxes
}

proc hold_clock_wires {} {
  set ::held_clock_wires {}
  set ::clock_spacing_obstructions {}
  index_layer_shapes
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net_name [dict keys $::clock_connections] {
    set net [[ord::get_db_block] findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set ruled {}
    set plain {}
    foreach layer_name $::clock_ndr_layers {
      set layer_boxes($net_name,$layer_name) {}
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        foreach via_box [via_boxes $shape] {
          lassign $via_box layer_name x1 y1 x2 y2
          if {[info exists layer_boxes($net_name,$layer_name)]} {
            lappend layer_boxes($net_name,$layer_name) [list $x1 $y1 $x2 $y2]
          }
        }
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        set layer [$shape getTechLayer]
        if {[info exists layer_boxes($net_name,[$layer getName])]} {
          lappend layer_boxes($net_name,[$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbSBox_create $special_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        set rule [$net getNonDefaultRule]
        if {[lsearch $::clock_ndr_layers [$layer getName]] >= 0} {
          if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend ruled [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            lappend plain [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 2]
          } else {
            lappend plain [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1]
          }
        }
      }
    }
    foreach item $ruled {
      lassign $item layer box
      set others {}
      foreach other $layer_boxes($net_name,[$layer getName]) {
        if {$other ne $box} {
          lappend others $other
        }
      }
      lappend ::clock_spacing_obstructions {*}[spacing_strips $layer $box $others]
    }
    foreach item $plain {
      lassign $item layer box tracks
      set others {}
      foreach other $layer_boxes($net_name,[$layer getName]) {
        if {$other ne $box} {
          lappend others $other
        }
      }
      lappend ::clock_spacing_obstructions {*}[neighbour_strips $layer $box $others $net_name $tracks]
    }
    $wire detach
    $net setSpecial
    lappend ::held_clock_wires $net $wire $special_wire
  }
}

# Shapes on the clock nets' layers before the router runs, in bins of 10 um:
# the wires and via pads of every net (the nets to be routed have none
# yet), the special wiring, the outlines of the macros, and their signal
# pins with a margin of 1 um, so that every pin keeps its way in. A strip
# keeps a spacing from the shapes, but may reach a macro's outline, since
# the macro's own shapes lie inside it.
set shape_bin [expr {10 * [$block getDbUnitsPerMicron]}]
proc index_layer_shapes {} {
  array unset ::layer_shapes
  array set ::layer_shapes {}
  set block [ord::get_db_block]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set owner [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          foreach via_box [via_boxes $shape] {
            lassign $via_box layer_name x1 y1 x2 y2
            bin_shape $layer_name $owner $x1 $y1 $x2 $y2
          }
        } else {
          set box [$shape getBox]
          bin_shape [[$shape getTechLayer] getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach special_wire [$net getSWires] {
      foreach sbox [$special_wire getWires] {
        set layers [expr {[$sbox isVia] ? $::clock_ndr_layers : [list [[$sbox getTechLayer] getName]]}]
        foreach layer_name $layers {
          bin_shape $layer_name $owner [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
  set halo [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set boxes [list [$inst getBBox] outline]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend boxes [$iterm getBBox] $halo
      }
    }
    foreach {box margin} $boxes {
      foreach layer_name $::clock_ndr_layers {
        set grow [expr {$margin eq "outline" ? -[[[ord::get_db_tech] findLayer $layer_name] getSpacing] : $margin}]
        bin_shape $layer_name [$inst getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
      }
    }
  }
}

proc bin_shape {layer_name owner x1 y1 x2 y2} {
  if {[lsearch $::clock_ndr_layers $layer_name] < 0} {
    return
  }
  for {set bx [expr {$x1 / $::shape_bin}]} {$bx <= $x2 / $::shape_bin} {incr bx} {
    for {set by [expr {$y1 / $::shape_bin}]} {$by <= $y2 / $::shape_bin} {incr by} {
      lappend ::layer_shapes($layer_name,$bx,$by) [list $owner $x1 $y1 $x2 $y2]
    }
  }
}

# shapes of other owners that come within a spacing of a rectangle
proc shapes_near {layer_name owner x1 y1 x2 y2 spacing} {
  set found {}
  lassign [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]] \
    x1 y1 x2 y2
  for {set bx [expr {$x1 / $::shape_bin}]} {$bx <= $x2 / $::shape_bin} {incr bx} {
    for {set by [expr {$y1 / $::shape_bin}]} {$by <= $y2 / $::shape_bin} {incr by} {
      if {![info exists ::layer_shapes($layer_name,$bx,$by)]} {
        continue
      }
      foreach item $::layer_shapes($layer_name,$bx,$by) {
        lassign $item other ox1 oy1 ox2 oy2
        if {$other ne $owner && $ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
          lappend found [list $ox1 $oy1 $ox2 $oy2]
        }
      }
    }
  }
  return $found
}

# Strips over the next tracks on both sides of each straight piece of a
# clock wire, each from one spacing off the track before it to the track's
# far edge, so that no new wire takes those tracks. The double spacing of
# the trunk, spine and tap nets keeps the next track free on met3 only,
# since met4's pitch is wider than a wire and two spacings; those nets drive
# the most wire, so they keep two tracks on each side, the other clock nets
# one. Two tracks beside every net that drives only clock buffers took func
# setup at ss in the flow from +0.1311 to +0.0799 ns, by the detours of the
# new nets, and were left out.
# The strips stop two spacings short of the net's other shapes on the layer,
# and one spacing short of any shape that the base layout has there.
proc neighbour_strips {layer box others owner tracks} {
  set spacing [$layer getSpacing]
  set pitch [$layer getPitch]
  lassign $box x1 y1 x2 y2
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  lassign [expr {$horizontal ? [list $y1 $y2 $x1 $x2] : [list $x1 $x2 $y1 $y2]}] below above start end
  set sides {}
  for {set track 1} {$track <= $tracks} {incr track} {
    set near [expr {($track - 1) * $pitch + $spacing}]
    set far [expr {$track * $pitch}]
    lappend sides [expr {$above + $near}] [expr {$above + $far}] [expr {$below - $far}] [expr {$below - $near}]
  }
  set span [list [expr {$start + 2 * $spacing}] [expr {$end - 2 * $spacing}]]
  if {[lindex $span 1] - [lindex $span 0] < 4 * $spacing} {
    return {}
  }
  set strips {}
  foreach {low high} $sides {
    set cuts {}
    foreach other $others {
      lassign $other ox1 oy1 ox2 oy2
      if {$horizontal} {
        if {$oy2 + 2 * $spacing > $low && $oy1 - 2 * $spacing < $high} {
          lappend cuts [list [expr {$ox1 - 2 * $spacing}] [expr {$ox2 + 2 * $spacing}]]
        }
      } else {
        if {$ox2 + 2 * $spacing > $low && $ox1 - 2 * $spacing < $high} {
          lappend cuts [list [expr {$oy1 - 2 * $spacing}] [expr {$oy2 + 2 * $spacing}]]
        }
      }
    }
    lassign $span start end
    if {$horizontal} {
      set near [shapes_near [$layer getName] $owner $start $low $end $high $spacing]
    } else {
      set near [shapes_near [$layer getName] $owner $low $start $high $end $spacing]
    }
    foreach other $near {
      lassign $other ox1 oy1 ox2 oy2
      if {$horizontal} {
        lappend cuts [list [expr {$ox1 - $spacing}] [expr {$ox2 + $spacing}]]
      } else {
        lappend cuts [list [expr {$oy1 - $spacing}] [expr {$oy2 + $spacing}]]
      }
    }
    set pieces [list $span]
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      set kept {}
      foreach piece $pieces {
        lassign $piece start end
        if {$cut_high <= $start || $cut_low >= $end} {
          lappend kept $piece
          continue
        }
        if {$cut_low > $start} {
          lappend kept [list $start $cut_low]
        }
        if {$cut_high < $end} {
          lappend kept [list $cut_high $end]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$end - $start < 4 * $spacing} {
        continue
      }
      if {$horizontal} {
        lappend strips [odb::dbObstruction_create [ord::get_db_block] $layer $start $low $end $high]
      } else {
        lappend strips [odb::dbObstruction_create [ord::get_db_block] $layer $low $start $high $end]
      }
    }
  }
  return $strips
}

# Strips one spacing wide and one spacing off the wire run along both sides
# of each straight piece, and stop two spacings short of every other shape of
# the same net on the layer (ends, jogs and via pads).
proc spacing_strips {layer box others} {
  set spacing [$layer getSpacing]
  lassign $box x1 y1 x2 y2
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  if {$horizontal} {
    set sides [list [expr {$y2 + $spacing}] [expr {$y2 + 2 * $spacing}] [expr {$y1 - 2 * $spacing}] [expr {$y1 - $spacing}]]
    set span [list [expr {$x1 + 2 * $spacing}] [expr {$x2 - 2 * $spacing}]]
  } else {
    set sides [list [expr {$x2 + $spacing}] [expr {$x2 + 2 * $spacing}] [expr {$x1 - 2 * $spacing}] [expr {$x1 - $spacing}]]
    set span [list [expr {$y1 + 2 * $spacing}] [expr {$y2 - 2 * $spacing}]]
  }
  set strips {}
  foreach {low high} $sides {
    set pieces [list $span]
    foreach other $others {
      lassign $other ox1 oy1 ox2 oy2
      if {$horizontal} {
        set across [expr {$oy2 + 2 * $spacing > $low && $oy1 - 2 * $spacing < $high}]
        lassign [list [expr {$ox1 - 2 * $spacing}] [expr {$ox2 + 2 * $spacing}]] cut_low cut_high
      } else {
        set across [expr {$ox2 + 2 * $spacing > $low && $ox1 - 2 * $spacing < $high}]
        lassign [list [expr {$oy1 - 2 * $spacing}] [expr {$oy2 + 2 * $spacing}]] cut_low cut_high
      }
      if {!$across} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece start end
        if {$cut_high <= $start || $cut_low >= $end} {
          lappend kept $piece
          continue
        }
        if {$cut_low > $start} {
          lappend kept [list $start $cut_low]
        }
        if {$cut_high < $end} {
          lappend kept [list $cut_high $end]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$end - $start < 4 * $spacing} {
        continue
      }
      if {$horizontal} {
        lappend strips [odb::dbObstruction_create [ord::get_db_block] $layer $start $low $end $high]
      } else {
        lappend strips [odb::dbObstruction_create [ord::get_db_block] $layer $low $start $high $end]
      }
    }
  }
  return $strips
}

proc release_clock_wires {} {
  foreach obstruction $::clock_spacing_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach {net wire special_wire} $::held_clock_wires {
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    $wire attach $net
  }
}

# detailed route and antennas
#
# A rerouted long net can break the antenna rules again. Each round repairs
# the new violations, legalizes the diodes and routes again.
proc route_changes {} {
  hold_clock_wires
  puts "clock wires held: [expr {[llength $::held_clock_wires] / 3}] nets,\
    [llength $::clock_spacing_obstructions] obstructions beside them"
  detailed_route -output_drc $::report_dir/eco_drc.rpt -droute_time_limit $::detail_route_seconds \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1]
  release_clock_wires

  # A violation between a held clock wire and one of the strips beside the
  # clock wires goes with the strips, which are gone once routing ends.
  set report [open $::report_dir/eco_drc.rpt]
  set lines [split [read $report] \n]
  close $report
  set against_strips 0
  set others 0
  foreach line $lines {
    if {[regexp {^\s*srcs:} $line]} {
      if {[regexp {obstruction:} $line] && [regexp -all {net:} $line] == 1} {
        incr against_strips
      } else {
        incr others
      }
    }
  }
  if {$others > 0 || ($against_strips == 0 && [file size $::report_dir/eco_drc.rpt] > 0)} {
    error "detailed routing left violations, listed in eco_drc.rpt"
  }
  if {$against_strips > 0} {
    puts "detailed routing: $against_strips violations against the strips beside the clock wires only, which are removed"
    file rename -force $::report_dir/eco_drc.rpt $::report_dir/eco_drc_strips.rpt
    close [open $::report_dir/eco_drc.rpt w]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
route_changes
proc repair_routed_antennas {} {
  set antenna_rounds 3
  for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > $antenna_rounds} {
      error "antenna violations are left after $antenna_rounds rounds of repair"
    }
    global_route -start_incremental
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    place_changed_cells
    global_route -end_incremental
    route_changes
  }
}
repair_routed_antennas

# fillers back
#
# A removed filler returns where no touched cell took its sites, and the
# remaining gaps are filled anew.
proc put_fillers_back {} {
  set block [ord::get_db_block]
  set site_dbu [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  # Every cell but the fill keeps its sites, the fill beside the tie cells
  # included. With only the touched cells counted, a routed round once ended
  # with a filler over a cell (DPL-0033), and with the tie cells' fill left
  # out, a filler over that fill.
  set fill_masters [dict create]
  foreach master $::fill_cells {
    dict set fill_masters $master 1
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {([dict exists $fill_masters [[$inst getMaster] getName]] && ![string match TIE_FILL_* [$inst getName]])
        || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    for {set site_x $x} {$site_x < $x + $width} {incr site_x $site_dbu} {
      dict set taken $site_x,$y 1
    }
  }
  set ::restored_fills 0
  foreach fill $::removed_fills {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set free 1
    for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site_dbu} {
      if {[dict exists $taken $site_x,$y]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::restored_fills
  }
  set_placement_padding -masters $::tie_cell -left 0 -right 0
  filler_placement -prefix ECO_FILLER_ $::fill_cells
  global_connect
  check_placement -verbose
}

# setup on the routed layout
#
# The guard reads the new nets by estimate, and the router can lay them
# longer: on one run the func band's worst path, through buffers of the slew
# repair that drive 0.1 pF, lost 60 ps from the estimate to the routed
# wires. The routed layout is therefore extracted and timed, with the
# fillers back since they change the extraction (the same layout read func
# setup at ss 91 ps worse with them than without), and while a mode's worst
# setup at ss lies below its start, the fillers are taken out again and the
# cells of its paths below the start and 20 ps more are sized, with no new
# cell and so no new net, legalized, and their nets routed again, for at
# most the rounds set below.
proc read_routed_parasitics {} {
  dict for {rc_corner rules} $::rcx_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::build_dir/5_route_$rc_corner.spef
  }
  foreach mode {func scan_shift} {
    read_spef -corner ${mode}_slow $::build_dir/5_route_max.spef
    read_spef -corner ${mode}_fast $::build_dir/5_route_min.spef
  }
}
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}
# Sizing of a losing endpoint's path: repair_timing works on the worst
# endpoint and takes its changes back where that one does not improve, so it
# leaves an endpoint that lost slack alone while a worse one stands (it sized
# nothing on run 014's base). Here each cell on the endpoint's path that the
# ECO added or resized is sized up one step at a time, from the path's start
# on, as long as the endpoint's slack rises, until it reaches its target.
proc cell_family_sizes {master_name} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name -> stem size]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set other [string range $name [string length $stem] end]
      if {[string match ${stem}* $name] && [string is digit -strict $other] && $other > $size} {
        set allowed 1
        foreach pattern $::dont_use_cells {
          if {[string match $pattern $name]} {
            set allowed 0
          }
        }
        if {$allowed} {
          lappend sizes [list $other $name]
        }
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
}
proc endpoint_slack {mode end} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes ${mode}_slow -to [get_pins $end]] 0]
  return [expr {[$path_end slack] * 1e9}]
}
proc size_losing_paths {losing_ends} {
  set block [ord::get_db_block]
  set sized 0
  foreach entry [lsort -real -index 2 $losing_ends] {
    lassign $entry mode end target
    set slack [endpoint_slack $mode $end]
    set path_end [lindex [find_timing_paths -path_delay max -scenes ${mode}_slow -to [get_pins $end]] 0]
    set candidates {}
    foreach point [$path_end points] {
      set pin [$point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
        continue
      }
      lappend candidates $inst
    }
    foreach inst $candidates {
      foreach bigger [cell_family_sizes [[$inst getMaster] getName]] {
        if {$slack >= $target} {
          break
        }
        set old_master [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        set new_slack [endpoint_slack $mode $end]
        if {$new_slack > $slack + 0.001} {
          set slack $new_slack
          incr sized
        } else {
          $inst swapMaster $old_master
          break
        }
      }
    }
    puts "losing endpoint $end: [format %.4f $slack] ns against [format %.4f $target] ns"
  }
  puts "losing endpoints: $sized sizing steps"
}
set routed_setup_guard 0.02
# Each routed round reroutes the nets of what it sized, and a detour then can
# cost a path 0.2 ns, or 0.4 ns where the slew repair buffers a long net
# again. Four rounds left func setup 0.28 ns below its start and three pins
# over the transition limit on one base, where the eighth round ended above
# the start with none.
set routed_setup_rounds 8

# An endpoint may lose up to 20 ps against its start, except those that the
# base's sign-off ranks within 50 ps of a mode's worst at ss, which may lose
# nothing. With 20 ps for all, sign-off's worst func endpoint lost 3.7 ps on
# the first base with spares, and the mode's figure with it; with nothing
# for all, 269 endpoints were sized in one round and the worst fell by
# 0.19 ns. The base's sign-off reports come in by ECO_SIGNOFF_SETUP_REPORTS.
set endpoint_loss_tolerance 0.02
set signoff_reach 0.05
set signoff_worst_ends [dict create]
if {[info exists ::env(ECO_SIGNOFF_SETUP_REPORTS)] && $::env(ECO_SIGNOFF_SETUP_REPORTS) ne ""} {
  foreach report $::env(ECO_SIGNOFF_SETUP_REPORTS) {
    set handle [open $report]
    set ends {}
    set end ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^Endpoint: (\S+)} $line -> name]} {
        set end $name
      } elseif {$end ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
        lappend ends [list $end $slack]
        set end ""
      }
    }
    close $handle
    if {![llength $ends]} {
      error "$report holds no path"
    }
    set worst [tcl::mathfunc::min {*}[lmap item $ends { lindex $item 1 }]]
    foreach item $ends {
      if {[lindex $item 1] <= $worst + $signoff_reach} {
        dict set signoff_worst_ends [lindex $item 0] 1
      }
    }
  }
  puts "routed setup: [dict size $signoff_worst_ends] endpoints within $signoff_reach ns of sign-off's worst may lose nothing"
} else {
  puts "routed setup: no sign-off setup report of the base, so every endpoint may lose up to $endpoint_loss_tolerance ns"
}
proc loss_tolerance {end} {
  set name [expr {[string first / $end] >= 0 ? [string range $end 0 [expr {[string last / $end] - 1}]] : $end}]
  return [expr {[dict exists $::signoff_worst_ends $name] ? 0.0 : $::endpoint_loss_tolerance}]
}
for {set round 1} {1} {incr round} {
  put_fillers_back
  read_routed_parasitics
  set margin ""
  foreach mode {func scan_shift} {
    set start [dict get $start_figures setup_${mode}_slow]
    set now [sta::worst_slack -max -scene ${mode}_slow]
    puts "routed setup, round $round: $mode at ss [format %.4f $now] ns, [format %.4f $start] ns at the start"
    if {$now < $start && ($margin eq "" || $start + $routed_setup_guard > $margin)} {
      set margin [expr {$start + $routed_setup_guard}]
    }
  }
  # A net that the stepping's transition limit binds only once routed (an
  # antenna diode's load behind a repair buffer read 1.78 ns) is repaired in
  # the same round.
  # endpoints within reach of the mode's worst that fell below their own
  # start, or below the reach where they started above it
  set losing_ends {}
  foreach mode {func scan_shift} {
    set reach [expr {[dict get $start_figures setup_${mode}_slow] + $endpoint_reach}]
    set losers 0
    foreach path_end [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $reach] {
      set end [get_full_name [$path_end pin]]
      set now [expr {[$path_end slack] * 1e9}]
      set target $reach
      if {[dict exists $start_endpoint_slacks($mode) $end]} {
        set target [expr {min($reach, [dict get $start_endpoint_slacks($mode) $end])}]
      }
      if {$now >= $target - [loss_tolerance $end]} {
        continue
      }
      incr losers
      puts "routed setup, round $round: $mode endpoint $end at [format %.4f $now] ns, [format %.4f $target] ns\
        to hold"
      lappend losing_ends [list $mode $end $target]
    }
    puts "routed setup, round $round: $mode, $losers endpoints below their start"
  }
  lassign [slew_figures] routed_slew_pins routed_test_slew_pins
  puts "routed setup, round $round: $routed_slew_pins pins over the transition limit"
  if {($margin eq "" && ![llength $losing_ends] && $routed_slew_pins == 0) || $round > $routed_setup_rounds} {
    break
  }
  take_fillers_out
  set before [cell_places]
  global_route -start_incremental
  lift_ties
  if {$routed_slew_pins > 0} {
    repair_design -slew_margin $slew_margin
  }
  if {$margin ne ""} {
    repair_timing -setup -setup_margin $margin -sequence {size} -skip_last_gasp
  }
  if {[llength $losing_ends]} {
    size_losing_paths $losing_ends
  }
  restore_ties
  place_changed_cells $before
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_place $inst]} {
      continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set rerouted_nets [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "routed setup, round $round: $resized cells sized or moved, repaired to [expr {$margin eq "" ? "the transition limit" : "[format %.4f $margin] ns"}][expr {[llength $losing_ends] ? ", [llength $losing_ends] losing endpoints" : ""}]"
  global_route -end_incremental
  route_changes
  repair_routed_antennas
}

set touched [touched_cells]
if {[dict size $touched] > $max_touched} {
  error "the ECO touches [dict size $touched] instances, more than $max_touched"
}
dict for {net_name boxes} [clock_wire_shapes] {
  if {$boxes ne [dict get $start_clock_wires $net_name]} {
    error "the wire of clock net $net_name was changed"
  }
}

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# final DEF and netlist, as the base revision's final stage writes them
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, listed in eco_antennas.rpt"
}
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# routed timing on extracted wires, max RC at the slow corner and min RC at
# the fast one, as the base revision reads them
dict for {rc_corner rules} $rcx_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/5_route_$rc_corner.spef
}
foreach mode {func scan_shift} {
  read_spef -corner ${mode}_slow $build_dir/5_route_max.spef
  read_spef -corner ${mode}_fast $build_dir/5_route_min.spef
}
report_stage eco $timing_scenes
report_clock_arrivals eco

# report of the changes
#
# Hold buffers are the cells that hold repair inserted, in the base revision
# and here, by their name. Cell area counts the standard cells as the
# utilization does, without taps, diodes, decap and fill.
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set counts [dict create added 0 resized 0 moved 0]
foreach kind [dict values $touched] {
  dict incr counts $kind
}

set report [open $report_dir/eco_changes.txt w]
puts $report [format "%-24s %10s %10s" figure start eco]
lassign [slew_figures] slew_pins test_slew_pins
puts $report [format "%-24s %10d %10d" slew_pins [dict get $start_figures slew_pins] $slew_pins]
puts $report [format "%-24s %10d %10d" test_slew_pins [dict get $start_figures test_slew_pins] $test_slew_pins]
foreach scene $timing_scenes {
  foreach check {setup hold} side {max min} {
    puts $report [format "%-24s %10.4f %10.4f" ${check}_$scene [dict get $start_figures ${check}_$scene] \
      [sta::worst_slack -$side -scene $scene]]
  }
}
lift_ties
foreach mode {func scan_shift} {
  puts $report [format "%-24s %10.4f %10.4f" setup_${mode}_ties_lifted [dict get $start_figures signoff_setup_$mode] \
    [sta::worst_slack -max -scene ${mode}_slow]]
}
foreach band $bands {
  lassign $band target mode group objects group_worst
  puts $report [format "%-24s %10.4f %10.4f" guard_${mode}_[string map {" " _} $group] $group_worst [band_worst $mode $group]]
}
restore_ties
puts $report ""
dict for {kind count} $counts {
  puts $report [format "instances_%-14s %10d" $kind $count]
}
puts $report [format "instances_touched          %8d (at most %d)" [dict size $touched] $max_touched]
puts $report [format "nets_rerouted              %8d" [dict size $rerouted_nets]]
puts $report [format "fillers_restored           %8d of %d" $restored_fills [llength $removed_fills]]
puts $report [format "hold_buffers               %8d" $hold_count]
puts $report [format "hold_buffer_area_um2       %10.1f" $hold_area]
puts $report [format "cell_area_um2              %10.1f" $cell_area]
puts $report [format "hold_buffer_share_pct      %10.3f (under 2)" $hold_share]
puts $report ""
foreach name [lsort [dict keys $touched]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set before [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 0] : "-"}]
  puts $report [format "%-8s %-60s %-32s %s" [dict get $touched $name] $name $before $master]
}
close $report

# the stepping's limits met, as this timer reads them
if {$slew_pins > 0 || $test_slew_pins > 0} {
  error "$slew_pins pins, and $test_slew_pins with the test ports free, are over the transition limit"
}
foreach scene $timing_scenes {
  if {[sta::worst_slack -min -scene $scene] < 0} {
    error "hold is missed in $scene"
  }
}
if {$hold_share >= 2.0} {
  error "hold buffers take [format %.2f $hold_share]% of the cell area"
}
