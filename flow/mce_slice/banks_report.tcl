set ::env(SLICE_CORNERS) slow
source flow/mce_slice/libraries.tcl

read_db $build/place.odb
read_sdc constraints/mce_slice/func.sdc
set_flow_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report [open $build/reports/banks.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# banks
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram ? $inst : [continue]} }]]
foreach inst $banks {
  set box [$inst getBBox]
  say [format "bank %-16s (%8.2f, %7.2f) to (%8.2f, %7.2f) %s" [$inst getName] [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] \
    [$inst getOrient]]
}

# placed setup by group, slow corner, functional mode
proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

set macro_cells [get_cells -filter "ref_name == $sram" *]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set bist_inputs [lsearch -all -inline -glob [lmap pin $macro_inputs { get_full_name $pin }] */A_BIST_*]
set function_inputs [lsearch -all -inline -not -glob [lmap pin $macro_inputs { get_full_name $pin }] */A_BIST_*]
set capture {}
foreach inst $banks {
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach sink [[$pin getNet] getITerms] {
      if {[$sink isInputSignal] && [is_register [$sink getInst]]} { lappend capture [[$sink getInst] getName] }
    }
  }
}
set capture [lsort -unique $capture]
say "capture registers at A_DOUT: [llength $capture]"

set groups [list \
  "memory launch to bank pins" [list -to [get_pins $function_inputs]] \
  "memory collar to BIST pins" [list -to [get_pins $bist_inputs]] \
  "memory A_DOUT to capture" [list -from $macro_cells] \
  "memory capture onward" [list -from [lmap name $capture { sta::find_instance $name }]] \
  "inputs" [list -from [all_inputs]] \
  "outputs" [list -to [all_outputs]] \
  "registers" [list -from [all_registers] -to [all_registers]] \
  "all" {}]
foreach {name arguments} $groups {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $ends]} {
    say [format "setup %-28s no path" $name]
    continue
  }
  set path [lindex $ends 0]
  say [format "setup %-28s %7.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to [get_pins $function_inputs] -format full -fields {fanout cap slew}
report_checks -path_delay max -from [lmap name $capture { sta::find_instance $name }] -format full -fields {fanout cap slew}

# BIST bus wire: from the north pins through the spine-edge registers to the collars, and the fail bits back
# Each net counts its driver and functional sinks, so scan stitching on the same nets is left out.
proc pin_point {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_nets {registers pin} {
  set nets {}
  foreach inst $registers {
    if {![is_register $inst]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc net_points {net} {
  set points {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] in {SCD SCE}} continue
    lappend points [pin_point $pin]
  }
  foreach port [$net getBTerms] {
    set box [[lindex [$port getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# rectilinear spanning tree over the net's pins, in um
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} { return 0.0 }
  set inside [lrepeat $count 0]
  set best [lrepeat $count inf]
  lset best 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} { set pick $i }
    }
    lset inside $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    lassign [lindex $points $pick] px py
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < [lindex $best $i]} { lset best $i $distance }
    }
  }
  expr {$total / $::units}
}

# the nets from these nets forward through gates to the next registers or banks
proc forward {nets} {
  set seen {}
  set reached {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {SCD SCE}} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        dict set reached [$inst getName] $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  list [dict values $seen] [dict values $reached]
}

# the nets from this net back through gates to the registers that drive it
proc backward {nets} {
  set seen {}
  set reached {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        dict set reached [$inst getName] $inst
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} { lappend queue [$in getNet] }
      }
    }
  }
  list [dict values $seen] [dict values $reached]
}

set bus_in {}
set bus_out {}
foreach port [$block getBTerms] {
  if {![string match bist_* [$port getName]] || [$port getNet] eq "NULL"} continue
  if {[$port getIoType] eq "INPUT"} { lappend bus_in [$port getNet] } else { lappend bus_out [$port getNet] }
}
lassign [forward $bus_in] edge_nets edge_registers
lassign [forward [register_nets $edge_registers Q]] collar_nets collar_registers
lassign [backward $bus_out] fail_nets fail_registers
lassign [backward [register_nets $fail_registers D]] sticky_nets sticky_registers

set lengths {}
foreach {part nets} [list "pins to spine-edge registers" $edge_nets "spine-edge registers to collars" $collar_nets \
  "fail registers to pins" $fail_nets "collar fail bits to fail registers" $sticky_nets] {
  set total 0.0
  set longest 0.0
  set longest_name ""
  foreach net $nets {
    set length [tree_length [net_points $net]]
    set total [expr {$total + $length}]
    if {$length > $longest} {
      set longest $length
      set longest_name [$net getName]
    }
  }
  dict set lengths $part $total
  say [format "BIST wire %-36s %4d nets %9.0f um, longest %6.0f um (%s)" $part [llength $nets] $total $longest $longest_name]
}
say [format "BIST wire total %.0f um; %d spine-edge registers, %d registers and banks reached beyond them" \
  [tcl::mathop::+ {*}[dict values $lengths]] [llength $edge_registers] [llength $collar_registers]]
close $report
