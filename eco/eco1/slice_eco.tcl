source flow/mce_slice/libraries.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD)

read_db $base/final.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# inputs of the zero test moved from bits 8 and 9 to bit 10, as planned on the release 1.0 netlist
set eco_moves {}
source $out/eco_plan.tcl
if {![llength $eco_moves]} { error "slice_eco: the plan holds no move" }

# The clock nets' non-default rule is set aside while routing and given back afterwards. With it, the router reads
# the released clock wiring as 126 spacing faults of that rule, which the technology's rules don't have, and
# reroutes 74 nets that the change doesn't touch (slice, in a trial on the unchanged release 1.0 database);
# without it, it leaves every wire there as it is.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# The fill goes before routing and is laid again after it, by the release 1.0 flow's command on the same gaps, so it
# comes back as it was.
remove_fillers
global_route -start_incremental
set touched {}
foreach move $eco_moves {
  lassign $move inst_name pin_name old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "slice_eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  set old [$block findNet $old_name]
  set new [$block findNet $new_name]
  if {$old eq "NULL" || $new eq "NULL"} { error "slice_eco: no net $old_name or $new_name" }
  if {[$iterm getNet] ne $old} { error "slice_eco: $inst_name/$pin_name is not on $old_name" }
  $iterm disconnect
  $iterm connect $new
  foreach net [list $old $new] {
    if {$net ni $touched} { lappend touched $net }
  }
  puts "slice_eco: $inst_name/$pin_name from $old_name to $new_name"
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "slice_eco: [llength $touched] nets routed again"

file mkdir $out/reports
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
if {![design_is_routed]} { error "slice_eco: unrouted nets left" }
foreach {net rule} $rules { $net setNonDefaultRule $rule }
set file [open $out/reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} { error "slice_eco: $violations routing violations left, see eco_drc.rpt" }
if {[check_antennas -report_file $out/reports/eco_antennas.rpt]} { error "slice_eco: antenna violations, see eco_antennas.rpt" }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# wires that the router wrote anew in place get their release 1.0 form back in eco/eco1/finish.tcl
write_db $out/routed.odb
write_def $out/routed.def
