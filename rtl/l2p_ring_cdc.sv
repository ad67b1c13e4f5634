// Request and acknowledge toggles between the ring clock and the core clock.
module l2p_ring_cdc (
  input  logic ring_clk,
  input  logic ring_rst_n,                             // raw ring reset port
  input  logic ring_reset_n,                           // synchronized ring reset
  input  logic clk,
  input  logic rst_n,                                  // raw core reset port
  input  logic core_rst_n,                             // synchronized core reset

  // RING SIDE
  input  logic ring_send,
  output logic ring_ack,
  output logic ring_core_up,

  // CORE SIDE
  output logic core_strobe
);

  // CROSSING RESETS
  // Either reset clears the crossing flops of both sides at once, so that no
  // toggle edge is ever produced by a reset. Each side releases in its own clock.
  logic both_rst_n;
  logic ring_cross_rst_n;
  logic core_cross_rst_n;

  assign both_rst_n = ring_rst_n & rst_n;

  l2p_rst_sync u_ring_cross_rst (
    .clk    (ring_clk),
    .arst_n (both_rst_n),
    .rst_n  (ring_cross_rst_n)
  );

  l2p_rst_sync u_core_cross_rst (
    .clk    (clk),
    .arst_n (both_rst_n),
    .rst_n  (core_cross_rst_n)
  );

  // RING SIDE
  logic req_toggle;
  logic ack_toggle;
  logic ack_sync;
  logic ack_seen;

  always_ff @(posedge ring_clk or negedge ring_cross_rst_n) begin
    if (!ring_cross_rst_n) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (ring_send) begin
        req_toggle <= !req_toggle;
      end
      ack_seen <= ack_sync;
    end
  end

  l2p_sync u_ack_sync (
    .clk     (ring_clk),
    .clear_n (ring_cross_rst_n),
    .d       (ack_toggle),
    .q       (ack_sync)
  );

  // The acknowledge is decoded into a flop. Either reset clears ack_sync and
  // ack_seen at slightly different times, and their exclusive-or would
  // pulse while it does; a flop samples that pulse at most once, before
  // its own clear, and holds 0 from the next edge on.
  always_ff @(posedge ring_clk or negedge ring_cross_rst_n) begin
    if (!ring_cross_rst_n) begin
      ring_ack <= 1'b0;
    end else begin
      ring_ack <= ack_sync ^ ack_seen;
    end
  end

  // Peer state for the frame logic
  // The crossing reset asserts asynchronously, so it is sampled again before
  // the frame state machine reads it as data. It stays low for at least two
  // ring_clk edges after release, so even a short core reset is seen.
  l2p_sync u_core_up_sync (
    .clk     (ring_clk),
    .clear_n (ring_reset_n),
    .d       (ring_cross_rst_n),
    .q       (ring_core_up)
  );

  // CORE SIDE
  logic req_sync;

  l2p_sync u_req_sync (
    .clk     (clk),
    .clear_n (core_cross_rst_n),
    .d       (req_toggle),
    .q       (req_sync)
  );

  // The strobe is a flop for the same reason as ring_ack. The acknowledge
  // toggles at the end of the strobe cycle, with the read data.
  always_ff @(posedge clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      core_strobe <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      core_strobe <= (req_sync ^ ack_toggle) && !core_strobe && core_rst_n;
      if (core_strobe) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
