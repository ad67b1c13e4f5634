// Register ring node of the map engine, node 2 on the ring.
module l2p_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,                      // raw ring reset port
  input  logic        clk,
  input  logic        rst_n,                           // raw core reset port
  input  logic        core_rst_n,                      // synchronized core reset

  // SCAN
  input  logic        scan_en,
  input  logic        scan_in_ring,
  output logic        scan_out_ring,
  input  logic        scan_in_core,
  output logic        scan_out_core,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // SLOT COMMAND
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [1:0]  cmd_bank,
  output logic [3:0]  cmd_slot,
  input  logic        cmd_busy,
  input  logic        cmd_done,

  // EVENTS
  input  logic        ev_host_lookup,
  input  logic        ev_gc_lookup,
  input  logic        ev_upd_ok,
  input  logic        ev_upd_stale,
  input  logic        ev_upd_other,
  input  logic        ev_fill_done,
  input  logic        ev_flush_done,
  input  logic [33:0] ev_stale_lba,
  input  logic [3:0]  ev_stale_opcode
);

  // SCAN
  // Chains are stitched after synthesis, one for each clock domain.
  assign scan_out_ring = 1'b0;
  assign scan_out_core = 1'b0;

  // RING RESET
  logic ring_reset_n;

  l2p_rst_sync u_ring_rst (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_reset_n)
  );

  // CROSSING
  logic        ring_send;
  logic        ring_ack;
  logic        ring_core_up;
  logic        core_strobe;
  logic        req_write;
  logic [7:0]  req_address;
  logic [31:0] req_data;
  logic [31:0] read_data;

  l2p_ring_cdc u_cdc (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_reset_n (ring_reset_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .ring_send   (ring_send),
    .ring_ack     (ring_ack),
    .ring_core_up (ring_core_up),
    .core_strobe  (core_strobe)
  );

  // RING SIDE
  l2p_ring_frame u_frame (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_up        (ring_core_up),
    .send          (ring_send),
    .ack            (ring_ack),
    .core_read_data (read_data),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data)
  );

  // CORE SIDE
  l2p_ring_regs u_regs (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .strobe          (core_strobe),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_data        (req_data),
    .read_data       (read_data),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_bank        (cmd_bank),
    .cmd_slot        (cmd_slot),
    .cmd_busy        (cmd_busy),
    .cmd_done        (cmd_done),
    .ev_host_lookup  (ev_host_lookup),
    .ev_gc_lookup    (ev_gc_lookup),
    .ev_upd_ok       (ev_upd_ok),
    .ev_upd_stale    (ev_upd_stale),
    .ev_upd_other    (ev_upd_other),
    .ev_fill_done    (ev_fill_done),
    .ev_flush_done   (ev_flush_done),
    .ev_stale_lba    (ev_stale_lba),
    .ev_stale_opcode (ev_stale_opcode)
  );

endmodule
