# PORT ELECTRICAL
# The partition's north edge meets the spine across the 12 um channel: a buffer on one side, one buffer input
# and 2 fF of channel wire on the other.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flop to flop across a boundary there are 1111 - 35 = 1076 ps. The partition sits at the spine's south end,
# 12 um below banks 1 and 3 and up to 260 um from banks 0 and 2, which costs up to 250 ps of buffered wire.

# REQUESTS FROM THE TOP
# The update port register and the top's response and commit handshakes lie beside the north edge: register
# clock-to-output (60 ps), the wire (90 ps) and 300 ps of the top's logic leave 626 ps inside.
set requests [get_ports {rst_n req_valid req_data* rsp_ready cm_ready eng_ready}]
set_input_delay {*}$outside -max 450 $requests
set_input_delay {*}$outside -min 0 $requests

# BANK ANSWERS
# Metadata answers, write acknowledges and the group read bus leave a bank's registers with 576 ps, 576 ps
# and 376 ps of the bank's own (its budget), then cross the top's select and up to 260 um of spine. The
# partition keeps about 326 ps for each.
set answers [get_ports {md_rsp_* wack_valid}]
set_input_delay {*}$outside -max 750 $answers
set_input_delay {*}$outside -min 0 $answers
set read_bus [get_ports {rd_valid rd_group* rd_data*}]
set_input_delay {*}$outside -max 725 $read_bus
set_input_delay {*}$outside -min 0 $read_bus

# REQUESTS TO THE TOP
# Lock, metadata, engine and commit requests go through the top's arbiters into its registers; the wire
# (90 ps), 300 ps of arbitration and the setup (30 ps) leave the partition 476 ps from its clock.
set requests_out [get_ports {lock_* md_valid md_bank* md_tag* eng_valid eng_write eng_bank* eng_slot* eng_group*
  cm_valid cm_bank* cm_slot* cm_count* cm_fences* cm_unpin}]
set_output_delay {*}$outside -max 600 $requests_out
set_output_delay {*}$outside -min 0 $requests_out

# RESPONSES AND EVENTS
set responses [get_ports {req_ready rsp_valid rsp_status* event_*}]
set_output_delay {*}$outside -max 500 $responses
set_output_delay {*}$outside -min 0 $responses

# GROUP WRITE BUS
# The write data reaches the far banks through the bus select (100 ps) and 260 um (250 ps), and each bank keeps
# 426 ps for its write register, so the partition has 250 ps and its data register sits at the north edge.
set write_bus [get_ports eng_wdata*]
set_output_delay {*}$outside -max 825 $write_bus
set_output_delay {*}$outside -min 0 $write_bus
