source flow/mce_top/common.tcl
read_stage route
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# gates near the antenna limit
# OpenROAD's checker read 199.58 on a gate that the strict deck put at 203.4 (top run 4), so every gate within 10% of
# a cumulative-area limit gets a diode beside it.
set report $build/reports/antenna_eco_before.rpt
check_antennas -verbose -report_file $report
set close {}
set pin ""
set limit_share 0.9
set lines [split [read [set file [open $report]]] \n]
close $file
foreach line $lines {
  if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
    set pin [list $inst_name $pin_name]
  } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    set cumulative $ratio
  } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
    if {$pin ne "" && $required > 0 && $cumulative > $limit_share * $required && $pin ni $close} {
      lappend close $pin
    }
  }
}
if {![llength [lsearch -all -inline -regexp $lines {Pin:}]]} { error "antenna_eco: $report lists no pin" }
puts "antenna_eco: [llength $close] gates within [expr {round((1 - $limit_share) * 100)}]% of the limit"

# diodes beside them
# Fill cells within 6 um of each gate make room, the diode goes on the gate's right, and only the diodes are
# legalized. The fill is laid again afterwards.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
global_route -start_incremental
set touched {}
set diodes {}
foreach pin $close {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "antenna_eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {![string match sg13g2_fill_* [[$other getMaster] getName]]} continue
    set fill [$other getBBox]
    if {[$fill yMin] != [$box yMin]} continue
    if {[$fill xMax] < [$box xMin] - 6 * $dbu || [$fill xMin] > [$box xMax] + 6 * $dbu} continue
    odb::dbInst_destroy $other
  }
  set diode [odb::dbInst_create $block $diode_master antenna_eco_[llength $diodes]]
  [$diode findITerm A] connect $net
  $diode setOrient [$inst getOrient]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  if {$net ni $touched} { lappend touched $net }
  puts "antenna_eco: [$diode getName] beside $inst_name/$pin_name on [$net getName]"
}

foreach inst [$block getInsts] {
  if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# touched nets routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/antenna_eco_drc.rpt -verbose 1
if {![design_is_routed]} { error "antenna_eco: unrouted nets left" }
check_antennas -report_file $build/reports/antenna_eco_after.rpt
write_stage eco
