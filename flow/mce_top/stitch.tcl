source flow/mce_top/common.tcl
read_stage place
read_sdc constraints/mce_top/flow.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_west [[$block findInst u_slice0] getBBox]
set slice_east [[$block findInst u_slice2] getBBox]
set slice_north [[$block findInst u_slice1] getBBox]
set channel_middle [expr {([$slice_west xMax] + [$slice_east xMin]) / 2}]
set spine_middle [expr {([$slice_west yMax] + [$slice_north yMin]) / 2}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain is a loop from its pins under the channel, out along the south half of the spine and back along the
# north half. Chain 16 takes the flops west of the channel's middle, chain 17 those east of it.
set sides {16 {} 17 {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  set chain [expr {$x < $channel_middle ? 16 : 17}]
  set reach [expr {abs($x - $channel_middle)}]
  set key [expr {$y < $spine_middle ? $reach : 1e9 - $reach}]
  dict lappend sides $chain [list $key [$inst getName] $inst]
}
set chains {}
foreach chain {16 17} {
  dict set chains $chain [lmap entry [lsort -real -index 0 [dict get $sides $chain]] { lindex $entry 2 }]
}

# A synchronizer's second stage follows its first, so that the first stage's output feeds one flop only.
foreach chain {16 17} {
  foreach first [dict get $chains $chain] {
    if {![string match *stage1_q* [$first getName]]} continue
    set net [[$first findITerm Q] getNet]
    set second ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} { error "no second stage behind [$first getName]" }
    foreach other {16 17} {
      set index [lsearch -exact [dict get $chains $other] $second]
      if {$index >= 0} { dict set chains $other [lreplace [dict get $chains $other] $index $index] }
    }
    set order [dict get $chains $chain]
    set index [lsearch -exact $order $first]
    dict set chains $chain [linsert $order [expr {$index + 1}] $second]
  }
}

# stitch
set report [open $build/reports/chains.txt w]
foreach chain {16 17} {
  set order [dict get $chains $chain]
  if {[llength $order] > 1000} { error "chain $chain holds [llength $order] flops, over 1,000" }
  if {[string match *stage1_q* [[lindex $order end] getName]]} { error "chain $chain ends on a synchronizer's first stage" }

  set in_buffer [insert_port_buffer scan_in\[$chain\] sg13g2_buf_4]
  set previous [[$in_buffer findITerm X] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block [$inst getName]_scan] }
    set previous [$q getNet]
    puts $report "$chain [$inst getName]"
  }

  # the RTL ties the chain's output low
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$driver getName]" }
    odb::dbInst_destroy $driver
  }
  set out_buffer [insert_port_buffer scan_out\[$chain\] sg13g2_buf_4]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  puts "stitch: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

estimate_parasitics -placement
repair_design -match_cell_footprint -max_wire_length $::max_wire_length
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage stitch
report_cell_counts $build/reports/stitch_cells.txt
