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
  input  logic [1:0]                      lookup_locked,  // head waits for a lock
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
  // An update waits here while its segment is locked. It also waits for a
  // lookup to its segment at the head of a port, but only for a bounded time:
  // while that lookup waits for a lock and UPDATE_HOLD_CYCLES after, so that a
  // chain of updates cannot keep it locked out, and UPDATE_HOLD_CYCLES from
  // the update's transfer if the lookup then waits for the bank. A head that
  // merely loses the bank to the other port never starts a hold, so lookups
  // offered after an update cannot keep it here. Both compares are registered
  // against the segments that the port register and the locks hold next, so
  // that they stay off the partition's request valid.
  localparam int UPDATE_HOLD_CYCLES = 12;

  logic [SEGMENT_W-1:0] held_segment_next;
  logic [LOCKS-1:0]     lock_match;
  logic [1:0][3:0]      hold_count;
  logic [1:0][3:0]      hold_count_next;
  logic [1:0]           lookup_hold;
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

  // Hold count per head, restarted while it waits for a lock or when an
  // update is taken while it waits, and cleared by its grant
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (!lookup_valid[p] || lookup_grant[p]) begin
        hold_count_next[p] = '0;
      end else if (lookup_locked[p] || transfer) begin
        hold_count_next[p] = 4'(UPDATE_HOLD_CYCLES);
      end else if (hold_count[p] != '0) begin
        hold_count_next[p] = hold_count[p] - 1'b1;
      end else begin
        hold_count_next[p] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      lookup_hold <= '0;
    end else begin
      hold_count <= hold_count_next;
      for (int p = 0; p < 2; p++) begin
        lookup_hold[p] <= hold_count_next[p] != '0;
      end
    end
  end

  assign lock_hit = lock_valid & lock_match;
  assign lookup_hit = lookup_hold & lookup_match;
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
