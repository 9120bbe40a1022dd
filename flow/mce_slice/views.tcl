source flow/mce_slice/libraries.tcl
if {[llength $corners] != 1} { error "a timing view is written with exactly one corner loaded, not $corners" }
set corner [lindex $corners 0]

set source [expr {[info exists ::env(SLICE_VIEW_SOURCE)] ? $::env(SLICE_VIEW_SOURCE) : "place"}]
read_db $build/$source.odb
set slice_abstract_view 1
# The flow's constraints leave scan_en and test_mode free, so the view keeps the scan arcs that the top's shift mode
# times, next to the functional ones. Its arcs belong to the pin clk, so one clock gives each of them once.
read_sdc constraints/mce_slice/flow.sdc
delete_clock [get_clocks scan_clk]
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name mce_slice_$corner -cell_name mce_slice $build/views/mce_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mce_slice.lef
}
