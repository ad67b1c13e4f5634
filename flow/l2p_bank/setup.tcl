# THREADS
# The bank's detailed route was the longest step of a clean build on four threads (85 minutes in r08).
set_thread_count 8

# LIBRARIES
set vts {RVT LVT SLVT}
set corners {slow fast}
set macros {fakeram7_64x256}

# CONSTRAINTS
set sdc_file constraints/l2p_bank/func.sdc

# FLOORPLAN
# The outline keeps the plan's 170 x 117 um proportions and takes its area from the netlist.
set utilization 0.46
set repair_allowance 0.10
set aspect [expr {117.0 / 170.0}]
set compare_column 24.0
set macro_halo 2.0
set tap_distance 25
set top_layer M6
set pin_layers {M4 M6}
set supply_pin_layer M6

# Port groups from north to south along the east edge, in the order that data moves through the bank.
set port_order {
  clk rst_n
  lk_valid lk_port lk_tag* lk_offset*
  lk_rsp_*
  md_valid md_by_slot md_pin md_tag* md_slot*
  md_rsp_*
  meta_*
  eng_valid eng_ready eng_write eng_id* eng_slot* eng_group*
  wbus_data*
  wack_*
  rd_valid rd_id* rd_group* rd_data* rd_grant
  eng_starve
  scan_en scan_in* scan_out*
}

# PLACEMENT
set place_density 0.62
set scan_enable_port scan_en
set slvt_limit 0.28

# CHECKS
set modes {func constraints/l2p_bank/func.sdc shift constraints/l2p_bank/shift.sdc}
set macro_orientations {R0 MY}
set free_enable_modes {shift}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Leaves of up to 20 sinks within 60 um left 3 register clock pins at 62.8 ps of slew at TT against 60 (r17).
# Leaves of 12 sinks within 30 um, as in the update partition, passed the slew (34.3 ps) but left one port
# register 58.4 ps ahead of the port registers' mean at SS against 55.6 (bank trial on d58601e's files), so port
# registers that lead by over port_clock_window get a delay buffer (flow/cts.tcl).
set clock_cluster_size 12
set clock_cluster_diameter 30
set register_clock_pin CLK
set port_clock_window 35
set port_clock_rounds 3
set port_clock_delay BUFx2_ASAP7_75t_R
set sram_clock_pin clk
set sram_branch_driver BUFx8_ASAP7_75t_R
set sram_branch_trunk BUFx12_ASAP7_75t_R
set sram_branch_delay BUFx4_ASAP7_75t_R
set sram_fast_lead 60
# Hold inside a bank read 10 ps worse in flat timing across the levels than in the bank's own sign-off (scan
# paths of u_bank2 and u_bank3: -6.6 ps at FF against +3.4 ps, r11). A margin of 20 ps did not serve: the tree
# stage then put hold buffers on input-port paths (1,452 in all against 931), and setup from md_slot fell to
# -35.6 ps (r13). The margin is 10 ps again, and the flat hold miss stays open.
set hold_margin 10
set setup_margin 30
set hold_buffer_percent 20
set eco_rounds 6
set eco_paths 2000
# Vt swaps take paths within this many ps of failing (flow/eco.tcl).
set eco_setup_margin 15
set eco_hold_margin 5

# ROUTING
# Percent below the slew limit that the global-route repair aims at (flow/groute.tcl).
set slew_margin 20
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {FILLER* TAPCELL* DECAP*}
