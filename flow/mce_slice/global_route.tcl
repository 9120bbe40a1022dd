source flow/mce_slice/libraries.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/mce_slice/flow.sdc
set_flow_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# diodes on the inputs
# The abstract that the top routes against carries no antenna values, so each input net gets a diode here, beside
# its pin, against whatever metal the top adds to it.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], 10 * $units), [[$block getDieArea] xMax] - 12 * $units)}]
  set y [expr {min(max([$box yMin], 10 * $units), [[$block getDieArea] yMax] - 12 * $units)}]
  set inst [odb::dbInst_create $block $diode "input_diode_[incr diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "input diodes: $diodes"
detailed_placement
global_connect

# layers and adjustments
# Metal2 is the most crowded layer on this kit, and adjustments of 0.65, 0.5 and 0.15 route in under half the
# time of a flat 0.2. Metal1 carries the rails and serves only for pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file mkdir $build/reports
global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
foreach corner $corners {
  puts "global route, $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

# repair on global-route parasitics
# Extraction put two SRAM address pins 16 ps over their 0.595 ns slew limit after a repair to the limit, and the
# fast corner's hold 6 ps short on the vin_addr inputs after a margin of 50 ps, so both repairs keep more margin.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# rebuffer chains
# Setup repair can string dozens of rebuffer cells on one side path, whose delay the incremental route then shows
# to be far longer than the repair assumed (33 in a row left the derivative's slice at -1.32 ns). Where
# MCE_REBUFFER_CHAIN names a length, longer chains are taken out and setup is repaired again without buffering.
if {[info exists ::env(MCE_REBUFFER_CHAIN)] && $::env(MCE_REBUFFER_CHAIN) ne ""} {
  set chained {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[$inst findITerm A] getNet]
    set source NULL
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal]} { set source [$pin getInst] }
    }
    if {$source ne "NULL" && [string match rebuffer* [$source getName]] && [llength [$driver getITerms]] == 2} continue
    set chain [list $inst]
    set next $inst
    while 1 {
      set loads {}
      foreach pin [[[$next findITerm X] getNet] getITerms] {
        if {[$pin isInputSignal]} { lappend loads [$pin getInst] }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      set next [lindex $loads 0]
      lappend chain $next
    }
    if {[llength $chain] > $::env(MCE_REBUFFER_CHAIN)} {
      incr chains
      foreach buffer $chain { lappend chained [$buffer getName] }
    }
  }
  puts "rebuffer chains longer than $::env(MCE_REBUFFER_CHAIN): $chains, [llength $chained] buffers"
  if {[llength $chained] > 0} {
    # The removal updates the parasitics of the merged nets, which from the global routes stopped on their old
    # segments (GRT-0267, disconnected segments), so it runs on placement estimates. The nets are then routed anew:
    # an incremental route around the removal ended with overflow.
    estimate_parasitics -placement
    remove_buffers {*}$chained
    detailed_placement
    global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/congestion_rebuffer_chains.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -skip_last_gasp -skip_buffering
    repair_timing -hold -hold_margin 0.1
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/congestion_rebuffer_repair.rpt
  }
}

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
foreach corner $corners {
  puts "after repair, $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -fields {slew cap fanout}

write_db $build/grt.odb
