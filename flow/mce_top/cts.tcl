source flow/mce_top/common.tcl
read_stage stitch slow
read_sdc constraints/mce_top/flow.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan_clk straight to the root mux
# Port buffering put a buf_1 at the scan_clk pin, which would drive the whole TopMetal1 trunk up the channel. Both clock
# inputs reach the mux unbuffered, like clk, and the board's driver takes the trunk.
# The flow's SDC has no scan_clk, so wire repair may have added repeaters behind that buffer as well.
set scan_clk_buffers {}
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend scan_clk_buffers [$inst getName]
    lappend nets [[$inst findITerm X] getNet]
  }
}
if {[llength $scan_clk_buffers]} { remove_buffers {*}$scan_clk_buffers }
foreach port {clk scan_clk} {
  set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { [$iterm getInst] getName }]
  if {$loads ne "u_clock_mux.u_mux"} { error "$port drives $loads, not the root mux alone" }
}

# axi_clk_out off the gate while the tree is built
# The tree builder would take the port buffer for a macro sink and balance it against the register file. The
# forwarded clock gets its own chain of repeaters from the gate instead, laid below.
set gate [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
  [string match u_axi_clock_gate.* [$inst getName]] ? $inst : [continue]} }] 0]
set gate_net [[$gate findITerm GCLK] getNet]
set port_net [[$block findBTerm axi_clk_out] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set forward_input [$port_buffer findITerm A]
if {[$forward_input getNet] ne $gate_net} { error "axi_clk_out is not driven from the AXI clock gate" }
$forward_input disconnect

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set gate_net [[$gate findITerm GCLK] getNet]

# registers off the tree's branch nets
# The tree builder can wire a register straight to a branch net, beside the leaf buffers it drives. In the derivative's
# first top one hung on a level-4 net 546 um from its driver, at 174 ps of slew at the typical corner. Where
# TOP_SINKS_ON_LEAVES is set, such a register moves to the nearest leaf buffer on the same net with fewer than eight
# loads, or gets one of its own.
if {[info exists ::env(TOP_SINKS_ON_LEAVES)] && $::env(TOP_SINKS_ON_LEAVES) eq "1"} {
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_16]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set branch 0
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {[string match clkbuf_* [$inst getName]]} { set branch 1 }
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {!$branch || ![llength $sinks]} continue
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set nearest ""
      foreach leaf $leaves {
        # the kit's fanout limit of 8 binds the tree's leaves too
        if {[llength [[[$leaf findITerm X] getNet] getITerms]] > 8} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
      }
      if {$nearest eq ""} {
        set nearest [odb::dbInst_create $block $leaf_master clkbuf_sink_$moved]
        set leaf_net [odb::dbNet_create $block clknet_sink_$moved]
        $leaf_net setSigType CLOCK
        [$nearest findITerm A] connect $net
        [$nearest findITerm X] connect $leaf_net
        $nearest setLocation $sink_x [expr {$sink_y + round(8 * $dbu)}]
        $nearest setPlacementStatus PLACED
        lappend leaves $nearest
      }
      set leaf_net [[$nearest findITerm X] getNet]
      $sink disconnect
      $sink connect $leaf_net
      puts "cts: [[$sink getInst] getName] moved from [$net getName] to [$leaf_net getName]"
      incr moved
    }
  }
  puts "cts: $moved registers moved off branch nets"
}

# AXI clock root
# The tree builder places the root buffer of axi_clk near the register file, 2 mm from the gate, and an slgcp_1 gave
# 1.7 ns of slew into that wire. A buf_16 beside the gate drives it instead.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set axi_root [odb::dbInst_create $block $root_master axi_clock_root]
set axi_root_net [odb::dbNet_create $block axi_clock_root_net]
$axi_root_net setSigType CLOCK
foreach iterm [$gate_net getITerms] {
  if {[$iterm getInst] eq $gate} continue
  $iterm disconnect
  $iterm connect $axi_root_net
}
[$axi_root findITerm A] connect $gate_net
[$axi_root findITerm X] connect $axi_root_net
lassign [$gate getLocation] x y
$axi_root setLocation [expr {$x + round(10 * $dbu)}] $y
$axi_root setPlacementStatus PLACED

# AXI clock gate onto the register tree
# The tree builder hangs the gate on the slices' branch, whose timing follows the slices' insertion delay, and so the
# register file's clock lands far from the core's. The gate is moved to the register tree buffer nearest to it, behind
# as many buf_8 as make the register file's mean arrival meet the core's at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $times core_clk slow] * 1e9}
}
proc mean_latency {clock} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies mce_slice] $clock] {
    if {[dict exists $corners slow]} { lappend values [expr {[dict get $corners slow] * 1e9}] }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set gate_clock_pin [get_full_name [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]]
set behind_gate [expr {[mean_latency axi_clk] - [slow_arrival $gate_clock_pin]}]
set target [expr {[mean_latency core_clk] - $behind_gate}]
lassign [$gate getLocation] gate_x gate_y
set tap ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_*clock_root_regs [$inst getName]] && [$inst getName] ne "clkbuf_regs_0_core_clk"} continue
  lassign [$inst getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 300 * $dbu} continue
  set arrival [slow_arrival [$inst getName]/X]
  if {$arrival <= $target && ($tap eq "" || $arrival > $tap_arrival)} { set tap $inst; set tap_arrival $arrival }
}
if {$tap eq ""} { error "no register tree buffer within 300 um of the AXI clock gate arrives before [format %.3f $target] ns" }
set stage_delay 0.2
set stages [expr {int(round(($target - $tap_arrival) / $stage_delay))}]
set previous [[$tap findITerm X] getNet]
set delay_master [[ord::get_db] findMaster sg13g2_buf_8]
for {set index 0} {$index < $stages} {incr index} {
  set buffer [odb::dbInst_create $block $delay_master axi_clock_delay_$index]
  set net [odb::dbNet_create $block axi_clock_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  $buffer setLocation $gate_x [expr {$gate_y + round(8 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set previous $net
}
set mux [$block findInst u_clock_mux.u_mux]
set gate_clock [$gate findITerm CLK]
set old_clock_net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $previous
puts [format "cts: AXI clock gate moved to %s (%.3f ns) behind %d buf_8, aiming at %.3f ns" \
  [$tap getName] $tap_arrival $stages $target]

# slices against the top's registers
# The tree builder delays the slices' branch to meet the registers at the slices' clock pins, although the slices'
# own trees add their insertion delay behind those pins. Its delay chain is taken out, and buf_8 go in ahead of the
# register tree instead until the registers' mean arrival meets the slices' pins plus their insertion delay at the
# slow corner.
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
proc slice_lateness {} {
  estimate_parasitics -placement
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] core_clk] {
    if {[[[$pin instance] cell] name] eq "mce_slice"} { lappend pins [expr {[dict get $corners slow] * 1e9}] }
  }
  if {[llength $pins] != 4} { error "found [llength $pins] slice clock pins on core_clk" }
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  expr {$pin_mean + [lindex [slice_insertion slow] 0] - [mean_latency core_clk]}
}
set register_root [[$block findInst clkbuf_regs_0_core_clk] findITerm A]
lassign [[$mux getBBox] xMin] mux_x
set root_delays 0
while {[set lateness [slice_lateness]] > 0.1 && $root_delays < 20} {
  set buffer [odb::dbInst_create $block $delay_master register_root_delay_$root_delays]
  set net [odb::dbNet_create $block register_root_delay_net_$root_delays]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$register_root getNet]
  [$buffer findITerm X] connect $net
  $register_root disconnect
  $register_root connect $net
  $buffer setLocation [expr {$mux_x + round(12 * $dbu)}] [lindex [$mux getLocation] 1]
  $buffer setPlacementStatus PLACED
  set register_root [$buffer findITerm A]
  incr root_delays
}
puts [format "cts: %d buf_8 ahead of the register tree, slices %+.3f ns from the registers' mean at the slow corner" \
  $root_delays $lateness]

# axi_clk_out repeaters
# The forwarded clock taps the wire into the root buffer of the register file's tree, near the register file, and runs west
# along the spine and south down the west margin to the pin. Taken at the gate, its 2 mm of extra repeaters made it
# 1.8 ns later than the register file and broke output hold.
set tree_root ""
foreach iterm [$axi_root_net getITerms] {
  if {[string match clkbuf_* [[$iterm getInst] getName]]} { set tree_root [$iterm getInst] }
}
if {$tree_root eq ""} { error "no tree buffer behind the AXI clock root" }
set gate_net $axi_root_net
lassign [$tree_root getLocation] tap_x tap_y
set gate_x [expr {$tap_x / double($dbu)}]
set gate_y [expr {$tap_y / double($dbu)}]

set margin_x 30.0
set end_y 12.0
set step 300.0
set points {}
for {set x [expr {$gate_x - $step / 2}]} {$x > $margin_x} {set x [expr {$x - $step}]} { lappend points [list $x $gate_y] }
for {set y [expr {$gate_y - ($margin_x - $x)}]} {$y > $end_y} {set y [expr {$y - $step}]} { lappend points [list $margin_x $y] }
set previous $gate_net
set index 0
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach point $points {
  lassign $point x y
  set repeater [odb::dbInst_create $block $repeater_master axi_clk_out_repeater_$index]
  set net [odb::dbNet_create $block axi_clk_out_forward_$index]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $previous
  [$repeater findITerm X] connect $net
  $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $repeater setPlacementStatus PLACED
  set previous $net
  incr index
}

# hold delay ahead of axi_clk_out
# Output hold of axi_clk_out in shift mode rests on the 2 mm wire from the AXI clock root, whose delay follows its
# neighbours in the channel. That stage took 0.314 ns at the fast corner in release 1.1 (+0.033 ns of hold) and 0.238 ns
# in the derivative's first top (-0.039 ns), where the placement estimate had put hold at +0.37 ns. Where
# TOP_AXI_CLK_OUT_DELAYS is set, that many buf_8 go in ahead of the port buffer.
if {[info exists ::env(TOP_AXI_CLK_OUT_DELAYS)] && $::env(TOP_AXI_CLK_OUT_DELAYS) ne ""} {
  for {set delay 0} {$delay < $::env(TOP_AXI_CLK_OUT_DELAYS)} {incr delay} {
    set buffer [odb::dbInst_create $block $repeater_master axi_clk_out_delay_$delay]
    set net [odb::dbNet_create $block axi_clk_out_delay_net_$delay]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round(($margin_x + 10.0 * ($delay + 1)) * $dbu)}] [expr {round($end_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  puts "cts: axi_clk_out delayed by $::env(TOP_AXI_CLK_OUT_DELAYS) buf_8 ahead of its port buffer"
}
$forward_input connect $previous
puts "cts: axi_clk_out forwarded through $index repeaters"

global_connect
detailed_placement
check_placement -verbose

# timing with the built tree
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance $build/reports/cts_balance_before_repair.txt

# setup repair at the slow corner alone
# Every repair session loads one corner, as sign-off does. With two corners loaded, the combinational axi_clk gets the
# slow corner's latency up to its gate at the fast one too, which showed 2.3 ns of hold misses at the fast corner that
# a session with that corner alone puts at 0.18 ns. Setup binds at the slow corner (the fast one has 2 ns to spare),
# and hold is repaired one corner a session in hold.tcl.
# Extracted wires came out heavier than the placement estimate (Q pins at 357 fF against 300), hence the margins.
repair_design -match_cell_footprint -slew_margin 30 -cap_margin 30 -max_wire_length $::max_wire_length
repair_timing -setup -setup_margin 0.3 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
write_db $build/cts_setup.odb
