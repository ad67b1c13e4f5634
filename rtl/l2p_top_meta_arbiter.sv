// Slot metadata write register shared by the update commit and the slot engines.
module l2p_top_meta_arbiter
  import l2p_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // UPDATE COMMIT
  input  logic                 cm_valid,
  output logic                 cm_ready,
  input  logic [1:0]           cm_bank,
  input  logic [SLOT_W-1:0]    cm_slot,
  input  logic [COUNT_W-1:0]   cm_count,
  input  logic [FENCES_W-1:0]  cm_fences,
  input  logic                 cm_unpin,

  // SLOT ENGINES
  input  logic                 engine_meta_request,
  input  logic [1:0]           engine_meta_op,
  input  logic [1:0]           engine_meta_bank,
  input  logic [SLOT_W-1:0]    engine_meta_slot,
  input  logic [TAG_W-1:0]     engine_meta_tag,
  input  logic [COUNT_W-1:0]   engine_meta_count,
  input  logic [FENCES_W-1:0]  engine_meta_fences,
  input  logic                 engine_meta_dirty,
  output logic                 engine_meta_issued,

  // BANKS
  output logic [BANKS-1:0]     meta_valid,
  output logic [1:0]           meta_op,
  output logic [SLOT_W-1:0]    meta_slot,
  output logic [TAG_W-1:0]     meta_tag,
  output logic [COUNT_W-1:0]   meta_count,
  output logic [FENCES_W-1:0]  meta_fences,
  output logic                 meta_dirty,
  output logic                 meta_unpin
);

  logic       write_valid;
  logic [1:0] write_bank;
  logic       write_clk;

  // ARBITRATION
  // The commit always wins and the register never stalls, so the commit
  // ready is constant. A slot engine write waits for a cycle without a commit.
  assign cm_ready = 1'b1;
  assign engine_meta_issued = engine_meta_request && !cm_valid;
  assign write_valid = cm_valid || engine_meta_request;
  assign write_bank = cm_valid ? cm_bank : engine_meta_bank;

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        meta_valid[k] <= write_valid && (write_bank == 2'(k));
      end
    end
  end

  l2p_icg u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    meta_op <= cm_valid ? META_COMMIT : engine_meta_op;
    meta_slot <= cm_valid ? cm_slot : engine_meta_slot;
    meta_tag <= engine_meta_tag;
    meta_count <= cm_valid ? cm_count : engine_meta_count;
    meta_fences <= cm_valid ? cm_fences : engine_meta_fences;
    meta_dirty <= engine_meta_dirty;
    meta_unpin <= cm_valid && cm_unpin;
  end

endmodule
