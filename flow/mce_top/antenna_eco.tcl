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
# Fill cells near each gate, in its row and the rows above and below, make room, the diode starts at the gate's right
# edge, and only the diodes are legalized. The reach grows from 10 um until fill twice the diode's width is gone,
# because a gate among the port buffers along the die edge has none near it (DPL-0036 in a rehearsal of top run 6).
# The fill is laid again afterwards.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
global_route -start_incremental
set touched {}
set diodes {}
set diode_gates [dict create]
foreach pin $close {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "antenna_eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set box [$inst getBBox]
  set freed 0
  foreach reach {10 20 40 80} {
    foreach other [$block getInsts] {
      if {![string match sg13g2_fill_* [[$other getMaster] getName]]} continue
      set fill [$other getBBox]
      if {abs([$fill yMin] - [$box yMin]) > $row_height} continue
      if {[$fill xMax] < [$box xMin] - $reach * $dbu || [$fill xMin] > [$box xMax] + $reach * $dbu} continue
      incr freed [$fill getDX]
      odb::dbInst_destroy $other
    }
    if {$freed >= 2 * [$diode_master getWidth]} break
  }
  if {$freed < 2 * [$diode_master getWidth]} { error "antenna_eco: no room for a diode within 80 um of $inst_name" }
  set diode [odb::dbInst_create $block $diode_master antenna_eco_[llength $diodes]]
  [$diode findITerm A] connect $net
  $diode setOrient [$inst getOrient]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  dict set diode_gates [$diode getName] [list $inst_name $pin_name]
  if {$net ni $touched} { lappend touched $net }
  puts "antenna_eco: [$diode getName] beside $inst_name/$pin_name on [$net getName]"
}

# nets that detailed routing left with violations
# At the channel's mouths the global routes of a few nets cross a slice's corner, where the router can only short
# them to the slice's obstruction (four shorts on two nets in a rehearsal of top run 6). They are routed again with
# the diodes: an input is disconnected and connected again, so that incremental global routing takes them up anew.
set drc_nets {}
set file [open $build/reports/route_drc.rpt]
foreach line [split [read $file] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $drc_nets} { lappend drc_nets $name }
  }
}
close $file
foreach name $drc_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "antenna_eco: route_drc.rpt names net $name, which the design lacks" }
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }] 0]
  if {$load eq ""} { error "antenna_eco: net $name has no input to reconnect" }
  $load disconnect
  $load connect $net
  if {$net ni $touched} { lappend touched $net }
  puts "antenna_eco: net $name routed again"
}

foreach inst [$block getInsts] {
  if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# Where the fill freed beside a gate lies in pieces narrower than a diode, the legaliser finds no site (the
# derivative's top, beside a delay cell among the pickup registers). Each diode then goes into the nearest run of
# abutting fill cells at least as wide as itself, within three rows and 320 um of its gate. A stage that places
# every diode at the first attempt is unchanged by this.
proc diode_into_fill_gap {diode gate} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[$diode getMaster] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$gate getBBox]
  foreach reach {20 40 80 160 320} {
    set fills {}
    foreach other [$block getInsts] {
      if {![string match sg13g2_fill_* [[$other getMaster] getName]]} continue
      set fill [$other getBBox]
      if {abs([$fill yMin] - [$box yMin]) > 3 * $row_height} continue
      if {[$fill xMax] < [$box xMin] - $reach * $dbu || [$fill xMin] > [$box xMax] + $reach * $dbu} continue
      lappend fills [list [$fill yMin] [$fill xMin] [$fill xMax] $other]
    }
    set best {}
    set run {}
    foreach fill [lsort -integer -index 1 [lsort -integer -index 0 $fills]] {
      lassign $fill y x0 x1 other
      if {[llength $run] > 0 && [lindex $run 0] == $y && [lindex $run 2] == $x0} {
        lset run 2 $x1
        lappend run $other
      } else {
        set run [list $y $x0 $x1 $other]
      }
      if {[lindex $run 2] - [lindex $run 1] >= $width} {
        set distance [expr {abs([lindex $run 1] - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$run] }
      }
    }
    if {$best ne ""} {
      lassign $best - y x0 x1
      set orient [[lindex $best 4] getOrient]
      foreach other [lrange $best 4 end] { odb::dbInst_destroy $other }
      $diode setOrient $orient
      $diode setLocation $x0 $y
      $diode setPlacementStatus PLACED
      return
    }
  }
  error "antenna_eco: no run of fill cells as wide as a diode within 320 um of [$gate getName]"
}
if {[catch {detailed_placement} message]} {
  puts "antenna_eco: detailed placement failed ($message); each diode goes into a run of fill cells"
  foreach diode $diodes {
    set gate [$block findInst [lindex [dict get $diode_gates [$diode getName]] 0]]
    diode_into_fill_gap $diode $gate
    puts "antenna_eco: [$diode getName] at [$diode getLocation]"
  }
  detailed_placement
}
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

# guides of the nets routed again, clear of the slices
# Incremental global routing took one of them across the slice's corner again, so their guides are replaced by the
# parts of their pins' box, one gcell wider, that lie outside every slice, on every routing layer.
set gcell [expr {round(7.2 * $dbu)}]
set die [$block getDieArea]
set slice_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
foreach box $slice_boxes {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} { [ord::get_db_tech] findLayer $name }]
foreach name $drc_nets {
  set net [$block findNet $name]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins [$net getTermBBox]
  set lx [expr {[$pins xMin] - $gcell}]
  set ly [expr {[$pins yMin] - $gcell}]
  set ux [expr {[$pins xMax] + $gcell}]
  set uy [expr {[$pins yMax] + $gcell}]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set guides 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set inside 0
      foreach box $slice_boxes {
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { set inside 1 }
      }
      if {$inside} continue
      set gx0 [expr {max($x0, $lx)}]
      set gy0 [expr {max($y0, $ly)}]
      set gx1 [expr {min($x1, $ux)}]
      set gy1 [expr {min($y1, $uy)}]
      if {$gx0 >= $gx1 || $gy0 >= $gy1} continue
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
      }
      incr guides
    }
  }
  puts "antenna_eco: net $name guided in $guides areas clear of the slices"
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/antenna_eco_drc.rpt -verbose 1
if {![design_is_routed]} { error "antenna_eco: unrouted nets left" }
set file [open $build/reports/antenna_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} { error "antenna_eco: $violations routing violations left, see antenna_eco_drc.rpt" }
check_antennas -report_file $build/reports/antenna_eco_after.rpt
write_stage eco
