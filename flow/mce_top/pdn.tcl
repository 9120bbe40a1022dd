source flow/mce_top/common.tcl
read_stage scan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine, channel and margin from the placed slices
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set west_slice [[lindex $slices 0] getBBox]
set east_slice [[lindex $slices end] getBBox]
set spine_bottom 0
set spine_top $die_height
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] < $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set channel_west [$west_slice xMax]
set channel_east [$east_slice xMin]
set margin_east [$west_slice xMin]

# TopMetal1 is kept to the spine, the channel sides and the west margin, because the clock inputs run up the middle
# of the channel on it and the slices carry their own. Temporary obstructions over the slices' columns hold pdngen
# to that.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set keepouts {}
foreach {y0 y1} [list 0 $spine_bottom $spine_top $die_height] {
  lappend keepouts [odb::dbObstruction_create $block $tm1 $margin_east $y0 $channel_west $y1]
  lappend keepouts [odb::dbObstruction_create $block $tm1 $channel_east $y0 [$east_slice xMax] $y1]
}

# top grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# One VDD and VSS pair lands 4 um inside either side of the channel, and the pitch repeats it at the west margin and
# along the spine. The middle of the channel stays free for the clock inputs. pdngen moves a strap that ends up
# closer to the obstructions, into the middle of the channel, so the clearance must not shrink.
set core_west [[$block getCoreArea] xMin]
set strap_width 4.0
set clearance 4.0
set pair_spacing [expr {($channel_east - $channel_west) / double($dbu) - 2 * $clearance - 2 * $strap_width}]
set pair_pitch 72.0
set channel_vdd [expr {($channel_west - $core_west) / double($dbu) + $clearance + $strap_width / 2}]
set strap_offset [expr {fmod($channel_vdd, $pair_pitch)}]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $pair_spacing -pitch $pair_pitch \
  -offset $strap_offset -starts_with POWER
# TopMetal2 lines over 5 um wide must keep 5 um apart (the kit's TM2.bR), so the 10 um straps stand 20 um apart.
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -spacing 20.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# slice supply pins joined where the TopMetal2 straps cross them
define_pdn_grid -name slices -macro -cells mce_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# supply pins at both ends of every TopMetal2 strap, where the straps are fed
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set pin_length [expr {10 * $dbu}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
      if {[$box xMin] > 0 || [$box xMax] < $die_width} continue
      foreach {x0 x1} [list 0 $pin_length [expr {$die_width - $pin_length}] $die_width] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm2 $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  puts "pdn: $name has $straps TopMetal2 straps fed at both die edges"
  if {$straps == 0} { error "pdn: no TopMetal2 strap on $name" }
}

write_stage pdn
