source flow/mce_top/common.tcl
read_stage pdn
read_sdc constraints/mce_top/flow.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48

# spine and channel from the placed slices
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set slice_boxes [$inst getName] [$inst getBBox] }
}
proc edge {name side} {
  set box [dict get $::slice_boxes $name]
  return [expr {[$box $side] / double($::dbu)}]
}
set spine_bottom [edge u_slice0 yMax]
set spine_top [edge u_slice1 yMin]
set channel_west [edge u_slice0 xMax]
set channel_east [edge u_slice2 xMin]
set channel_middle [expr {($channel_west + $channel_east) / 2}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# port buffers and the ties of constant outputs, held at their pins through global placement
# They are buf_4, not the default buf_1: an output buffer's input ends a wire from the spine, and in top run 3 the
# Metal2 of four such wires broke the antenna ratio (924 against 200) at a buf_1's small gate.
# scan_clk is no clock in the flow's SDC, so it is kept from port buffering and wire repair. It runs up the channel
# on TopMetal1 to the root mux unbuffered, like clk.
set_dont_touch [get_nets scan_clk]
buffer_ports -buffer_cell sg13g2_buf_4
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {min(max([$pin xMin], 0), [[$block getDieArea] xMax] - 3000)}] \
      [expr {min(max([$pin yMin], 3780), [[$block getDieArea] yMax] - 7560)}]
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
  }
}
puts "place: [llength $port_buffers] port buffers and ties held at their pins"

# Where TOP_PIN_GATES names output ports, the logic on the paths from the input TOP_PIN_GATE_SOURCE to each of them
# is held two rows above the output's buffer through global placement and left outside the spine. The derivative gates
# BVALID and RVALID with the AXI reset pin, and the reset bound of one core period less the 7.8 ns output budget leaves
# 0.88 ns from pin to pin, which a round trip to the spine cannot meet. A cell that also drives other logic (the pin's
# inverter feeds the reset bypass in the spine) is copied, and the copy serves the gates, so that the bypass keeps its
# own path.
proc port_buffer {block name type} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne $type} { error "TOP_PIN_GATES: $name is no $type port" }
  set iterm [expr {$type eq "OUTPUT" ? [[$bterm getNet] getFirstOutput] : [lindex [[$bterm getNet] getITerms] 0]}]
  set buffer [$iterm getInst]
  if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} { error "TOP_PIN_GATES: $name has no port buffer" }
  return $buffer
}

set pin_gates {}
if {[info exists ::env(TOP_PIN_GATES)] && $::env(TOP_PIN_GATES) ne ""} {
  # cells reached from the source pin
  set source_buffer [port_buffer $block $::env(TOP_PIN_GATE_SOURCE) INPUT]
  set reached {}
  set nets [list [[$source_buffer findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [lsearch -exact $reached $inst] >= 0} continue
      lappend reached $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }

  # of those, the cells behind each output
  set cones {}
  set output_buffers {}
  foreach name $::env(TOP_PIN_GATES) {
    set buffer [port_buffer $block $name OUTPUT]
    lappend output_buffers $buffer
    set nets [list [[$buffer findITerm A] getNet]]
    set cone {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[lsearch -exact $reached $inst] < 0 || [lsearch -exact [concat $cone $pin_gates] $inst] >= 0} continue
      lappend cone $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    if {[llength $cone] > 4 || ([llength $cone] == 0 && [llength $pin_gates] == 0)} {
      error "TOP_PIN_GATES: $name has [llength $cone] cells on its paths from $::env(TOP_PIN_GATE_SOURCE)"
    }
    dict set cones $name $cone
    lappend pin_gates {*}$cone
  }

  # copies of shared cells
  set copies 0
  foreach name [dict keys $cones] {
    set cone {}
    foreach inst [dict get $cones $name] {
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set net [$output getNet]
      set inside {}
      set outside 0
      foreach load [$net getITerms] {
        if {$load eq $output} continue
        if {[lsearch -exact [concat $pin_gates $output_buffers] [$load getInst]] >= 0} { lappend inside $load } else { incr outside }
      }
      if {$outside} {
        set copy [odb::dbInst_create $block [$inst getMaster] pin_gate_copy_$copies]
        set copy_net [odb::dbNet_create $block pin_gate_copy_net_$copies]
        incr copies
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach load $inside {
          $load disconnect
          $load connect $copy_net
        }
        puts "place: [$inst getName] drives $outside loads besides the gates, [$copy getName] serves [llength $inside]"
        set inst $copy
      }
      lappend cone $inst
    }
    dict set cones $name $cone
  }

  set pin_gates {}
  foreach name [dict keys $cones] {
    lassign [[port_buffer $block $name OUTPUT] getLocation] x y
    foreach inst [dict get $cones $name] {
      $inst setLocation $x [expr {$y + round(2 * $row_height * $dbu)}]
      $inst setPlacementStatus FIRM
    }
    lappend pin_gates {*}[dict get $cones $name]
    puts "place: [join [lmap inst [dict get $cones $name] {concat [$inst getName] ([[$inst getMaster] getName])}] {, }] held at $name"
  }
}

# register groups along the spine
# Each group's flops are laid out in its box at half density, in name order, fixed while the rest is placed around
# them, and then freed for legalization and repair. The boxes follow the data flow, so each lane crosses half the die
# once.
proc group_flops {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend found $inst; break }
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc place_group {name patterns west east anchor} {
  set flops [group_flops $patterns]
  if {![llength $flops]} { error "group $name matches no flop: $patterns" }
  set pitches 0.0
  foreach inst $flops { set pitches [expr {$pitches + 2.0 * [[$inst getMaster] getWidth] / $::dbu}] }
  set rows [expr {int(ceil($pitches / ($east - $west) * 1.1))}]
  set first_row [expr {int(ceil(($::spine_bottom + 2.4 - $::row_height) / $::row_height))}]
  set last_row [expr {int(floor(($::spine_top - 2.4 - $::row_height) / $::row_height)) - 1}]
  switch $anchor {
    south { set row $first_row }
    north { set row [expr {$last_row - $rows + 1}] }
    middle { set row [expr {int(round(($::spine_middle - $::row_height) / $::row_height - $rows / 2.0))}] }
  }
  if {$row < $first_row || $row + $rows - 1 > $last_row} { error "group $name needs $rows rows, more than the spine" }
  set x $west
  foreach inst $flops {
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    if {$x + $width > $east} {
      set x $west
      incr row
    }
    set y [expr {$::row_height * ($row + 1)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round(ceil($x / $::site_width) * $::site_width * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
  }
  puts [format "group %-14s %4d flops in %2d rows, x %.1f to %.1f um, %s" $name [llength $flops] $rows $west $east $anchor]
  return $flops
}

set west_end 1.0
set east_end [expr {$die_width - 1.0}]
set groups {}
lappend groups {*}[place_group input {u_distributor.input_* u_distributor.beat_* u_distributor.ready_q*} \
  $west_end 121.0 middle]
lappend groups {*}[place_group drop_lane0 {u_distributor.gen_lane??0??.*} 121.0 241.0 south]
lappend groups {*}[place_group drop_lane1 {u_distributor.gen_lane??1??.*} 121.0 241.0 north]
lappend groups {*}[place_group sequencer {u_sequencer.*} 121.0 241.0 middle]
lappend groups {*}[place_group regfile {u_regfile.*} 241.0 361.0 middle]
lappend groups {*}[place_group pickup_lane0 {u_collector.gen_lane??0??.* u_collector.pickup_*} \
  [expr {$channel_west - 120.0}] $channel_west south]
lappend groups {*}[place_group pickup_lane1 {u_collector.gen_lane??1??.*} [expr {$channel_west - 120.0}] $channel_west north]
lappend groups {*}[place_group drop_lane2 {u_distributor.gen_lane??2??.*} $channel_east [expr {$channel_east + 120.0}] south]
lappend groups {*}[place_group drop_lane3 {u_distributor.gen_lane??3??.*} $channel_east [expr {$channel_east + 120.0}] north]
lappend groups {*}[place_group mbist {u_mbist.* u_clock_divider.* u_core_reset_sync.* u_axi_reset_sync.* slice_reset_n_q*} \
  [expr {$channel_middle - 80.0}] [expr {$channel_middle + 80.0}] middle]
lappend groups {*}[place_group pickup_lane2 {u_collector.gen_lane??2??.*} [expr {$east_end - 240.0}] $east_end south]
lappend groups {*}[place_group pickup_lane3 {u_collector.gen_lane??3??.*} [expr {$east_end - 240.0}] $east_end north]
lappend groups {*}[place_group output {u_collector.out_*} [expr {$east_end - 240.0}] $east_end middle]
set loose [lmap inst [group_flops *] { expr {[lsearch -exact $groups $inst] < 0 ? [$inst getName] : [continue]} }]
puts "place: [llength $groups] flops in groups, [llength $loose] outside them [lrange $loose 0 9]"

# clock root in the middle of the spine, above the channel that brings the clock inputs up on TopMetal1
set root_cells [concat [get_cells u_clock_mux.*] [get_cells -filter "ref_name == sg13g2_slgcp_1" u_axi_clock_gate.*]]
if {[llength $root_cells] != 2} { error "expected the root mux and the AXI clock gate, found [llength $root_cells]" }
set row [expr {int(round(($spine_middle + 20.0) / $row_height)) - 1}]
set x [expr {$channel_middle - 6.0}]
foreach cell $root_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round(ceil($x / $site_width) * $site_width * $dbu)}] [expr {round($row_height * ($row + 1) * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 12.0}]
}

# global placement
global_placement -timing_driven -skip_io -density 0.45 -pad_left 1 -pad_right 1
foreach inst [concat $groups $port_buffers $pin_gates] { $inst setPlacementStatus PLACED }

# Logic that global placement left beside the spine, drawn by the pins under the west margin, is moved onto the
# spine's edge before legalization, so that only buffers stand outside the spine.
proc outside_spine {inst} {
  set y [lindex [$inst getLocation] 1]
  expr {$y < $::spine_bottom * $::dbu || $y + [[$inst getMaster] getHeight] > $::spine_top * $::dbu}
}
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^sg13g2_(buf|tie)} [$master getName]]}
}
set moved 0
foreach inst [$block getInsts] {
  if {![is_logic $inst] || ![outside_spine $inst] || [lsearch -exact $pin_gates $inst] >= 0} continue
  lassign [$inst getLocation] x y
  set y [expr {$y < $spine_bottom * $dbu ? round(($spine_bottom + 2.4) * $dbu) : round(($spine_top - 8.0) * $dbu)}]
  $inst setLocation $x $y
  incr moved
}
puts "place: $moved logic cells moved onto the spine"

# electrical repair and legalization
# Wires are repeated every 400 um at most. In top run 3 a buf_8 drove 1,960 um from the south pins to a slice's
# scan_in, with 3.0 ns of slew at the far end and 1.1 ns of wire delay, which broke the slew limit at sign-off and
# setup in flat timing.
estimate_parasitics -placement
repair_design -match_cell_footprint -max_wire_length $::max_wire_length
detailed_placement
report_design_area

# setup repair with placement parasitics
# The margin covers what the clock tree and global routing are expected to take from setup on this kit.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.4 -match_cell_footprint
detailed_placement
check_placement -verbose
set stray [lmap inst [$block getInsts] {
  expr {[is_logic $inst] && [outside_spine $inst] && [lsearch -exact $pin_gates $inst] < 0 ? [$inst getName] : [continue]}
}]
if {[llength $stray]} { error "logic outside the spine: [lrange $stray 0 9]" }

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage place
report_cell_counts $build/reports/place_cells.txt
estimate_parasitics -placement
report_worst_slack -max
report_tns
