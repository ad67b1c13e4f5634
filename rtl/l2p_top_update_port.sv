// Update port register, lock and lookup holds, and response register.
module l2p_top_update_port
  import l2p_pkg::*;
#(
  parameter int LOCKS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,  // raw reset pin, forces ready low
  input  logic                            test_enable,

  input  logic                            upd_req_valid,
  output logic                            upd_req_ready,
  input  logic [UPD_REQ_W-1:0]            upd_req_data,
  output logic                            upd_rsp_valid,
  input  logic                            upd_rsp_ready,
  output logic [2:0]                      upd_rsp_status,

  input  logic [LOCKS-1:0]                lock_valid,
  input  logic [LOCKS-1:0][SEGMENT_W-1:0] lock_segment_next,  // lock segments in the next cycle
  input  logic [1:0]                      lookup_valid,  // lookup port heads, host and GC
  input  logic [1:0]                      lookup_grant,
  input  logic [1:0][SEGMENT_W-1:0]       lookup_segment,

  output logic                            part_req_valid,
  input  logic                            part_req_ready,
  output logic [UPD_REQ_W-1:0]            part_req_data,
  input  logic                            part_rsp_valid,
  output logic                            part_rsp_ready,
  input  logic [2:0]                      part_rsp_status
);

  logic                 ready_q;
  logic                 transfer;
  logic                 held_valid;
  logic                 held_valid_next;
  logic [SEGMENT_W-1:0] held_segment;
  logic [LOCKS-1:0]     lock_hit;
  logic                 data_clk;

  assign upd_req_ready = ready_q && port_rst_n;
  assign transfer = upd_req_valid && upd_req_ready;

  // PORT REGISTER
  l2p_icg u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    part_req_data <= upd_req_data;
  end

  assign held_valid_next = transfer || (held_valid && !(part_req_valid && part_req_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      ready_q <= !held_valid_next;
    end
  end

  // LOCK AND LOOKUP HOLDS
  // An update waits here while its segment is locked. It also waits while a
  // lookup to its segment waits at the head of its port, until that lookup
  // is granted: updates offered back to back to one segment chain in the
  // partition, and their locks would otherwise hold the lookup for as long
  // as the chain lasts. Both compares are registered against the segments
  // that the port register and the locks hold next, so that they stay off
  // the partition's request valid.
  logic [SEGMENT_W-1:0] held_segment_next;
  logic [LOCKS-1:0]     lock_match;
  logic [1:0]           lookup_waiting;
  logic [1:0]           lookup_match;
  logic [1:0]           lookup_hit;

  assign held_segment = part_req_data[LBA_W-1:OFFSET_W];
  // While the register is empty it holds only what it takes next, so the
  // select needs ready_q alone and not the request valid, which arrives late.
  assign held_segment_next = ready_q ? upd_req_data[LBA_W-1:OFFSET_W] : held_segment;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOCKS; i++) begin
      lock_match[i] <= lock_segment_next[i] == held_segment_next;
    end
    for (int p = 0; p < 2; p++) begin
      lookup_match[p] <= lookup_segment[p] == held_segment_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_waiting <= '0;
    end else begin
      lookup_waiting <= lookup_valid & ~lookup_grant;
    end
  end

  assign lock_hit = lock_valid & lock_match;
  assign lookup_hit = lookup_waiting & lookup_match;
  assign part_req_valid = held_valid && !(|lock_hit) && !(|lookup_hit);

  // RESPONSE REGISTER
  // The partition sees ready only while the register is empty, so the
  // response pin's ready never reaches the partition in the same cycle.
  assign part_rsp_ready = !upd_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_rsp_valid <= 1'b0;
    end else if (part_rsp_valid && part_rsp_ready) begin
      upd_rsp_valid <= 1'b1;
    end else if (upd_rsp_ready) begin
      upd_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (part_rsp_valid && part_rsp_ready) begin
      upd_rsp_status <= part_rsp_status;
    end
  end

endmodule
