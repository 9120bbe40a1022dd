set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# environment in the top
# write_timing_model counts an input's driving cell into every arc from that input, so the abstract views are
# written from a session that sets slice_abstract_view and leaves the drivers out.
if {![info exists ::slice_abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the slice registers and hold in all four placements, because a
# slice north of the spine is mirrored and keeps its spine edge and the corners beside it next to the spine. Their
# figures and derivation stand in constraints/grade.tcl, which every mode's SDC reads first.
foreach clock $port_clocks {
  set outside [at_mean_arrival $clock]

  set_input_delay {*}$outside -add_delay -max $slice_budget(vin) [get_ports vin_*]
  set_input_delay {*}$outside -add_delay -min 0.0 [get_ports vin_*]
  set_output_delay {*}$outside -add_delay -max $slice_budget(vout) [get_ports vout_*]
  set_output_delay {*}$outside -add_delay -min $slice_budget(vout_min) [get_ports vout_*]

  set_input_delay {*}$outside -add_delay -max $slice_budget(spine) [get_ports {rst_n bist_en bist_read bist_write bist_data bist_addr*}]
  set_input_delay {*}$outside -add_delay -min 0.0 [get_ports {rst_n bist_en bist_read bist_write bist_data bist_addr*}]
  set_output_delay {*}$outside -add_delay -max $slice_budget(spine) [get_ports {idle bist_fail*}]
  set_output_delay {*}$outside -add_delay -min 0.0 [get_ports {idle bist_fail*}]
}
