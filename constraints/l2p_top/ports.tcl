# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# LOOKUP AND UPDATE PORTS
set requests [get_ports {host_req_valid host_req_lba* host_rsp_ready gc_req_valid gc_req_lba* gc_rsp_ready
  upd_req_valid upd_req_data* upd_rsp_ready}]
set_input_delay {*}$outside -max 550 $requests
set_input_delay {*}$outside -min 0 $requests
set responses [get_ports {host_req_ready host_rsp_valid host_rsp_ppa* host_rsp_hit gc_req_ready gc_rsp_valid
  gc_rsp_ppa* gc_rsp_hit upd_req_ready upd_rsp_valid upd_rsp_status*}]
set_output_delay {*}$outside -max 500 $responses
set_output_delay {*}$outside -min 0 $responses

# FILL AND FLUSH STREAMS
set streams_in [get_ports {fill_tvalid fill_tdata* fill_tlast flush_tready}]
set_input_delay {*}$outside -max 450 $streams_in
set_input_delay {*}$outside -min 0 $streams_in
set streams_out [get_ports {fill_tready flush_tvalid flush_tdata* flush_tlast}]
set_output_delay {*}$outside -max 450 $streams_out
set_output_delay {*}$outside -min 0 $streams_out

# REGISTER RING
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# RESETS
# Both resets assert asynchronously into two-flop synchronizers, and the core reset also forces the ready
# outputs low. Assertion is bounded to one core period, so it reaches every synchronizer and ready gate
# within a cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n ring_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring node crosses to clk by toggles through two-flop synchronizers, with data held until acknowledged.
# The crossing is bounded to one core period, so held data settles before the toggle is seen.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledges and read data cross back to ring_clk the same way, within one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
