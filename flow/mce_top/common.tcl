set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/parasitics.tcl
set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
# longest wire that electrical repair leaves unrepeated, in um
set max_wire_length 400
file mkdir $build/reports

# Liberty by corner, with the slice's own view at each
set corner_libs {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}

proc read_views {{corners slow}} {
  global platform views corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_libs $corner].lib
    read_liberty -corner $corner $views/mce_slice_$corner.lib
  }
}

proc read_stage {stage {corners slow}} {
  global build
  read_views $corners
  read_db $build/$stage.odb
  set_flow_rc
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

# the slice's clock insertion delay from its Liberty view, rise and fall
proc slice_insertion {corner} {
  set text [exec cat $::views/mce_slice_$corner.lib]
  if {![regexp {max_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      [regsub -all {\s*:\s*} $text {}] -> rise fall]} {
    error "no max_clock_tree_path on the slice clock pin in mce_slice_$corner.lib"
  }
  list $rise $fall
}

# clock arrival at the top's registers, the slices' clock pins and axi_clk_out, by corner
proc report_clock_balance {file} {
  set corners [sta::scenes]
  set latencies [::clock_arrival::latencies {}]
  set out [open $file w]
  foreach clock {core_clk axi_clk} {
    if {![dict exists $latencies $clock]} { error "no register latency found for $clock" }
    foreach corner $corners {
      set flops {}
      set slices {}
      dict for {pin times} [dict get $latencies $clock] {
        if {![dict exists $times $corner]} continue
        set time [expr {[dict get $times $corner] * 1e9}]
        if {[[[$pin instance] cell] name] eq "mce_slice"} {
          lappend slices [list [get_full_name $pin] $time]
        } else {
          lappend flops $time
        }
      }
      if {![llength $flops]} { error "no $clock register at corner $corner" }
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      puts $out [format "%-8s %-5s registers %4d  mean %.3f  min %.3f  max %.3f ns" $clock $corner [llength $flops] \
        $mean [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
      lassign [slice_insertion $corner] rise fall
      foreach entry [lsort -index 0 $slices] {
        lassign $entry pin time
        puts $out [format "%-8s %-5s %-14s pin %.3f  + insertion %.3f = %.3f ns, %+.3f ns from the registers' mean" \
          $clock $corner $pin $time $rise [expr {$time + $rise}] [expr {$time + $rise - $mean}]]
      }
    }
  }
  close $out
  puts [exec cat $file]
}

# worst setup and hold slack and total negative slack, by corner
proc report_stage_timing {stage} {
  set file $::build/reports/${stage}_timing.txt
  set out [open $file w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $out [format "%-5s %-5s wns %8.3f  tns %9.3f ns" $name $check $worst $total]
    }
  }
  close $out
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::build/reports/${stage}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::build/reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/reports/${stage}_setup.rpt
  puts [exec cat $file]
}
