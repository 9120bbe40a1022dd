# setup and hold arcs of a timing view with the session's derates
# write_timing_model leaves set_timing_derate out of its check arcs. A parent derates the view's delay arcs as cell
# delays, so clock-to-output paths come out as in flat timing, but a check arc's data and clock parts are not
# derated, which made the setup arcs up to 0.12 ns kinder than flat timing. Each input's arcs are therefore timed
# here with and without the derates, and the difference is added to the model's values. The values without derates
# must equal the model's, which shows that both time the same paths.
proc view_check_arcs {clock_port clock_name} {
  set clock [get_clocks $clock_name]
  if {[llength $clock] != 1} { error "view_check_arcs: no clock $clock_name" }
  set period [get_property $clock period]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$name eq $clock_port || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} continue
    lappend inputs $port
  }

  # each input launched at the clock's edge at the port, captured by the propagated clock, with no uncertainty
  # The model leaves out the reset inputs' set_max_delay, so the exceptions from the inputs are taken off as well.
  unset_path_exceptions -from $inputs
  unset_input_delay $inputs
  unset_output_delay [all_outputs]
  set_input_delay 0 -clock $clock $inputs
  set_clock_uncertainty 0 [all_clocks]

  set arcs [dict create]
  foreach derates {derated nominal} {
    if {$derates eq "nominal"} { unset_timing_derate }
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set value none
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
          }
          dict set arcs $name $check $edge $derates $value
        }
      }
    }
  }
  return $arcs
}

# the model's setup and hold values moved by the derates' difference; every scalar constraint must be found
proc view_apply_derates {text arcs} {
  set starts {}
  foreach {match name} [regexp -all -inline -indices {(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend starts [lindex $match 0] [string range $text {*}$name]
  }
  lappend starts [string length $text] {}
  set result ""
  set done 0
  set patched 0
  set worst 0.0
  set largest 0.0
  foreach {start pin} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
    append result [string range $text $done [expr {$start - 1}]]
    set body [string range $text $start [expr {$next - 1}]]
    set from 0
    while {[regexp -indices -start $from {timing_type\s*:\s*(setup|hold)_rising;} $body match check]} {
      set check [string range $body {*}$check]
      if {![dict exists $arcs $pin $check]} { error "view_apply_derates: no timed $check arc for $pin" }
      set from [expr {[lindex $match 1] + 1}]
      set constraint {\A\s*(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}}
      while {[regexp -indices -start $from $constraint $body block edge value]} {
        set edge [string range $body {*}$edge]
        set model [string range $body {*}$value]
        set derated [dict get $arcs $pin $check $edge derated]
        set nominal [dict get $arcs $pin $check $edge nominal]
        if {$derated eq "none" || $nominal eq "none"} { error "view_apply_derates: $pin $check $edge has no timed path" }
        set difference [expr {abs($nominal - $model)}]
        if {$difference > 2e-5} {
          error "view_apply_derates: $pin $check $edge is $model in the model and $nominal timed without derates"
        }
        set worst [expr {max($worst, $difference)}]
        set added [expr {$derated - $nominal}]
        if {$added < -1e-6} { error "view_apply_derates: the derates make $pin $check $edge kinder ($added ns)" }
        set largest [expr {max($largest, $added)}]
        set written [format %.5f [expr {$model + $added}]]
        set body [string replace $body [lindex $value 0] [lindex $value 1] $written]
        set from [expr {[lindex $block 1] + 1 + [string length $written] - [string length $model]}]
        incr patched
      }
    }
    append result $body
    set done $next
  }
  append result [string range $text $done end]
  set expected [regexp -all {_constraint\(scalar\)} $text]
  if {$patched != $expected || $expected == 0} {
    error "view_apply_derates: $patched constraint values moved, the model has $expected"
  }
  puts [format "view_apply_derates: %d setup and hold values moved by up to %.5f ns, model and timing within %.6f ns" \
    $patched $largest $worst]
  return $result
}
