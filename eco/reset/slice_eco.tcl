source flow/mce_slice/libraries.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD)

read_db $base/final.odb
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "slice_eco: [$inst getName]/$pin is not connected" }
  $iterm getNet
}

proc new_inst {master_name name x y} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "slice_eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "slice_eco: $name exists already" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "slice_eco: net $name exists already" }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "slice_eco: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# the port or cell at the root of a buffer tree
proc tree_root {net} {
  for {set level 0} {$level < 40} {incr level} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The net of one kind (the clock leaves or the scan enables, found by the flops' pins of that name) from the same
# root as the one given, whose driver is nearest to x y and which can take two more loads within the fanout limit
# of 8.
proc spare_net {pin same x y} {
  global block
  set best {}
  set best_distance {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    set driver {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads > 6 || [tree_root $net] ne [tree_root $same]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "slice_eco: no $pin net with room for two loads" }
  return $best
}

# The clock nets' non-default rule is set aside while routing and given back afterwards, as in release 1.1's ECO,
# so that the router leaves the clock wiring that the change doesn't touch as it is.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

remove_fillers
global_route -start_incremental

# In each collar two flops without reset follow collar_en_q, and an OR of the three takes collar_en_q's place at
# the gate that drives BIST_EN. The flops join the scan chain right behind collar_en_q, whose Q is both their D and
# their scan input, so the chain only grows by two flops a collar.
set touched {}
set added {}
foreach collar {u_ref u_acc_i u_acc_q} {
  set enable_flop [$block findInst "$collar/collar_en_q\$_DFF_PN0_"]
  if {$enable_flop eq "NULL"} { error "slice_eco: no collar_en_q flop in $collar" }
  set enable [pin_net $enable_flop Q]
  lassign [$enable_flop getLocation] x y
  # Each leaf buffer and scan enable buffer drives 8 loads at most, and collar_en_q's own had none to spare in a
  # trial on release 1.0, so the hold flops take the nearest that have.
  set clock [spare_net CLK [pin_net $enable_flop CLK] $x $y]
  set scan_enable [spare_net SCE [pin_net $enable_flop SCE] $x $y]
  if {[tree_root $clock] eq "" || [tree_root $scan_enable] eq ""} { error "slice_eco: $collar: no root of its clock or scan enable" }
  set next_scan {}
  set enable_gate {}
  foreach iterm [$enable getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next_scan $iterm }
    if {[string match sg13g2_or2_* [$master getName]]} { lappend enable_gate $iterm }
  }
  if {[llength $next_scan] != 1} { error "slice_eco: $collar/collar_en_q feeds [llength $next_scan] scan inputs" }
  if {[llength $enable_gate] != 1} { error "slice_eco: $collar/collar_en_q feeds [llength $enable_gate] OR gates" }

  set tie_net [new_net "$collar/collar_en_hold_high"]
  set hold_nets [list [new_net "$collar/collar_en_hold_q\\\[0\\\]"] [new_net "$collar/collar_en_hold_q\\\[1\\\]"]]
  set any_net [new_net "$collar/collar_en_any"]
  set tie [new_inst sg13g2_tiehi "$collar/collar_en_hold_tie" $x $y]
  connect $tie L_HI $tie_net
  set previous $enable
  foreach bit {0 1} {
    set flop [new_inst sg13g2_sdfrbpq_1 "$collar/collar_en_hold_q\\\[$bit\\\]\$_DFF_P_" $x $y]
    connect $flop CLK $clock
    connect $flop RESET_B $tie_net
    connect $flop D $previous
    connect $flop SCD $previous
    connect $flop SCE $scan_enable
    connect $flop Q [lindex $hold_nets $bit]
    set previous [lindex $hold_nets $bit]
    lappend added $flop
  }
  set any [new_inst sg13g2_or3_1 "$collar/collar_en_any_or" $x $y]
  connect $any A $enable
  connect $any B [lindex $hold_nets 0]
  connect $any C [lindex $hold_nets 1]
  connect $any X $any_net
  lappend added $tie $any

  set next_scan [lindex $next_scan 0]
  $next_scan disconnect
  $next_scan connect [lindex $hold_nets 1]
  set enable_gate [lindex $enable_gate 0]
  $enable_gate disconnect
  $enable_gate connect $any_net
  puts "slice_eco: $collar: hold flops after [$enable_flop getName] on [$clock getName] and [$scan_enable getName],\
    scan on to [[$next_scan getInst] getName], [[$enable_gate getInst] getName]/[[$enable_gate getMTerm] getName]\
    on $collar/collar_en_any"
  foreach net [list $enable $clock $scan_enable] {
    if {$net ni $touched} { lappend touched $net }
  }
}

# only the new cells move while they are legalized
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "slice_eco: %s at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "slice_eco: [llength $added] cells added, [llength $touched] nets routed again besides the new ones"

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

write_db $out/routed.odb
write_def $out/routed.def
