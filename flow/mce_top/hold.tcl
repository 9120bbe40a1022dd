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
# A slice's output budget lets its data change 0.05 ns before the slice's early clock, its mean register insertion
# less 5%, and the top must hold what the budget allows, not only what the slice's view gives. With the derivative's
# insertion of about 2 ns, the top's hold on vout_data was up to 0.162 ns short of the budget at the slow corner
# (make views-lowpower, handoff_slice_placements). Where TOP_SLICE_OUTPUT_INSERTION gives the slice's mean insertion
# by corner, each endpoint behind a slice output is repaired again to the hold margin at which the budget holds with
# 0.05 ns to spare: the view's delay from clk to the pin less 0.95 times the insertion, less 0.05 ns. Endpoints are
# repaired in steps of 0.05 ns of margin, each step with every other hold check set aside. A single margin for all of
# them (0.35 ns) overshot: on the east slices, whose budgets held already, it pushed the setup side over its 2.2 ns.
if {[info exists ::env(TOP_SLICE_OUTPUT_INSERTION)] && $::env(TOP_SLICE_OUTPUT_INSERTION) ne ""} {
  set insertions [string map {: " "} $::env(TOP_SLICE_OUTPUT_INSERTION)]
  if {![dict exists $insertions $corner]} { error "hold: TOP_SLICE_OUTPUT_INSERTION gives no insertion at $corner" }
  set insertion [dict get $insertions $corner]
  set slice_outputs [get_pins -quiet u_slice*/vout_*]
  if {[llength $slice_outputs] == 0} { error "hold: no slice output pin vout_* found" }
  set end_margins [dict create]
  foreach pin $slice_outputs {
    set pin_name [get_full_name $pin]
    set clock_pin [get_pins [file dirname $pin_name]/clk]
    set clock_arrival [get_property $clock_pin arrival_min_rise]
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set margin [expr {$arrival - $clock_arrival - 0.95 * $insertion - 0.05}]
    if {$margin <= 0.1} continue
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $end_margins $end] || [dict get $end_margins $end] < $margin} {
        dict set end_margins $end $margin
      }
    }
  }
  set all_ends [concat [all_registers -data_pins] [all_registers -async_pins]]
  set top_margin 0.0
  dict for {end margin} $end_margins { set top_margin [expr {max($top_margin, $margin)}] }
  puts "hold: [dict size $end_margins] endpoints behind the slices' outputs need more than 0.1 ns, up to\
    [format %.3f $top_margin] ns (insertion $insertion ns at $corner)"
  for {set step 0.15} {$step < $top_margin + 0.05} {set step [expr {$step + 0.05}]} {
    set others {}
    set count 0
    foreach pin $all_ends {
      set name [get_full_name $pin]
      if {[dict exists $end_margins $name] && [dict get $end_margins $name] > $step - 0.05} {
        incr count
      } else {
        lappend others $pin
      }
    }
    if {$count == 0} continue
    puts "hold: $count endpoints repaired to a margin of [format %.2f $step] ns"
    set_false_path -hold -to $others
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $step -match_cell_footprint
    unset_path_exceptions -hold -to $others
    unset_path_exceptions -hold -to [all_outputs]
  }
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
