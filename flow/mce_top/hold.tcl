source flow/mce_top/common.tcl
set corner $::env(TOP_HOLD_CORNER)
read_views $corner
read_db $build/$::env(TOP_HOLD_FROM).odb
set_flow_rc
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# hold at one corner
# Hold is repaired with 100 ps to spare. 30 ps was found to leave nothing at sign-off, and with 50 ps top run 3
# passed sign-off but missed hold by 22 ps in flat timing, on the stream and scan inputs: their budgets count from
# the mean clock arrival over every register, and flat, with the slices' registers counted, that mean lies earlier
# than at the top alone.
estimate_parasitics -placement

# The channel between the west and east slices holds only repeaters and clock buffers (specification, Top). Delay
# cells for the pickup registers beside it were legalised into its rows in the derivative's top (nine dlygate4sd3).
# Where TOP_CHANNEL_PLAIN is set, the cells already in the channel beside the slices are locked and those rows blocked
# while hold is repaired, so that new cells go to the spine.
set channel_blockages {}
set channel_locked {}
if {[info exists ::env(TOP_CHANNEL_PLAIN)] && $::env(TOP_CHANNEL_PLAIN) ne ""} {
  set block [ord::get_db_block]
  # the rows beside the slices; those between a slice and the die edge hold the port buffers of the test pins
  set slice_bottom {}
  set slice_top {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$slice_bottom eq "" || [$box yMin] < $slice_bottom} { set slice_bottom [$box yMin] }
    if {$slice_top eq "" || [$box yMax] > $slice_top} { set slice_top [$box yMax] }
  }
  set boxes {}
  foreach row [$block getRows] {
    if {![string match channel_* [$row getName]]} continue
    set box [$row getBBox]
    if {[$box yMin] < $slice_bottom || [$box yMax] > $slice_top} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} { error "hold: TOP_CHANNEL_PLAIN is set, but the floorplan has no channel rows" }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $inst setPlacementStatus LOCKED
        lappend channel_locked $inst
        break
      }
    }
  }
  foreach area $boxes {
    lappend channel_blockages [odb::dbBlockage_create $block {*}$area]
  }
  puts "hold: channel rows blocked ([llength $boxes] rows), [llength $channel_locked] cells in them locked"
}
repair_timing -hold -hold_margin 0.1 -match_cell_footprint

# The slices' outputs
# A slice's output budget lets its data change 0.05 ns before the slice's early clock (its mean insertion less 5%),
# and the top must hold what the budget allows, not only what the slice's view gives. With the derivative's 2.1 ns
# insertion, the top's hold on vout_data was up to 0.162 ns short of the budget at the slow corner (make
# views-lowpower, handoff_slice_placements). Where TOP_SLICE_OUTPUT_HOLD_MARGIN is set, the paths from the slices'
# output pins are repaired again to that hold margin, with every other hold check set aside for this repair alone.
if {[info exists ::env(TOP_SLICE_OUTPUT_HOLD_MARGIN)] && $::env(TOP_SLICE_OUTPUT_HOLD_MARGIN) ne ""} {
  set slice_outputs [get_pins -quiet u_slice*/vout_*]
  if {[llength $slice_outputs] == 0} { error "hold: no slice output pin vout_* found" }
  set output_end_names [dict create]
  foreach path [find_timing_paths -path_delay min -through $slice_outputs -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set output_end_names [get_full_name [get_property $path endpoint]] 1
  }
  if {[dict size $output_end_names] == 0} { error "hold: no path from the slices' outputs" }
  set other_ends {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if {![dict exists $output_end_names [get_full_name $pin]]} { lappend other_ends $pin }
  }
  puts "hold: [dict size $output_end_names] endpoints after the slices' outputs repaired to a hold margin of\
    $::env(TOP_SLICE_OUTPUT_HOLD_MARGIN) ns, [llength $other_ends] other endpoints set aside"
  set_false_path -hold -to $other_ends
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $::env(TOP_SLICE_OUTPUT_HOLD_MARGIN) -match_cell_footprint
  unset_path_exceptions -hold -to $other_ends
  unset_path_exceptions -hold -to [all_outputs]
}
if {[llength $channel_blockages] > 0} {
  # a cell for a net at the channel's far end may lie 500 um from the spine
  detailed_placement -max_displacement {600 600}
} else {
  detailed_placement
}
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }
foreach inst $channel_locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
write_db $build/$::env(TOP_HOLD_TO).odb
report_stage_timing hold_$corner
