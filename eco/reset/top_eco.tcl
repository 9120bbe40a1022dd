source flow/mce_top/common.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD)
read_views slow
read_db $base/final.odb
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0

proc new_inst {master_name name x y} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "top_eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "top_eco: $name exists already" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "top_eco: net $name exists already" }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "top_eco: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# the port's own buffer and the net on its core side
proc port_buffer {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "top_eco: no port $port" }
  set buffers [lmap iterm [[$bterm getNet] getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }]
  if {[llength $buffers] != 1} { error "top_eco: port $port has [llength $buffers] buffers" }
  return [lindex $buffers 0]
}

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
set touched {}
set added {}

# The AXI reset pin lowers BVALID and RVALID through an sg13g2_nor2_2 of the pin and test_mode and an
# sg13g2_nor2b_2 of it and the valid, both in front of each output buffer, so that the path from pin to pin stays
# within the reset bound of one core period less the output budget (0.533 ns at 120 MHz). The NORs take the pin
# through a buffer of their own, because the pin's input buffer also drives the reset synchronizers 900 um away. On
# the 120 MHz grade the path took 0.726 ns through that buffer, an OR and an AND, and 0.534 ns with one NOR for
# both valids behind an sg13g2_buf_8. An a21o with test_mode on its own AND was faster, but test_mode's constant then
# no longer blocks the pin's path in shift, where the path missed by 12 ns. Sign-off wants a buffer between a port and
# its logic.
set reset_net [[$block findBTerm axi_aresetn] getNet]
lassign [[port_buffer axi_aresetn] getLocation] x y
set reset_buffered [new_net valid_reset]
set reset_buffer [new_inst sg13g2_buf_4 valid_reset_buffer $x $y]
connect $reset_buffer A $reset_net
connect $reset_buffer X $reset_buffered
lappend added $reset_buffer
lappend touched $reset_net

# test_mode is tapped where it reaches u_slice0's pin on the spine and runs west along the spine and south down the
# rows beside the west edge, through a buffer every 350 um or less, the last one beside the output buffers. It is a constant in
# every sign-off mode, so the chain only has to meet the slew and antenna limits. The buffers are sg13g2_buf_8 for the
# gate area of their input: in trials a run of about 300 um on Metal2 left an sg13g2_buf_2 input at an antenna ratio
# of 281 against 200 (120 MHz grade), and 344 um an OR's input at 383 with a diode beside it (release 1.1).
set slice_pin [[$block findInst u_slice0] findITerm test_mode]
set test_net [$slice_pin getNet]
set test_driver [lindex [lmap iterm [$test_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
if {$test_driver eq ""} { error "top_eco: u_slice0/test_mode has no driver" }
lassign [[$test_driver getInst] getLocation] test_x test_y
set west_x [expr {[lindex [[$block findInst u_slice0] getLocation] 0] / 2}]
set length [expr {abs($test_x - $west_x) + abs($test_y - $y)}]
set steps [expr {int(ceil($length / 350000.0))}]
set previous $test_net
for {set step 1} {$step <= $steps} {incr step} {
  set distance [expr {$step * $length / $steps}]
  if {$distance <= abs($test_x - $west_x)} {
    set buffer_x [expr {$test_x - $distance}]
    set buffer_y $test_y
  } else {
    set buffer_x $west_x
    set buffer_y [expr {$test_y - ($distance - abs($test_x - $west_x))}]
  }
  set net [new_net valid_test_mode_$step]
  set buffer [new_inst sg13g2_buf_8 valid_test_mode_buffer_$step $buffer_x $buffer_y]
  connect $buffer A $previous
  connect $buffer X $net
  lappend added $buffer
  set previous $net
}
lappend touched $test_net

# Each valid's net comes 900 um from the register file and ended at the output buffer's sg13g2_buf_4 input. On the
# 120 MHz grade its new loads stood over the antenna ratio there, so the net now ends at an sg13g2_buf_8 in front of
# its gate, whose input gate area is the larger.
foreach port {s_axi_bvalid s_axi_rvalid} {
  set output_buffer [port_buffer $port]
  set input [$output_buffer findITerm A]
  set long_net [$input getNet]
  lassign [$output_buffer getLocation] x y
  set valid_net [new_net ${port}_valid]
  set valid_buffer [new_inst sg13g2_buf_8 ${port}_valid_buffer $x $y]
  connect $valid_buffer X $valid_net
  set disable_net [new_net ${port}_disable]
  set disable [new_inst sg13g2_nor2_2 ${port}_disable_nor $x $y]
  connect $disable A $reset_buffered
  connect $disable B $previous
  connect $disable Y $disable_net
  set gated_net [new_net ${port}_gated]
  set gate [new_inst sg13g2_nor2b_2 ${port}_gate $x $y]
  connect $gate A $disable_net
  connect $gate B_N $valid_net
  connect $gate Y $gated_net
  $input disconnect
  $input connect $gated_net
  connect $valid_buffer A $long_net
  lappend added $valid_buffer $disable $gate
  lappend touched $long_net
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
  puts [format "top_eco: %s at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "top_eco: [llength $added] cells added, nets routed again besides the new ones: [lmap net $touched {$net getName}]"

file mkdir $out/reports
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

write_db $out/routed.odb
write_def $out/routed.def
