# Islands of spare cells for metal-only fixes. Each island is placed in three
# rows around its point, a free site beside every cell, and fixed there, so
# that no later legalization or repair moves it. Gates are dont_touch. The
# flops are not, since a dont_touch register stops the tree builder; their
# clock and reset are tied inactive, so no clock net reaches them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# island points

set spare_islands {}
set island_numbers [dict create]
proc spare_row {tag y x1 x2 columns} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x1 + ($x2 - $x1) * ($column + 0.5) / $columns}]
    dict incr ::island_numbers $tag
    lappend ::spare_islands [format "%s%02d" $tag [expr {[dict get $::island_numbers $tag] - 1}]] $x $y
  }
}
spare_row cs [expr {$center_lly + $spare_center_inset}] $core_llx $core_urx $spare_center_columns
spare_row cn [expr {$center_ury - $spare_center_inset}] $core_llx $core_urx $spare_center_columns
foreach tag {sb nb} y [list [expr {($core_lly + $south_row_y) / 2.0}] [expr {($north_row_y + $macro_height + $core_ury) / 2.0}]] {
  spare_row $tag $y $core_llx $west_zone_urx 1
  for {set slot 0} {$slot < [llength $south_row]} {incr slot} {
    set macro_x [expr {$macro_west_x + $slot * $macro_pitch_x}]
    foreach fraction $spare_band_fractions {
      set x [expr {$macro_x + $macro_width * $fraction}]
      spare_row $tag $y [expr {$x - 1.0}] [expr {$x + 1.0}] 1
    }
  }
  spare_row $tag $y $east_zone_llx $core_urx 1
}
set zone_rows {}
foreach offset $spare_zone_offsets {
  lappend zone_rows [expr {$south_row_y + $offset}]
}
foreach offset [lreverse $spare_zone_offsets] {
  lappend zone_rows [expr {$north_row_y + $macro_height - $offset}]
}
foreach y $zone_rows {
  spare_row w $y $core_llx $west_zone_urx $spare_west_columns
  spare_row e $y $east_zone_llx $core_urx $spare_east_columns
}

# rows and the fixed cells in them

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [[$inst getMaster] getName] ne $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# first legal x at or after x in a row for a cell of the given width, with
# a free site on each side
proc spare_slot {y x width} {
  set free [list [expr {$x - $::site_dbu}] [expr {$x + $width + $::site_dbu}]]
  set segment ""
  foreach candidate [dict get $::rows $y] {
    lassign $candidate x1 x2
    if {$x >= $x1 && $x + $width <= $x2} {
      set segment $candidate
    }
  }
  if {$segment eq ""} {
    return ""
  }
  set blocked [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  foreach interval $blocked {
    lassign $interval b1 b2
    if {[lindex $free 0] < $b2 && [lindex $free 1] > $b1} {
      return [spare_slot $y [expr {$b2 + $::site_dbu}] $width]
    }
  }
  return [list $x [lindex $segment 2]]
}

# cells of one island, shared out over its rows with the widest first;
# the conb_1 cells stand inside a row, between other spares
set island_cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells [list $kind $index $master]
  }
}
lappend island_cells [list tie "" $tie_cell]
set widths [dict create]
foreach cell $island_cells {
  set master [lindex $cell 2]
  if {[$db findMaster $master] eq "NULL"} {
    error "spare cell master $master is not in the library"
  }
  dict set widths $master [[$db findMaster $master] getWidth]
}
set by_width [lsort -decreasing -integer -index 3 [lmap cell $island_cells {
  list {*}$cell [dict get $widths [lindex $cell 2]]
}]]
set row_cells [lrepeat $spare_island_rows {}]
set row_widths [lrepeat $spare_island_rows 0]
foreach cell $by_width {
  set narrowest 0
  for {set row 1} {$row < $spare_island_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} {
      set narrowest $row
    }
  }
  lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $cell]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $cell 3] + $site_dbu}]
}
set row_cells [lmap cells $row_cells {
  set ties [lsearch -all -inline -regexp $cells {^(tie|conb) }]
  set others [lsearch -all -inline -not -regexp $cells {^(tie|conb) }]
  set middle [expr {[llength $others] / 2}]
  concat [lrange $others 0 [expr {$middle - 1}]] $ties [lrange $others $middle end]
}]

# islands

set spare_count 0
set spare_area 0.0
set dont_touch_cells {}
set tie_nets {}
foreach {island x y} $spare_islands {
  set prefix $spare_prefix$island
  set lo [odb::dbNet_create $block ${prefix}_lo]
  set hi [odb::dbNet_create $block ${prefix}_hi]
  lappend tie_nets $lo $hi
  set center_row [expr {int(floor(($y - $core_lly) / $row_height))}]
  set first_row [expr {$center_row - $spare_island_rows / 2}]
  for {set row 0} {$row < $spare_island_rows} {incr row} {
    set row_y [expr {round($core_lly * $dbu) + ($first_row + $row) * $row_dbu}]
    set width [lindex $row_widths $row]
    set cursor [expr {round($x * $dbu) - $width / 2}]
    set cursor [expr {$cursor - $cursor % $site_dbu}]
    foreach cell [lindex $row_cells $row] {
      lassign $cell kind index master cell_width
      set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
      set slot [spare_slot $row_y $cursor $cell_width]
      if {$slot eq ""} {
        error "island $island has no room in the row at [expr {$row_y / double($dbu)}] um"
      }
      lassign $slot cell_x orient
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cell_x [expr {$cell_x + $cell_width}]]
      set cursor [expr {$cell_x + $cell_width + $site_dbu}]

      # ties
      if {$kind eq "tie"} {
        [$inst findITerm LO] connect $lo
        [$inst findITerm HI] connect $hi
      } else {
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          [$inst findITerm [$mterm getName]] connect [expr {[$mterm getName] eq "RESET_B" ? $hi : $lo}]
        }
      }
      if {$kind ne "flop"} {
        lappend dont_touch_cells $inst
      }
      if {$kind ne "tie"} {
        incr spare_count
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
      }
    }
  }
}
global_connect

# marks last, since a dont_touch net takes no new connection
foreach inst $dont_touch_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts [format "spare cells: %d islands, %d spares of %.1f um2, %d tie cells" \
  [expr {[llength $spare_islands] / 3}] $spare_count $spare_area [expr {[llength $spare_islands] / 3}]]
