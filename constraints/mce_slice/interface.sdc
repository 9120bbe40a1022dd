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
# slice north of the spine is mirrored and keeps its spine edge and the corners beside it next to the spine.
# vin_* is launched by a drop register in the spine within about 300 um of the west pins: 0.5 ns clock to output,
# 0.4 ns of buffered wire and 0.5 ns of skew against the slice's mean arrival come to 1.4 ns, budgeted as 2.0 ns.
# vout_* is captured by a pickup register as close to the east pins: 0.4 ns of wire, 0.2 ns setup and 0.5 ns of
# skew come to 1.1 ns. Timed in the top (top run 5) these paths took up to 2.096 ns at the slow corner and came up to
# 33 ps short of the mean edge at the fast one, so the budget is 2.2 ns, and the minimum -0.05 ns.
# rst_n, the MBIST bus and the spine outputs cross up to 1.2 mm to or from the middle of the spine: 0.5 ns clock to
# output or setup, 0.9 ns of buffered wire, 0.3 ns for the reset bypass mux and 0.5 ns of skew come to 2.2 ns,
# budgeted as 4.0 ns. The slice's own reset tree and the collars' fail registers take the rest of the period.
# Every other minimum is 0, so data never arrives before the mean clock edge.
foreach clock $port_clocks {
  set outside [at_mean_arrival $clock]

  set_input_delay {*}$outside -add_delay -max 2.0 [get_ports vin_*]
  set_input_delay {*}$outside -add_delay -min 0.0 [get_ports vin_*]
  set_output_delay {*}$outside -add_delay -max 2.2 [get_ports vout_*]
  set_output_delay {*}$outside -add_delay -min -0.05 [get_ports vout_*]

  set_input_delay {*}$outside -add_delay -max 4.0 [get_ports {rst_n bist_en bist_read bist_write bist_data bist_addr*}]
  set_input_delay {*}$outside -add_delay -min 0.0 [get_ports {rst_n bist_en bist_read bist_write bist_data bist_addr*}]
  set_output_delay {*}$outside -add_delay -max 4.0 [get_ports {idle bist_fail*}]
  set_output_delay {*}$outside -add_delay -min 0.0 [get_ports {idle bist_fail*}]
}
