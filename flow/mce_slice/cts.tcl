source flow/mce_slice/libraries.tcl

read_db $build/place.odb
set_flow_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The tree is built for core_clk alone. The full constraints are read once it stands, so that the port delays
# count from the registers' mean arrival and no delay of the ideal clock is left beside them.
source constraints/grade.tcl
create_clock -name core_clk -period $core_period [get_ports clk]

# macro clock pins off the register tree
# The SRAM inputs need about 1 ns of hold at the slow corner, so the macros are clocked from a branch of their
# own that leaves the root ahead of the register tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[string match *CLK [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      dict lappend macro_clock_pins $inst $pin
      $pin disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength [concat {*}[dict values $macro_clock_pins]]]"

# register tree
# Liberty allows a fanout of 8 on every IHP cell, clock buffers included, so leaf clusters hold 8 sinks at most.
# Left to itself the builder drives every leaf cluster with sg13g2_buf_16. Where SLICE_CTS_SINK_BUFFER names a
# smaller buffer, the leaves get that one: the derivative's 216 buf_16 leaves drew 4.9 mW of its 50.0 mW, and buf_4
# leaves would draw 1.6 mW at 115 ps of clock slew, against 111 ps (runs/lowpower_7_clock_leaves.rst).
set sink_buffer {}
if {[info exists ::env(SLICE_CTS_SINK_BUFFER)] && $::env(SLICE_CTS_SINK_BUFFER) ne ""} {
  set sink_buffer [list -sink_clustering_buffer $::env(SLICE_CTS_SINK_BUFFER)]
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets {*}$sink_buffer

# macro branch
# The branch leaves the clk pin through one strong buffer and runs down the middle of the slice and along the macro
# row with a repeater every 400 um or so. A bare trunk gave the macros 1 ns of wire delay, and buf_8 repeaters every
# 220 um were slower than these.
proc repeaters {net from to step prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$i]
    set output [odb::dbNet_create $block ${prefix}_net_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round(($x0 + ($x1 - $x0) * $i / $count) * $units)}] \
      [expr {round(($y0 + ($y1 - $y0) * $i / $count) * $units)}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

set clock_port [$block findBTerm clk]
set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[$clock_box xMin] / double($units)}]
set root_y [expr {[$clock_box yMin] / double($units) - 30}]
set trunk [odb::dbNet_create $block macro_clock_trunk]
$trunk setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_root]
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm X] connect $trunk
$root setLocation [expr {round($root_x * $units)}] [expr {round($root_y * $units)}]
$root setPlacementStatus PLACED

set row_y 0.0
set macro_rows {}
dict for {macro pins} $macro_clock_pins {
  set macro_y 0.0
  foreach pin $pins {
    set macro_y [expr {max($macro_y, [[$pin getBBox] yMax] / double($units) + 14)}]
  }
  dict set macro_rows $macro $macro_y
  set row_y [expr {max($row_y, $macro_y)}]
}

# With the banks in more than one row, the spine runs down past each row, nearest first, and each macro's branch
# leaves it at its own row.
set row_heights [lsort -real -decreasing -unique [dict values $macro_rows]]
if {[llength $row_heights] == 1} {
  set spine [repeaters $trunk [list $root_x $root_y] [list $root_x $row_y] 400 macro_clock_spine]
} else {
  set row_spines {}
  set spine $trunk
  set spine_y $root_y
  set row_index 0
  foreach height $row_heights {
    set spine [repeaters $spine [list $root_x $spine_y] [list $root_x $height] 400 macro_clock_spine_$row_index]
    dict set row_spines $height $spine
    set spine_y $height
    incr row_index
  }
}

# Names hold no hierarchy divider, because the SPEF reader would take the part before it for an instance. The
# bank's name is added only where a wrapper holds more than one macro.
set wrapper_macros {}
dict for {macro pins} $macro_clock_pins {
  dict lappend wrapper_macros [lindex [split [$macro getName] ./] 0] $macro
}

dict for {macro pins} $macro_clock_pins {
  set wrapper [lindex [split [$macro getName] ./] 0]
  set prefix macro_clock_$wrapper
  if {[llength [dict get $wrapper_macros $wrapper]] > 1} {
    append prefix _[lindex [split [$macro getName] ./] end]
  }
  set macro_y [dict get $macro_rows $macro]
  set x 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
  set x [expr {$x / [llength $pins]}]
  if {[llength $row_heights] == 1} {
    set net [repeaters $spine [list $root_x $row_y] [list $x $row_y] 400 $prefix]
  } else {
    set net [repeaters [dict get $row_spines $macro_y] [list $root_x $macro_y] [list $x $macro_y] 400 $prefix]
  }
  foreach pin $pins {
    $pin connect $net
  }
}
detailed_placement

# full constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/mce_slice/flow.sdc
estimate_parasitics -placement

source flow/mce_slice/macro_tap.tcl

# The macro branch alone leaves the registers too little lead at the slow corner, so buffers go in ahead of the
# register tree's root until the tap reaches 0.95 ns, which keeps 0.15 ns for the routed wires.
set tree_root NULL
foreach pin [[$clock_port getNet] getITerms] {
  if {[[$pin getInst] getName] ne "macro_clock_root"} { set tree_root $pin }
}
set delay_master [$db findMaster sg13g2_buf_8]
set delay_y $root_y
set delays 0
while {[macro_tap slow] < 0.95 && $delays < 8} {
  set net [$tree_root getNet]
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$delays]
  set output [odb::dbNet_create $block clock_delay_net_$delays]
  $output setSigType CLOCK
  $tree_root disconnect
  $tree_root connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round(($root_x - 20) * $units)}] [expr {round($delay_y * $units)}]
  $buffer setPlacementStatus PLACED
  set tree_root [$buffer findITerm A]
  set delay_y [expr {$delay_y - 15}]
  incr delays
  estimate_parasitics -placement
}
puts "clock delay buffers ahead of the register tree: $delays"
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
  macro_tap $corner 1
}

# before repair
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "direction == input"]
foreach corner $corners {
  puts "before repair, $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
  report_checks -path_delay min -to $macro_pins -scenes $corner -format end -group_path_count 3
}

# setup, then hold with delay cells
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
foreach corner $corners {
  puts "after repair, $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
  report_checks -path_delay min -to $macro_pins -scenes $corner -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_clock_skew

write_db $build/cts.odb
