source flow/mce_slice/libraries.tcl
if {[llength $corners] != 1} { error "a timing view is written with exactly one corner loaded, not $corners" }
set corner [lindex $corners 0]

set source [expr {[info exists ::env(SLICE_VIEW_SOURCE)] ? $::env(SLICE_VIEW_SOURCE) : "final"}]
read_db $build/$source.odb
set slice_abstract_view 1
# After the tree the clocks are propagated and the port delays count from the registers' mean arrival.
if {$source ne "place"} {
  set ::clock_tree_built 1
}
# The flow's constraints leave scan_en and test_mode free, so the view keeps the scan arcs that the top's shift mode
# times, next to the functional ones.
read_sdc constraints/mce_slice/flow.sdc
source $platform/setRC.tcl
if {$source eq "final"} {
  read_spef $build/final.spef
} elseif {$source eq "place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

file mkdir $build/views
write_timing_model -library_name mce_slice_$corner -cell_name mce_slice $build/views/mce_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mce_slice.lef
  write_def $build/views/mce_slice_source.def
}
