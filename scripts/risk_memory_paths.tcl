source [file join [file dirname [info script]] risk_common.tcl]

set out $::env(RISK_OUT)
file mkdir $out

read_liberty [need $::env(RISK_STDCELL_LIB)]
read_liberty [need $::env(RISK_SRAM_LIB)]
read_verilog [need $::env(RISK_NETLIST)]
link_design mce_slice
read_spef [need $::env(RISK_SPEF)]
set bare_drivers [check_annotation]

# the tree is built, so port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc [need $::env(RISK_SDC)]
set_propagated_clock [all_clocks]

set macro_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set macros [get_cells -hierarchical -filter "ref_name == $macro_cell" *]
if {[llength $macros] != 3} { error "risk: expected three $macro_cell instances, found [llength $macros]" }

# the launch flop of a path and every load on its output net
proc launch_loads {facts label class start} {
  set instance [get_cells -of_objects [get_pins $start]]
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set cell [get_property $load_cell ref_name]
      set port [get_property $load lib_pin_name]
      if {[string match RM_IHPSG13* $cell]} {
        set role macro
      } elseif {$port eq "SCD"} {
        set role scan
      } else {
        set reached [names [get_cells -of_objects [get_fanout -from [get_pins -of_objects $load_cell -filter "direction == output"] -endpoints_only -flat]]]
        if {[llength $reached] && [llength [lsearch -all -inline -not $reached *observe_q*]] == 0} {
          set role observe
        } elseif {[lsearch -glob $reached */u_macro] >= 0} {
          set role path
        } else {
          set role functional
        }
      }
      puts $facts "launch_load\t$label\t$class\t[get_full_name $output]\t[get_full_name $load]\t$cell\t$port\t$role"
    }
  }
}

set facts [open $out/facts.tsv w]
puts $facts "annotation\t$bare_drivers"

# pin classes
set classes {
  address {A_ADDR* B_ADDR*}
  write_data {B_DIN* A_DIN*}
  bit_mask {A_BM* B_BM*}
  enables {A_MEN B_MEN A_WEN B_WEN A_REN B_REN}
}

foreach macro [lsort [names $macros]] {
  set label [string map {/u_macro {}} $macro]

  foreach {class patterns} $classes {
    set timed {}
    foreach pattern $patterns {
      set pins [get_pins $macro/$pattern]
      if {![llength $pins]} { error "risk: $macro has no pin $pattern" }
      foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        set ties [lmap driver $drivers {
          set cell [get_property [get_cells -of_objects $driver] ref_name]
          if {![string match sg13g2_tie* $cell]} continue
          set cell
        }]
        if {[llength $drivers] == 1 && [llength $ties] == 1} {
          puts $facts "tied\t$label\t$class\t[get_full_name $pin]\t[lindex $ties 0]"
        } else {
          lappend timed $pin
        }
      }
    }
    if {![llength $timed]} {
      puts $facts "all_tied\t$label\t$class"
      continue
    }
    set worst [report_worst $out/${label}_$class.rpt max -to $timed]
    launch_loads $facts $label $class [lindex $worst 0]
  }

  # read data from port A into the capture flops, port B's output left open
  set dout [get_pins $macro/A_DOUT*]
  foreach pin $dout {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "risk: [get_full_name $pin] drives nothing" }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $load]
      puts $facts "read_load\t$label\t[get_full_name $pin]\t[get_full_name $load]\t[get_property $instance ref_name]"
    }
  }
  foreach pin [get_pins $macro/B_DOUT*] {
    if {[get_nets -quiet -of_objects $pin] ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
      error "risk: [get_full_name $pin] has loads"
    }
  }
  report_worst $out/${label}_read_data.rpt max -from $dout
}

close $facts
puts "risk_memory_paths: done"
