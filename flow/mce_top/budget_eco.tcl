source flow/mce_top/common.tcl
read_stage eco_timing slow
set db [ord::get_db]
set block [ord::get_db_block]

# A delay cell in front of every register that takes a listed slice output, where the slice's output budget at its
# placement in the top reads under its minimum in sign-off timing. The hold stage aims at that budget from placement
# estimates, so a pin can still come out a few ps short once the top is routed and extracted.
set master [$db findMaster sg13g2_dlygate4sd1_1]
set added {}
foreach pin $::env(TOP_BUDGET_HOLD_PINS) {
  if {![regexp {^([^/]+)/(.+)$} $pin -> instance_name pin_name]} { error "budget_eco: $pin is no instance pin" }
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} { error "budget_eco: no instance $instance_name" }
  set iterm [$instance findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "budget_eco: $pin is not connected" }
  set net [$iterm getNet]
  set loads [lmap load [$net getITerms] {
    if {[$load isOutputSignal] || [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
    set load
  }]
  if {![llength $loads]} { error "budget_eco: $pin drives no register" }
  set step 0
  foreach load $loads {
    incr step
    set name "[string map {/ _ \[ _ \] {}} $pin]_hold_$step"
    set delay [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_delayed]
    if {$delay eq "NULL" || $delayed eq "NULL"} { error "budget_eco: $name exists already" }
    $delay setLocation {*}[[$load getInst] getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $load disconnect
    $load connect $delayed
    lappend added $delay
    puts "budget_eco: $name in front of [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}

# only the new cells move while they are legalized, and only their nets are routed again
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "budget_eco: %s at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/budget_eco_drc.rpt -verbose 1
if {![design_is_routed]} { error "budget_eco: unrouted nets left" }
set file [open $build/reports/budget_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} { error "budget_eco: $violations routing violations left, see budget_eco_drc.rpt" }
if {[check_antennas -report_file $build/reports/budget_eco_antennas.rpt]} {
  error "budget_eco: antenna violations, see budget_eco_antennas.rpt"
}
write_db $build/eco_budget.odb
write_def $build/eco_budget.def
