# THREADS
# The update's detailed route is the longest of the partitions and is on the way to the top, so it runs on
# eight threads.
set_thread_count 8

# LIBRARIES
set vts {RVT LVT SLVT}
set corners {slow fast}
set macros {}

# CONSTRAINTS
set sdc_file constraints/l2p_update/func.sdc

# FLOORPLAN
# The width stays at the 140 um that the spine leaves between the channels to banks 1 and 3; the height follows
# from the netlist.
set utilization 0.50
set repair_allowance 0.15
set width 140.0
set tap_distance 25
set top_layer M6
set supply_pin_layer M6

# Port groups from west to east along the north edge, in the order that an update uses them.
set port_order {
  clk rst_n
  req_valid req_ready req_data*
  md_valid md_bank* md_tag*
  md_rsp_*
  lock_valid* lock_segment*
  eng_valid eng_ready eng_write eng_bank* eng_slot* eng_group*
  rd_valid rd_group* rd_data*
  eng_wdata*
  wack_valid
  cm_*
  rsp_valid rsp_ready rsp_status*
  event_*
  scan_en scan_in* scan_out*
}

# Registers of the coalesce decision: the left and right match flags, and the regions, inserts and shift that
# the decision stage registers for the repack.
set coalesce_patterns {u_search.*_match_q* u_back.*_match_q* region_* insert?* repack_shift*}
set whitespace_area 220.0
set whitespace_density 50

# PLACEMENT
set place_density 0.60
set scan_enable_port scan_en
set slvt_limit 0.28

# CHECKS
set modes {func constraints/l2p_update/func.sdc shift constraints/l2p_update/shift.sdc}
set free_enable_modes {shift}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Leaves of 20 sinks over up to 100 um of wire broke the 60 ps clock-pin slew at TT (26 pins at 68.7 ps, r10), so
# clusters are smaller and tighter here than in the bank. With 16 sinks within 40 um, 7 pins still read 67.3 ps
# (r16), so the leaves now take 12 sinks within 30 um.
set clock_cluster_size 12
set clock_cluster_diameter 30
set sram_clock_pin clk
set sram_branch_driver BUFx8_ASAP7_75t_R
set sram_branch_trunk BUFx12_ASAP7_75t_R
set sram_branch_delay BUFx4_ASAP7_75t_R
set sram_fast_lead 60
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
