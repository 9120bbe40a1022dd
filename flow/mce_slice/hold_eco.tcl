source flow/mce_slice/libraries.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/mce_slice/flow.sdc
set_flow_rc
read_flow_spef $build/route.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

foreach corner $corners {
  puts "routed, before hold repair, $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
}

# Slew and hold repaired on global-route parasitics came out worse on the routed wires (a macro address pin 23 ps
# over its slew limit, input hold 90 ps short of its margin), so both are repaired once more on the extracted
# layout. Only the new and resized cells move, and only their nets are routed again. The slew margin is 25%,
# because sign-off's slow corner takes the extracted capacitance times 1.12, and with 10% slice run 8 left a
# macro address pin at 0.611 ns against its 0.595 ns limit.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -hold -hold_margin 0.05

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "hold cells added or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
global_connect

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets left"
}
check_placement -verbose

write_db $build/eco.odb
