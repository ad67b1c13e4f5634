# THREADS
# The top's detailed route is the longest step of the flow and the top waits for both partitions, so it runs on
# twelve threads of fifteen cores; sign-off runs and ECO 1 go beside it at a lower priority.
set_thread_count 12

# LIBRARIES
set vts {RVT LVT SLVT}
set corners {slow fast}
set macros {}
set partitions {l2p_bank l2p_update}

# CONSTRAINTS
set sdc_file constraints/l2p_top/func.sdc

# FLOORPLAN
# Partitions sit about 8 um in from the die's west and east edges and 4 um from its north and south edges, with
# channels of at most 12 um between facing edges. The spine's width is the update partition's and its two
# channels.
set edge_margin_x 8.0
set edge_margin_y 4.0
set channel 12.0
set tap_distance 25
set top_layer M7
set supply_pin_layer M7

# Banks by instance, with the orientation that turns each port edge toward the spine and its ports toward the
# die's mid-height.
set bank_places {
  u_bank0 {west north MX}
  u_bank1 {west south R0}
  u_bank2 {east north R180}
  u_bank3 {east south MY}
}

# Port groups from west to east along the spine's north edge, in the map cache manager's order.
set north_order {
  host_req_* host_rsp_*
  fill_*
  upd_req_* upd_rsp_*
  flush_*
  gc_req_* gc_rsp_*
}
set west_order {ring_clk ring_rst_n ring_in_* ring_out_*}
# South pins lie in the channels on either side of the update partition, each chain's pins in the one nearer its
# partition: from the west channel, banks 2 and 3's chains crossed the die to their scan_in pins and missed the
# port budget in func mode by up to 72.5 ps at SS (r13).
set south_order {clk rst_n scan_en scan_in\\\[[0-7]\\\] scan_in\\\[1[6-9]\\\] scan_in\\\[2[0-3]\\\]
  scan_out\\\[[0-7]\\\] scan_out\\\[1[6-9]\\\] scan_out\\\[2[0-3]\\\]}
set south_east_order {scan_in\\\[[89]\\\] scan_in\\\[1[0-5]\\\] scan_out\\\[[89]\\\] scan_out\\\[1[0-5]\\\]}

# Registers at the head of the request crossbar and its bank input registers, where the host waiting count goes.
set crossbar_patterns {host_head_* gc_head_* lk_valid* lk_port*}
set whitespace_area 220.0
set whitespace_density 50

# PLACEMENT
set place_density 0.35
# Each bank's rd_valid reaches its own rd_grant through three gates of the read arbiter (flow/place.tcl).
set partition_loops {rd_valid rd_grant}
# Partition data inputs driven from farther than this many um get a buffer at the pin (flow/place.tcl).
set partition_input_buffer BUFx4_ASAP7_75t_R
set partition_input_distance 25
# The views' max_transition at every partition data input (flow/levels.mk). Drivers of inputs that read within
# slew_margin percent of it on the global routes, or within the ECO stage's margin on the extracted wires, are
# sized up from these cells (flow/partition_inputs.tcl).
set partition_input_slew_limit 100
set partition_input_drivers {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11}
# Setup repair on global routes removed partition input buffers, and a buffer 51 um away then drove a bank
# input at 152.7 ps (r22 probe), so it keeps every buffer.
set groute_keep_buffers 1
set scan_enable_port scan_en
set slvt_limit 0.28

# CHECKS
set modes {func constraints/l2p_top/func.sdc shift constraints/l2p_top/shift.sdc}
set free_enable_modes {shift}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Leaves of 20 sinks over up to 100 um of wire broke the 60 ps clock-pin slew at TT (20 pins at 72.2 ps, r11), so
# clusters are smaller and tighter here than in the bank.
set clock_cluster_size 16
set clock_cluster_diameter 40
set sram_clock_pin clk
set sram_branch_driver BUFx8_ASAP7_75t_R
set sram_branch_trunk BUFx12_ASAP7_75t_R
set sram_branch_delay BUFx4_ASAP7_75t_R
set sram_fast_lead 60
# Port registers behind a clock gate that lag the port registers' mean at SS by more than this many ps have their
# gate clocked from one tree level further up (flow/cts.tcl).
set register_clock_pin CLK
set clock_gate_pin CLK
set port_gate_window 40
set port_gate_rounds 3
# Copies of a partition get a clock driver each and have their clock pins brought within this many ps of each
# other at SS (flow/cts.tcl), by at most partition_clock_buffers delay buffers a level.
set partition_clock_pin clk
set partition_clock_driver BUFx12_ASAP7_75t_R
set partition_clock_delay BUFx2_ASAP7_75t_R
set partition_clock_tolerance 15
set partition_clock_buffers 12
# Each partition's flops, at its pin's arrival plus its view's longest clock tree path, are brought within this
# many ps of the top registers' mean at SS (flow/cts.tcl), about half the port registers' 55.6 ps window.
set partition_level_tolerance 30
# The repairs leave the clock cells and the buffers ahead of the partitions' clock pins as built (flow/cts.tcl).
set keep_clock_cells 1
set hold_margin 10
set setup_margin 30
# The top's registers sit about 800 ps down a tree that waits for the partitions' own trees, so
# hold at its ports and across the levels takes more buffers than the default 20% of the cells allows.
set hold_buffer_percent 60
set eco_rounds 6
set eco_paths 2000
# Vt swaps take paths within this many ps of failing (flow/eco.tcl).
set eco_setup_margin 15
set eco_hold_margin 5
# Paths into a partition take this margin instead (flow/eco.tcl): in r22 the top's run read bank_md_tag[6] into
# u_bank3/md_tag[6] at +22.9 ps at SS, and flat timing read the same path into held_fences[149] at -7.0 ps.
# Since 9174580 the views carry the partitions' derates, which were most of that gap; the margin is kept as r22
# set it until a run measures what remains (doc/plan.rst, Partition ports), so it now counts on top of them.
set eco_partition_setup_margin 40
# Paths from a partition get delay buffers up to this hold margin at FF (flow/eco.tcl): in r22 the top's run read
# u_bank0/md_rsp_fences[33] into u_md_router at +10.1 ps, and flat timing at -1.5 ps. Kept as the setup margin.
set eco_partition_hold_margin 15
# On paths within this many ps of failing after the swaps, the second of two buffers at most this many um apart,
# the first driving only the second, is removed (flow/eco_ports.tcl).
set eco_buffer_pair_margin 5
set eco_buffer_pair_distance 5
# Port registers of these clocks whose clock arrives more than eco_port_clock_target ps before the clock's mean at
# the slow corner get up to eco_port_clock_buffers delay buffers on their clock pins (flow/eco_ports.tcl).
# Sign-off's limit is 55.6 ps at every corner; the slow corner has the widest spread.
set eco_port_clocks {clk}
set eco_port_clock_target 45
set eco_port_clock_cell BUFx2_ASAP7_75t_R
set eco_port_clock_buffers 3
set eco_port_skip {scan_* rst_n ring_rst_n}

# ROUTING
# Percent below the slew limit that the global-route repair aims at (flow/groute.tcl).
set slew_margin 20
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {FILLER* TAPCELL* DECAP*}
