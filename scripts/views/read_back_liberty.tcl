source flow/settings.tcl

set liberty $::env(HANDOFF_LIBERTY)
read_liberty $liberty
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "$liberty holds [llength $cells] cells named $design"
}
set pins [get_lib_pins -quiet */$design/*]
if {![llength $pins]} {
  error "$liberty: cell $design has no pins"
}
puts "[file tail $liberty]: [get_full_name $cells] with [llength $pins] pins"
