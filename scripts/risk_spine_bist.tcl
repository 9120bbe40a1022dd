# flat loading, parasitic check and mbist constraints as the project's flat timing check does them
source [file join [file dirname [info script]] flat_timing.tcl]
source [file join [file dirname [info script]] risk_common.tcl]

set out $::env(RISK_OUT)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# Cells are kept as objects in dicts by name, because flop names hold brackets that a pattern would misread.
proc sources_of {pins} {
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_ports -quiet [get_full_name $start]] ne ""} continue
    set cell [get_cells -of_objects $start]
    dict set found [get_full_name $cell] $cell
  }
  return $found
}

proc data_pins {cells} {
  set pins {}
  foreach cell [dict values $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
    }
  }
  return $pins
}

proc captured_by {cells} {
  set outputs [get_pins -of_objects [dict values $cells] -filter "direction == output"]
  set found {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $end lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $end]
    dict set found [get_full_name $cell] $cell
  }
  return $found
}

# Register stages from pins back to the first register whose name matches goal, by widening fanin. The stages
# returned run from the goal towards the pins and hold only registers on a shortest chain.
proc chain {pins goal depth} {
  set levels {}
  set seen {}
  set found {}
  for {set level 1} {$level <= $depth && ![dict size $found]} {incr level} {
    set registers {}
    dict for {name cell} [sources_of $pins] {
      if {[dict exists $seen $name]} continue
      dict set seen $name $level
      dict set registers $name $cell
    }
    if {![dict size $registers]} { error "risk: no register behind stage [expr {$level - 1}] on the way to $goal" }
    lappend levels $registers
    set found [dict filter $registers key $goal]
    set pins [data_pins $registers]
  }
  if {![dict size $found]} { error "risk: no register $goal within $depth stages" }

  set stages [list $found]
  set current $found
  for {set at [expr {[llength $levels] - 2}]} {$at >= 0} {incr at -1} {
    set allowed [lindex $levels $at]
    set current [dict filter [captured_by $current] script {name cell} { dict exists $allowed $name }]
    if {![dict size $current]} { error "risk: chain to $goal breaks at stage $at" }
    lappend stages $current
  }
  return $stages
}

# the worst path of every hop along the stages, and the stages in the facts
proc hops {facts out slice direction stages last_pins side check} {
  set hop 0
  foreach from $stages to [concat [lrange $stages 1 end] [list {}]] {
    set to_pins [expr {[dict size $to] ? [data_pins $to] : $last_pins}]
    puts $facts "stage\t$slice\t$direction\t$hop\t[join [lsort [dict keys $from]] { }]"
    report_worst $out/${slice}_${direction}_${hop}_$check.rpt $side -from [dict values $from] -to $to_pins
    incr hop
  }
  return $hop
}

set facts [open $out/facts_$corner.tsv w]
set slices [lsort [names [get_cells -filter "ref_name == mce_slice" u_slice*]]]

foreach slice $slices {
  set index [string range $slice end end]

  # out: from the controller through both bus stages to the macros' BIST inputs
  set bist_pins {}
  foreach pattern {A_BIST_ADDR* B_BIST_ADDR* B_BIST_DIN* A_BIST_MEN B_BIST_MEN A_BIST_EN B_BIST_EN} {
    set bist_pins [concat $bist_pins [get_pins $slice/*/u_macro/$pattern]]
  }
  if {[llength $bist_pins] != 3 * 54} { error "risk: $slice has [llength $bist_pins] macro BIST inputs, expected 162" }
  hops $facts $out $slice out [chain $bist_pins u_mbist.* 6] $bist_pins $side $check

  # back: from the macros' read data through the compare and both fail stages to the controller's fail bits
  set fail_cells {}
  foreach bit [list [expr {3 * $index}] [expr {3 * $index + 1}] [expr {3 * $index + 2}]] {
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*" u_mbist.fail*] {
      if {[string first "u_mbist.fail\[$bit\]" [get_full_name $cell]] == 0} { dict set fail_cells [get_full_name $cell] $cell }
    }
  }
  if {[dict size $fail_cells] != 3} { error "risk: $slice has [dict size $fail_cells] fail registers in u_mbist, expected 3" }
  set fail_pins [data_pins $fail_cells]
  set hop [hops $facts $out $slice back [chain $fail_pins $slice/*u_macro 8] $fail_pins $side $check]
  puts $facts "stage\t$slice\tback\t$hop\t[join [lsort [dict keys $fail_cells]] { }]"

  # stream data across the spine
  foreach bus {vin_data vout_data} {
    set pins [get_pins $slice/$bus*]
    puts $facts "stream\t$slice\t$bus\t[llength $pins]"
    report_worst $out/${slice}_${bus}_$check.rpt $side -through $pins
  }
}

close $facts
puts "risk_spine_bist: done"
