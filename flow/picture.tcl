source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Cells under a few pixels are not drawn, so the die takes about 3,200 pixels.
# Supply straps are hidden so that the cells show.
set resolution [expr {$die_urx / 3200.0}]
set options {
  {Nets/Power} false
  {Nets/Ground} false
  {Instances/Physical/Welltap} false
  {Instances/Physical/Fill cell} false
}

# the congestion view is the wire demand that the placement alone implies
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]
if {$view eq "congestion"} {
  lappend options {Heat Maps/Estimated Congestion (RUDY)} true {Nets/Signal} false
}

set arguments {}
foreach {control visible} $options {
  lappend arguments -display_option [list $control $visible]
}
save_image -resolution $resolution {*}$arguments [file normalize $::env(PICTURE_PNG)]
