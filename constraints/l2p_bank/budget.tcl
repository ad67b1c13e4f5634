# PORT ELECTRICAL
# A bank port meets the spine across the 12 um channel: a buffer on one side, one buffer input and 2 fF of
# channel wire on the other.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flop to flop across the boundary there are 1111 - 35 = 1076 ps. The spine's registers lie within 92 um of
# the bank's port edge (half the spine and the channel), which costs about 90 ps of buffered wire at SS.

# REQUESTS FROM THE SPINE
# Register clock-to-output (60 ps), the wire (90 ps) and up to 300 ps of crossbar and engine select in the top
# leave the bank 626 ps from its edge to its input registers.
set requests [get_ports {rst_n lk_valid lk_port lk_tag* lk_offset* md_valid md_by_slot md_pin md_tag* md_slot*
  meta_* eng_valid eng_write eng_id* eng_slot* eng_group* rd_grant}]
set_input_delay {*}$outside -max 450 $requests
set_input_delay {*}$outside -min 0 $requests

# GROUP WRITE BUS
# The bus comes from the update partition or the fill engine at the spine's south end and reaches the far
# banks after up to 260 um (250 ps) and the bus select (100 ps). The bank keeps 426 ps for its write register.
set write_bus [get_ports wbus_data*]
set_input_delay {*}$outside -max 650 $write_bus
set_input_delay {*}$outside -min 0 $write_bus

# RESPONSES TO THE SPINE
# Every bank output leaves a register. The wire (90 ps), the four-bank response select (150 ps), the setup of
# the spine's register (30 ps) and 230 ps for the top's own logic leave the bank 576 ps.
set responses [get_ports {lk_rsp_* md_rsp_* eng_ready wack_* rd_group* eng_starve}]
set_output_delay {*}$outside -max 500 $responses
set_output_delay {*}$outside -min 0 $responses

# GROUP READ BUS
# Read data crosses the spine to the update partition and the flush engine, as far as the write bus runs, so
# the bank's return register sits near its port edge and keeps 376 ps.
# rd_valid and rd_id leave the same register and keep the same 376 ps: the top's read grant goes from one bank's
# rd_valid and rd_id through the rotating priority into every bank's rd_grant, and with 576 ps out of the one
# bank and 626 ps into the other the two budgets alone came to 1202 ps of the 1076 (r15's top missed by 85.6 ps
# on u_bank1/rd_valid to u_bank3/rd_grant). 376 and 626 ps leave the top 74 ps of budget on that path, which
# it meets only as far as the banks beat their budgets.
set read_bus [get_ports {rd_data* rd_valid rd_id*}]
set_output_delay {*}$outside -max 700 $read_bus
set_output_delay {*}$outside -min 0 $read_bus
