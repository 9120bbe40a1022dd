set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
file mkdir $build/reports

proc read_views {} {
  global platform views
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $views/mce_slice_slow.lib
}

proc read_stage {stage} {
  global build
  read_views
  read_db $build/$stage.odb
  source $::platform/setRC.tcl
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# cell counts by kind
proc report_cell_counts {file} {
  set kinds {flop logic tie port_buffer buffer macro}
  set counts [dict create]
  set areas [dict create]
  foreach kind $kinds { dict set counts $kind 0; dict set areas $kind 0.0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} $name]} {
      continue
    } elseif {[regexp {^sg13g2_s?df} $name]} {
      set kind flop
    } elseif {[regexp {^sg13g2_tie} $name]} {
      set kind tie
    } elseif {[regexp {^(input|output)[0-9]+$|_buffer$} [$inst getName]]} {
      set kind port_buffer
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set cells 0
  set area 0.0
  set out [open $file w]
  foreach kind $kinds {
    puts $out [format "%-12s %6d %10.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    if {$kind ne "macro"} {
      incr cells [dict get $counts $kind]
      set area [expr {$area + [dict get $areas $kind]}]
    }
  }
  puts $out [format "%-12s %6d %10.0f um2" cells $cells $area]
  close $out
  puts [exec cat $file]
}

# a buffer at a port pin, between the port and everything else on its net
proc insert_port_buffer {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach mterm [[$buffer getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set is_input [expr {[$mterm getIoType] eq "INPUT"}]
    [$buffer findITerm [$mterm getName]] connect [expr {$is_input == $input ? $port_net : $inner}]
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
