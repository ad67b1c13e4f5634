// Metadata query router between the banks, the update partition and the slot engines.
module l2p_top_md_router
  import l2p_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // UPDATE PARTITION
  input  logic                              upd_md_valid,
  input  logic [1:0]                        upd_md_bank,
  input  logic [TAG_W-1:0]                  upd_md_tag,
  output logic                              upd_md_rsp_valid,
  output logic                              upd_md_rsp_hit,
  output logic [SLOT_W-1:0]                 upd_md_rsp_slot,
  output logic [COUNT_W-1:0]                upd_md_rsp_count,
  output logic [FENCES_W-1:0]               upd_md_rsp_fences,

  // SLOT ENGINES
  input  logic                              engine_md_request,
  input  logic [1:0]                        engine_md_bank,
  input  logic [SLOT_W-1:0]                 engine_md_slot,
  output logic                              engine_md_issued,
  output logic                              engine_md_rsp_valid,
  output logic                              engine_md_rsp_hit,
  output logic [TAG_W-1:0]                  engine_md_rsp_tag,
  output logic [COUNT_W-1:0]                engine_md_rsp_count,
  output logic                              engine_md_rsp_dirty,
  output logic                              engine_md_rsp_pinned,

  // BANKS
  output logic [BANKS-1:0]                  bank_md_valid,
  output logic                              bank_md_by_slot,
  output logic                              bank_md_pin,
  output logic [TAG_W-1:0]                  bank_md_tag,
  output logic [SLOT_W-1:0]                 bank_md_slot,
  input  logic [BANKS-1:0]                  bank_md_rsp_valid,
  input  logic [BANKS-1:0]                  bank_md_rsp_hit,
  input  logic [BANKS-1:0][SLOT_W-1:0]      bank_md_rsp_slot,
  input  logic [BANKS-1:0][TAG_W-1:0]       bank_md_rsp_tag,
  input  logic [BANKS-1:0][COUNT_W-1:0]     bank_md_rsp_count,
  input  logic [BANKS-1:0][FENCES_W-1:0]    bank_md_rsp_fences,
  input  logic [BANKS-1:0]                  bank_md_rsp_dirty,
  input  logic [BANKS-1:0]                  bank_md_rsp_pinned
);

  logic                 query_valid;
  logic [1:0]           query_bank;
  logic                 by_slot_delay1;
  logic                 by_slot_delay2;
  logic                 answer_valid;
  logic                 answer_hit;
  logic [SLOT_W-1:0]    answer_slot;
  logic [TAG_W-1:0]     answer_tag;
  logic [COUNT_W-1:0]   answer_count;
  logic [FENCES_W-1:0]  answer_fences;
  logic                 answer_dirty;
  logic                 answer_pinned;
  logic                 answer_clk;

  // QUERY REGISTER
  // The update partition has no ready on its query, so a slot engine query
  // waits for a cycle without one.
  assign engine_md_issued = engine_md_request && !upd_md_valid;
  assign query_valid = upd_md_valid || engine_md_request;
  assign query_bank = upd_md_valid ? upd_md_bank : engine_md_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_md_valid <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank_md_valid[k] <= query_valid && (query_bank == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      bank_md_by_slot <= !upd_md_valid;
      bank_md_pin <= upd_md_valid;
      bank_md_tag <= upd_md_tag;
      bank_md_slot <= engine_md_slot;
    end
  end

  // ANSWER OWNER
  always_ff @(posedge clk) begin
    by_slot_delay1 <= bank_md_by_slot;
    by_slot_delay2 <= by_slot_delay1;
  end

  // ANSWER SELECT
  always_comb begin
    answer_valid = |bank_md_rsp_valid;
    answer_hit = 1'b0;
    answer_slot = '0;
    answer_tag = '0;
    answer_count = '0;
    answer_fences = '0;
    answer_dirty = 1'b0;
    answer_pinned = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      if (bank_md_rsp_valid[k]) begin
        answer_hit |= bank_md_rsp_hit[k];
        answer_slot |= bank_md_rsp_slot[k];
        answer_tag |= bank_md_rsp_tag[k];
        answer_count |= bank_md_rsp_count[k];
        answer_fences |= bank_md_rsp_fences[k];
        answer_dirty |= bank_md_rsp_dirty[k];
        answer_pinned |= bank_md_rsp_pinned[k];
      end
    end
  end

  // ANSWER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_md_rsp_valid <= 1'b0;
      engine_md_rsp_valid <= 1'b0;
    end else begin
      upd_md_rsp_valid <= answer_valid && !by_slot_delay2;
      engine_md_rsp_valid <= answer_valid && by_slot_delay2;
    end
  end

  l2p_icg u_answer_gate (
    .clk         (clk),
    .enable      (answer_valid),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    upd_md_rsp_hit <= answer_hit;
    upd_md_rsp_slot <= answer_slot;
    upd_md_rsp_count <= answer_count;
    upd_md_rsp_fences <= answer_fences;
    engine_md_rsp_tag <= answer_tag;
    engine_md_rsp_dirty <= answer_dirty;
    engine_md_rsp_pinned <= answer_pinned;
  end

  assign engine_md_rsp_hit = upd_md_rsp_hit;
  assign engine_md_rsp_count = upd_md_rsp_count;

  // CHECKS
  answer_single: assert property (@(posedge clk) disable iff (!rst_n) (bank_md_rsp_valid & (bank_md_rsp_valid - 1'b1)) == '0);

endmodule
