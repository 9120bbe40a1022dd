# early and late views of one corner, from the late view that write_timing_model gives

# kit Liberty tables
proc pair_cell_text {file cell} {
  set text [exec cat $file]
  if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" "\n$text" match]} { error "$file has no cell $cell" }
  set from [lindex $match 0]
  if {![regexp -indices -start [lindex $match 1] {\n\s*cell\s*\(} $text next]} { set next [list [string length $text]] }
  list $text [string range $text $from [lindex $next 0]]
}

proc pair_template_axes {library template} {
  if {![regexp "lu_table_template\\s*\\(\\s*\"?$template\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}" $library -> body]} {
    error "no lu_table_template $template"
  }
  lmap name {variable_1 variable_2} {
    if {![regexp "$name\\s*:\\s*(\\w+)\\s*;" $body -> variable]} { error "template $template has no $name" }
    set variable
  }
}

proc pair_numbers {text} {
  set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
  if {![llength $numbers]} { error "no numbers in $text" }
  return $numbers
}

# {edge {delay table slew table} ...} of the first timing group on output_pin, tables as {slews caps rows}
proc pair_driver_tables {file cell output_pin} {
  lassign [pair_cell_text $file $cell] library body
  if {![regexp -indices "pin\\s*\\(\\s*\"?$output_pin\"?\\s*\\)" $body pin]} { error "$cell in $file has no pin $output_pin" }
  if {![regexp -indices -start [lindex $pin 1] {timing\s*\(\s*\)\s*\{} $body timing]} {
    error "pin $output_pin of $cell has no timing group"
  }
  set group [string range $body [lindex $timing 1] end]
  if {![regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $group -> input_pin]} { error "$cell/$output_pin timing has no related_pin" }
  if {![regexp {timing_sense\s*:\s*(\w+)\s*;} $group -> sense] || $sense ni {positive_unate negative_unate}} {
    error "$cell/$output_pin timing is not unate"
  }
  set tables [dict create input_pin $input_pin sense $sense]
  foreach {edge delay slew} {rise cell_rise rise_transition fall cell_fall fall_transition} {
    foreach {kind name} [list delay $delay slew $slew] {
      set pattern "$name\\s*\\(\\s*(\\w+)\\s*\\)\\s*\[\{\]\\s*index_1\\s*\\((\[^)\]*)\\)\\s*;\\s*index_2\\s*\\((\[^)\]*)\\)\\s*;\\s*values\\s*\\((\[^;\]*)\\)\\s*;"
      if {![regexp $pattern $group -> template first second values]} { error "$cell/$output_pin has no $name table" }
      if {[pair_template_axes $library $template] ne {input_net_transition total_output_net_capacitance}} {
        error "$cell/$output_pin $name is not indexed by input transition and load"
      }
      set slews [pair_numbers $first]
      set caps [pair_numbers $second]
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $values] { lappend rows [pair_numbers $row] }
      if {[llength $rows] != [llength $slews] || [llength [lindex $rows 0]] != [llength $caps]} {
        error "$cell/$output_pin $name is not [llength $slews] by [llength $caps]"
      }
      dict set tables $edge $kind [list $slews $caps $rows]
    }
  }
  return $tables
}

proc pair_smallest_transition {file cell output_pin} {
  set tables [pair_driver_tables $file $cell $output_pin]
  tcl::mathfunc::min {*}[lmap edge {rise fall} { lindex [dict get $tables $edge delay] 0 0 }]
}

# bilinear lookup, extrapolated past the axes, as the timer does
proc pair_segment {axis value} {
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $value >= [lindex $axis [expr {$index + 1}]]} { incr index }
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  list $index [expr {($value - $low) / ($high - $low)}]
}

proc pair_lookup {table slew cap} {
  lassign $table slews caps rows
  lassign [pair_segment $slews $slew] i x
  lassign [pair_segment $caps $cap] j y
  set y00 [lindex $rows $i $j]
  set y01 [lindex $rows $i [expr {$j + 1}]]
  set y10 [lindex $rows [expr {$i + 1}] $j]
  set y11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  expr {(1 - $x) * (1 - $y) * $y00 + $x * (1 - $y) * $y10 + $x * $y * $y11 + (1 - $x) * $y * $y01}
}

# output tables
# write_timing_model takes, per clock edge and output edge, the arrival at the port without port loads, derates or
# input delays, and adds the port driver's own table along the load axis less its delay at the extracted load. The
# same is done here for both sides, each with its own slews, so the late side must give back the model's tables.
# An input-to-output arc is built alike from the input's own paths, timed from the arrival at the input, with its
# rise and fall at the input merged by output edge as in the model.
proc pair_output_tables {clock kit_lib} {
  unset_timing_derate
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  set_load 0 [all_outputs]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set scene [sta::cmd_scene]
  set clock_object [sta::find_clock $clock]
  set drivers [dict create]
  set result [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {![llength $net]} { error "output $name has no net of its name" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "output $name has [llength $driver] driving pins" }
    set instance [get_full_name [get_cells -of_objects $driver]]
    set cell [get_property [get_cells $instance] ref_name]
    if {[regexp {^sg13g2_tie} $cell]} continue
    if {![dict exists $drivers $cell]} {
      dict set drivers $cell [pair_driver_tables $kit_lib $cell [get_property $driver lib_pin_name]]
    }
    set tables [dict get $drivers $cell]
    set input [get_pins $instance/[dict get $tables input_pin]]
    set load [expr {[$net capacitance $scene max] * 1e12}]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]

    # inputs in the port's fanin, clock sources left out as in the model
    set sources {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![$pin is_top_level_port] || [get_property $pin direction] ne "input" || [sta::is_clock_src $pin]} continue
      lappend sources [get_full_name $pin]
    }

    foreach side {max min} {
      set arrivals [dict create]
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          # The input delays that view_check_arcs sets stay on the ports, because sdc.tcl refuses to unset those with a
          # reference pin. Their paths are left out here, or an input's early arrival would become a clock edge's.
          set start [[$path start_path] pin]
          if {[$start is_top_level_port] && ![sta::is_clock_src $start]} continue
          if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> from mark]} {
            $paths finish
            error "unread path tag at $name: [$path tag]"
          }
          if {$from ne $clock} continue
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [$clock_object time $clock_edge]) * 1e9}]
          set key [list $clock_edge $edge]
          if {[dict exists $arrivals $key]} { set time [tcl::mathfunc::$side $time [dict get $arrivals $key]] }
          dict set arrivals $key $time
        }
        $paths finish
      }

      # input-to-output paths, one input at a time
      foreach source $sources {
        foreach source_edge {rise fall} {
          foreach edge {rise fall} {
            set ends [find_timing_paths -unconstrained -${source_edge}_from [get_ports $source] -${edge}_to $port \
              -path_delay $side -group_path_count 4 -endpoint_path_count 4]
            foreach end $ends {
              if {![$end is_unconstrained]} {
                error "the path from $source to $name is constrained, so the timer's choice need not be its extreme arrival"
              }
              set path [$end path]
              set time [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
              set key [list $source $edge]
              if {[dict exists $arrivals $key]} { set time [tcl::mathfunc::$side $time [dict get $arrivals $key]] }
              dict set arrivals $key $time
            }
          }
        }
      }

      foreach arc [list rise fall {*}$sources] {
        if {![dict exists $arrivals [list $arc rise]] && ![dict exists $arrivals [list $arc fall]]} continue
        foreach edge {rise fall} {
          set from_edge [expr {[dict get $tables sense] eq "positive_unate" ? $edge : ($edge eq "rise" ? "fall" : "rise")}]
          if {![dict exists $arrivals [list $arc $edge]]} {
            dict set result $name $side $arc $edge none
            continue
          }
          set slew [get_property $input slew_${side}_${from_edge}]
          set delay_table [dict get $tables $edge delay]
          set slew_table [dict get $tables $edge slew]
          set arrival [dict get $arrivals [list $arc $edge]]
          set own [pair_lookup $delay_table $slew $load]
          set delays {}
          set slews {}
          foreach cap [lindex $delay_table 1] {
            lappend delays [expr {$arrival + [pair_lookup $delay_table $slew $cap] - $own}]
            lappend slews [pair_lookup $slew_table $slew $cap]
          }
          dict set result $name $side $arc $edge [list $delays $slews]
        }
      }
    }
  }
  return $result
}

# view text by pin, with the output arcs' tables replaced by those of one side
# Every late table must match the model's within 0.02 ps, and every output arc must have been computed. Clocked arcs
# are keyed by clock edge, input-to-output arcs by their input.
proc pair_replace_tables {text tables side} {
  set tolerance 2e-5
  set starts {}
  foreach {match name} [regexp -all -inline -indices {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend starts [lindex $match 0] [string range $text {*}$name]
  }
  lappend starts [string length $text] {}
  set result ""
  set done 0
  set replaced 0
  set kept 0
  set combinational 0
  set used [dict create]
  set worst 0.0
  foreach {start pin} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
    append result [string range $text $done [expr {$start - 1}]]
    set body [string range $text $start [expr {$next - 1}]]
    set from 0
    while {[regexp -indices -start $from {timing_type\s*:\s*(rising|falling|combinational)\w*\s*;} $body match type]} {
      set type [string range $body {*}$type]
      if {$type eq "combinational"} {
        set before [string range $body 0 [lindex $match 0]]
        set group [lindex [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $before] end 0]
        set related {}
        if {$group ne ""} { set related [regexp -all -inline {related_pin\s*:\s*"([^"]+)"\s*;} [string range $before $group end]] }
        if {[llength $related] != 2} { error "pair_replace_tables: combinational arc on $pin without one related_pin" }
        set arc [lindex $related 1]
        set label "$arc to"
        set what "combinational from $arc"
      } else {
        set arc [expr {$type eq "rising" ? "rise" : "fall"}]
        set label "clock $arc to"
        set what $type
      }
      set from [expr {[lindex $match 1] + 1}]
      foreach {name edge kind} {cell_rise rise 0 rise_transition rise 1 cell_fall fall 0 fall_transition fall 1} {
        set pattern "\\A(\\s*\\w+\\(\\w+\\)\\s*\\{\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\")(\[^\"\]*)\"\\);\\s*\\}"
        if {![regexp -indices -start $from $pattern $body block head values]} {
          error "pair_replace_tables: unread $type arc on $pin"
        }
        if {![regexp "^\\s*$name\\(" [string range $body {*}$block]]} { error "pair_replace_tables: $pin $type arc has no $name next" }
        if {![dict exists $tables $pin max $arc $edge] || ![dict exists $tables $pin $side $arc $edge]} {
          error "pair_replace_tables: no computed $label $edge table for $pin"
        }
        dict set used $pin $arc 1
        # An output edge that no path from this clock edge reaches (the other edge of axi_clk_out) keeps the
        # model's placeholder in both views. An input-to-output edge has a table only where the model found a path.
        if {[dict get $tables $pin max $arc $edge] eq "none"} {
          if {$type eq "combinational"} { error "pair_replace_tables: $pin has a $name table and no path from $arc" }
          incr kept
          set from [expr {[lindex $block 1] + 1}]
          continue
        }
        if {[dict get $tables $pin $side $arc $edge] eq "none"} {
          error "pair_replace_tables: $pin has a late $label $edge path and no $side one"
        }
        set model [split [string range $body {*}$values] ,]
        set late [lindex [dict get $tables $pin max $arc $edge] $kind]
        if {[llength $model] != [llength $late]} { error "pair_replace_tables: $pin $name has [llength $model] values" }
        foreach written $model computed $late {
          set difference [expr {abs($written - $computed)}]
          if {$difference > $tolerance} {
            error "pair_replace_tables: $pin $what $name is $written in the model and [format %.6f $computed] computed"
          }
          set worst [expr {max($worst, $difference)}]
        }
        set values_text [join [lmap value [lindex [dict get $tables $pin $side $arc $edge] $kind] { format %.5f $value }] ,]
        set body [string replace $body [lindex $values 0] [lindex $values 1] $values_text]
        set from [expr {[lindex $block 1] + 1 + [string length $values_text] - ([lindex $values 1] - [lindex $values 0] + 1)}]
        incr replaced
        if {$type eq "combinational"} { incr combinational }
      }
    }
    append result $body
    set done $next
  }
  append result [string range $text $done end]
  dict for {pin sides} $tables {
    foreach arc [dict keys [dict get $sides max]] {
      if {[dict exists $used $pin $arc]} continue
      if {$arc in {rise fall}} { error "pair_replace_tables: the model has no ${arc} edge arc on $pin" }
      error "pair_replace_tables: the model has no combinational arc from $arc on $pin"
    }
  }
  puts [format "pair_replace_tables: %s side, %d output tables replaced, %d of them input to output, %d without a path\
    kept, model and computed late tables within %.6f ns" $side $replaced $combinational $kept $worst]
  return $result
}

# max_transition on every input pin, the largest budgeted edge rounded up
proc pair_max_transitions {text budgets} {
  set count 0
  foreach name [dict keys $budgets] {
    lassign [dict get $budgets $name] rise fall
    set limit [format %.5f [expr {ceil(max($rise, $fall) * 1e5 - 1e-6) / 1e5}]]
    set pattern "(\\n(\\s*)pin\\(\"[string map [list "\[" "\\\[" "\]" "\\\]"] $name]\"\\)\\s*\[\{\]\\s*direction\\s*:\\s*input;\\s*(?:clock\\s*:\\s*true;\\s*)?capacitance\\s*:\\s*\[0-9.\]+;)"
    if {[regsub $pattern $text "\\1\n\\2  max_transition : $limit;" text] != 1} {
      error "pair_max_transitions: no input pin $name to limit"
    }
    incr count
  }
  puts "pair_max_transitions: $count input pins"
  return $text
}

# the two files of a pair may differ only in the library name and the output arcs' tables, early never above late
# A timing group without its own timing_type line is read as unknown, so its tables may not differ.
proc pair_compare {max_file min_file} {
  set tolerance 2e-5
  set late [split [exec cat $max_file] \n]
  set early [split [exec cat $min_file] \n]
  if {[llength $late] != [llength $early]} {
    error "pair_compare: $max_file has [llength $late] lines, $min_file [llength $early]"
  }
  set pin ""
  set type ""
  set table ""
  set differing 0
  set largest 0.0
  set number 0
  foreach line $late other $early {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} { set type "" }
    regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
    regexp {^\s*(\w+)\((?:\w+)\)\s*\{} $line -> table
    if {$line eq $other} continue
    incr differing
    if {$number == 1 && [regexp {^library \((\S+)_max\) \{$} $line -> name] && $other eq "library (${name}_min) \{"} continue
    if {$type ni {rising_edge falling_edge combinational} || $table ni {cell_rise cell_fall rise_transition fall_transition} ||
        ![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] ||
        ![regexp {^(\s*values\(")([^"]*)("\);)$} $other -> other_head other_values other_tail] ||
        $head ne $other_head || $tail ne $other_tail} {
      error "pair_compare: line $number differs outside the output arcs' tables (pin $pin, $type $table)"
    }
    set late_values [split $values ,]
    set early_values [split $other_values ,]
    if {[llength $late_values] != [llength $early_values]} { error "pair_compare: line $number has tables of different sizes" }
    foreach a $late_values b $early_values {
      if {![string is double -strict $a] || ![string is double -strict $b]} { error "pair_compare: unread value on line $number" }
      if {$b - $a > $tolerance} {
        error "pair_compare: $pin $type $table early $b exceeds late $a on line $number"
      }
      set largest [expr {max($largest, $a - $b)}]
    }
  }
  if {$differing == 0} { error "pair_compare: $max_file and $min_file are the same" }
  puts [format "pair_compare: %d lines differ, all in the output arcs' tables, early up to %.5f ns below late" \
    $differing $largest]
}
