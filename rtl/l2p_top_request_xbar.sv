// Request crossbar from the two lookup port heads to the four banks.
module l2p_top_request_xbar
  import l2p_pkg::*;
#(
  parameter int LOCKS = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               host_valid,
  input  logic [LBA_W-1:0]                   host_lba,
  output logic                               host_grant,
  input  logic                               gc_valid,
  input  logic [LBA_W-1:0]                   gc_lba,
  output logic                               gc_grant,
  output logic                               host_locked,  // head waits for a lock
  output logic                               gc_locked,

  input  logic [LOCKS-1:0]                   lock_valid,
  input  logic [LOCKS-1:0][SEGMENT_W-1:0]    lock_segment,
  input  logic [BANKS-1:0]                   bank_starve,

  output logic [BANKS-1:0]                   lk_valid,
  output logic [BANKS-1:0]                   lk_port,
  output logic [BANKS-1:0][TAG_W-1:0]        lk_tag,
  output logic [BANKS-1:0][OFFSET_W-1:0]     lk_offset
);

  logic [SEGMENT_W-1:0] host_segment;
  logic [SEGMENT_W-1:0] gc_segment;
  logic [LOCKS-1:0]     host_lock_hit;
  logic [LOCKS-1:0]     gc_lock_hit;
  logic                 host_bid;
  logic                 gc_bid;
  logic [BANKS-1:0]     host_request;
  logic [BANKS-1:0]     gc_request;
  logic [BANKS-1:0]     host_take;
  logic [BANKS-1:0]     gc_take;

  assign host_segment = host_lba[LBA_W-1:OFFSET_W];
  assign gc_segment = gc_lba[LBA_W-1:OFFSET_W];

  // LOCK CHECK
  for (genvar i = 0; i < LOCKS; i++) begin : g_lock
    assign host_lock_hit[i] = lock_valid[i] && (lock_segment[i] == host_segment);
    assign gc_lock_hit[i] = lock_valid[i] && (lock_segment[i] == gc_segment);
  end

  assign host_locked = host_valid && (|host_lock_hit);
  assign gc_locked = gc_valid && (|gc_lock_hit);
  assign host_bid = host_valid && !host_locked;
  assign gc_bid = gc_valid && !gc_locked;

  // BANK REQUESTS
  for (genvar k = 0; k < BANKS; k++) begin : g_request
    assign host_request[k] = host_bid && (host_segment[1:0] == 2'(k)) && !bank_starve[k];
    assign gc_request[k] = gc_bid && (gc_segment[1:0] == 2'(k)) && !bank_starve[k];
  end

  // BANK ARBITRATION
  always_comb begin
    gc_take = gc_request;
    host_take = host_request & ~gc_request;
  end

  assign host_grant = |host_take;
  assign gc_grant = |gc_take;

  // CROSSBAR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else begin
      lk_valid <= host_take | gc_take;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_register
    always_ff @(posedge clk) begin
      if (host_take[k] || gc_take[k]) begin
        lk_port[k] <= gc_take[k];
        lk_tag[k] <= gc_take[k] ? gc_segment[SEGMENT_W-1:2] : host_segment[SEGMENT_W-1:2];
        lk_offset[k] <= gc_take[k] ? gc_lba[OFFSET_W-1:0] : host_lba[OFFSET_W-1:0];
      end
    end
  end

  // CHECKS
  bank_single: assert property (@(posedge clk) disable iff (!rst_n) (host_take & gc_take) == '0);
  port_single: assert property (@(posedge clk) disable iff (!rst_n) ((host_take & (host_take - 1'b1)) == '0) && ((gc_take & (gc_take - 1'b1)) == '0));

endmodule
