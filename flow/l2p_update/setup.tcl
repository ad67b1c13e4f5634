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
