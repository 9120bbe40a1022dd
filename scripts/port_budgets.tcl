set level $::env(BUDGET_LEVEL)
set mode $::env(BUDGET_MODE)
set netlist $::env(BUDGET_NETLIST)
set csv $::env(BUDGET_CSV)
file delete $csv
if {![file exists $netlist]} { error "missing netlist $netlist" }
if {$mode ni {func shift mbist}} { error "unknown mode $mode, expected func, shift or mbist" }

# libraries and the sign-off constraints of the mode, by level
if {$level eq "mce_slice"} {
  set ::env(SLICE_CORNERS) slow
  source flow/mce_slice/libraries.tcl
  # the environment of the abstract views, without drivers
  set slice_abstract_view 1
} elseif {$level eq "mce_top"} {
  source flow/mce_top/common.tcl
  read_views slow
} else {
  error "unknown level $level, expected mce_slice or mce_top"
}
set sdc constraints/$level/$mode.sdc
if {![file exists $sdc]} { error "missing constraints $sdc" }
read_verilog $netlist
link_design $level
set clock_tree_built 1
read_sdc $sdc

# constraints as the timer holds them
set written [file tempfile sdc_file port_budgets.sdc]
close $written
write_sdc -no_timestamp -digits 4 $sdc_file
set sdc_text [exec cat $sdc_file]
file delete $sdc_file

# Ports that may go without a budget, with the reason written into the CSV. The resets are asynchronous at the top
# and synchronous at the slice, where a missing budget must fail.
set listed {
  clk {clock {core clock, stopped in the shift mode}}
  scan_clk {clock {scan clock, stopped in function and timed in the shift mode}}
  scan_en {static {scan shift enable, timed in the shift mode}}
  test_mode {static {test mode select, held still by the tester}}
  core_rst_n {static {asynchronous reset into a two-flop synchronizer}}
  axi_aresetn {static {asynchronous reset into a two-flop synchronizer}}
}

# The written SDC is read back in an interpreter of its own, whose commands record the clocks, port delays, case
# analysis and exceptions. Any command that is neither recorded nor listed as environment stops the script.
proc split_options {command arguments valued flags} {
  set options [dict create]
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $valued} {
        dict set options $word [lindex $arguments [incr index]]
      } elseif {$word in $flags} {
        dict set options $word 1
      } else {
        error "$command: option $word is not read by this script"
      }
    } else {
      lappend positional $word
    }
  }
  list $options $positional
}

proc one_name {kind objects} {
  set names [names_of $kind $objects]
  if {[llength $names] != 1} { error "expected one $kind, found [llength $names]" }
  lindex $names 0
}

proc names_of {kind objects} {
  set names {}
  foreach object [concat {*}$objects] {
    if {![regexp "^$kind:(.+)\$" $object -> name]} { error "expected a $kind, found $object" }
    lappend names $name
  }
  return $names
}

proc objects {kind names} { lmap name $names { string cat $kind : $name } }

proc record_clock {command args} {
  lassign [split_options $command $args {-name -period -waveform -source -master_clock -divide_by -multiply_by -edges
    -edge_shift -duty_cycle} {-add -combinational -invert}] options positional
  if {[llength $positional] != 1 || ![dict exists $options -name]} { error "$command: cannot read '$args'" }
  foreach object [concat {*}[lindex $positional 0]] {
    if {[regexp {^port:(.+)$} $object -> port]} { dict set ::clock_ports $port [dict get $options -name] }
  }
}

proc record_delay {direction args} {
  set flags {-min -max -rise -fall -add_delay -clock_fall -network_latency_included -source_latency_included}
  lassign [split_options set_${direction}_delay $args {-clock -reference_pin} $flags] options positional
  if {[llength $positional] != 2 || ![dict exists $options -clock]} { error "set_${direction}_delay: cannot read '$args'" }
  lassign $positional delay ports
  set clock [one_name clock [dict get $options -clock]]
  if {[dict exists $options -clock_fall]} { append clock " (fall)" }
  set reference [expr {[dict exists $options -reference_pin] ? [one_name pin [dict get $options -reference_pin]] : ""}]
  set sides [lmap side {min max} { expr {[dict exists $options -$side] ? $side : [continue]} }]
  if {![llength $sides]} { set sides {min max} }
  foreach port [names_of port $ports] {
    set key [list $port $direction $clock]
    foreach side $sides {
      set old [expr {[dict exists $::budgets $key $side] ? [dict get $::budgets $key $side] : $delay}]
      dict set ::budgets $key $side [expr {$side eq "max" ? max($old, $delay) : min($old, $delay)}]
    }
    dict set ::budgets $key reference $reference
  }
}

proc record_case {value objects} {
  foreach object [concat {*}$objects] {
    if {[regexp {^port:(.+)$} $object -> port]} { dict set ::cases $port $value }
  }
}

proc record_bound {args} {
  lassign [split_options set_max_delay $args {-from -to -through} {-ignore_clock_latency -rise -fall}] options positional
  if {[llength $positional] != 1} { error "set_max_delay: cannot read '$args'" }
  if {![dict exists $options -from]} return
  foreach object [concat {*}[dict get $options -from]] {
    if {[regexp {^port:(.+)$} $object -> port]} { dict set ::bounds $port [lindex $positional 0] }
  }
}

proc record_false_path {args} {
  lassign [split_options set_false_path $args {-from -to -through} {-setup -hold -rise -fall}] options positional
  if {[llength $positional] || ![dict exists $options -hold] || ![dict exists $options -from]} return
  foreach object [concat {*}[dict get $options -from]] {
    if {[regexp {^port:(.+)$} $object -> port]} { lappend ::hold_free $port }
  }
}

set budgets [dict create]
set clock_ports [dict create]
set cases [dict create]
set bounds [dict create]
set hold_free {}
set reader [interp create -safe]
foreach command {current_design set_clock_uncertainty set_propagated_clock set_load set_driving_cell set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_clock_transition set_clock_latency} {
  $reader alias $command list
}
foreach {command kind} {get_ports port get_pins pin get_clocks clock} { $reader alias $command objects $kind }
$reader alias create_clock record_clock create_clock
$reader alias create_generated_clock record_clock create_generated_clock
$reader alias set_input_delay record_delay input
$reader alias set_output_delay record_delay output
$reader alias set_case_analysis record_case
$reader alias set_max_delay record_bound
$reader alias set_false_path record_false_path
$reader eval $sdc_text
interp delete $reader
if {![dict size $clock_ports]} { error "no clock on a port of $level in $sdc" }

# one row for each port and clock
set rows {}
set counts [dict create budget 0 clock 0 static 0 supply 0]
set failures {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction in {power ground}} {
    dict incr counts supply
    continue
  }
  set found 0
  dict for {key budget} $budgets {
    lassign $key name side clock
    if {$name ne $port} continue
    foreach edge {min max} {
      if {![dict exists $budget $edge]} { lappend failures "$port has no -$edge $side delay against $clock" }
    }
    set reference [dict get $budget reference]
    if {$reference ne ""} {
      set reference [list "mean clock arrival at the registers" "reference pin $reference"]
    } elseif {$clock in [dict values $clock_ports]} {
      set reference [list "$clock at its source port" ""]
    } else {
      set reference [list "ideal $clock edge" ""]
    }
    lappend rows [list $port $side budget $clock [format %.3f [dict get $budget min]] [format %.3f [dict get $budget max]] \
      {*}$reference]
    set found 1
  }
  if {$found} {
    dict incr counts budget
    continue
  }

  if {[dict exists $clock_ports $port]} {
    set source [expr {$direction eq "output" ? "forwarded clock" : "clock source"}]
    lappend rows [list $port $direction clock [dict get $clock_ports $port] {} {} $source {}]
    dict incr counts clock
  } elseif {[dict exists $listed $port]} {
    lassign [dict get $listed $port] kind reason
    if {[dict exists $cases $port]} { append reason ", case analysis [dict get $cases $port]" }
    if {[dict exists $bounds $port]} { append reason ", set_max_delay [format %.3f [dict get $bounds $port]] ns from the pin" }
    if {$port in $hold_free} { append reason ", no hold check" }
    lappend rows [list $port $direction $kind {} {} {} {} $reason]
    dict incr counts $kind
  } else {
    lappend failures "$port has no budget in $sdc"
  }
}
if {[llength $failures]} { error "[llength $failures] ports without a budget:\n[join $failures \n]" }
if {![dict get $counts budget]} { error "no port of $level has a budget" }

proc csv_field {value} {
  if {[regexp {[",]} $value]} { return "\"[string map {\" \"\"} $value]\"" }
  return $value
}
set out [open $csv w]
puts $out "mode,port,direction,kind,clock,min_ns,max_ns,reference,note"
foreach row $rows {
  puts $out [join [lmap value [linsert $row 0 $mode] { csv_field $value }] ,]
}
close $out
puts "port_budgets: $level $mode: [dict get $counts budget] ports with a budget, [dict get $counts clock] clocks,\
  [dict get $counts static] static, [dict get $counts supply] supplies left out, written to $csv"
