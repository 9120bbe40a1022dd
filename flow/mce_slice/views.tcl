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
set_flow_rc
if {$source eq "final"} {
  read_flow_spef $build/final.spef
} elseif {$source eq "place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

file mkdir $build/views
set liberty $build/views/mce_slice_$corner.lib
write_timing_model -library_name mce_slice_$corner -cell_name mce_slice $liberty.part
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mce_slice.lef
  write_def $build/views/mce_slice_source.def
}

# check arcs with the derates, where MCE_VIEW_OCV is set
if {[info exists ::env(MCE_VIEW_OCV)] && $::env(MCE_VIEW_OCV) eq "1"} {
  source flow/view_ocv.tcl
  set arcs [view_check_arcs clk core_clk]
  set in [open $liberty.part]
  set text [view_apply_derates [read $in] $arcs]
  close $in
  set out [open $liberty.part w]
  puts -nonewline $out $text
  close $out
}
file rename -force $liberty.part $liberty
