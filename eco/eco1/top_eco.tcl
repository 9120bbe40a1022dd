source flow/mce_top/common.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD)
read_views slow
read_db $base/final.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0

# the new identifier's cells and connections, as planned on the release 1.0 netlist and DEF
set eco_cells {}
set eco_connections {}
set eco_moves {}
source $out/eco_plan.tcl
if {[llength $eco_cells] != 3 || ![llength $eco_moves]} { error "top_eco: the plan is incomplete" }

set touched {}
proc touch {net} {
  global touched
  if {$net ni $touched} { lappend touched $net }
}

# Each cell takes the sites of the fill cells that the plan names, which add up to its width exactly, so no
# other cell moves.
set fill_sites {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set fill_sites [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
  }
}
# The clock nets' non-default rule is set aside while routing and given back afterwards, so that the router leaves
# their released wiring alone (slice_eco.tcl gives the reason).
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# The fill goes before routing and is laid again after it around the new cells, by the release 1.0 flow's command.
remove_fillers
global_route -start_incremental
foreach cell $eco_cells {
  lassign $cell name master_name x y orient fills
  set master [[ord::get_db] findMaster $master_name]
  set width 0
  foreach fill_name $fills {
    if {![dict exists $fill_sites $fill_name]} { error "top_eco: $fill_name is no fill cell" }
    incr width [lindex [dict get $fill_sites $fill_name] 2]
  }
  if {$width != [$master getWidth]} { error "top_eco: the fill of $name is $width wide, the cell [$master getWidth]" }
  lassign [dict get $fill_sites [lindex $fills 0]] fill_x fill_y
  if {$fill_x != $x || $fill_y != $y} { error "top_eco: $name is not at its fill's place" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "top_eco: $name ($master_name) in place of $fills"
}

foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $net_name]} { error "top_eco: no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
  }
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  touch $net
}
foreach move $eco_moves {
  lassign $move inst_name pin_name old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "top_eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  set old [$block findNet $old_name]
  if {[$iterm getNet] ne $old} { error "top_eco: $inst_name/$pin_name is not on $old_name" }
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  touch $old
  puts "top_eco: $inst_name/$pin_name from $old_name to $new_name"
}
global_connect
check_placement -verbose

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "top_eco: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} { error "top_eco: unrouted nets left" }
foreach {net rule} $rules { $net setNonDefaultRule $rule }
set file [open $out/reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} { error "top_eco: $violations routing violations left, see eco_drc.rpt" }
if {[check_antennas -report_file $out/reports/eco_antennas.rpt]} { error "top_eco: antenna violations, see eco_antennas.rpt" }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# wires that the router wrote anew in place get their release 1.0 form back in eco/eco1/finish.tcl
write_db $out/routed.odb
write_def $out/routed.def
