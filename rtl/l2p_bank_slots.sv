// Slot metadata flops of one bank with the metadata query and write ports.
module l2p_bank_slots
  import l2p_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // METADATA QUERY
  input  logic                               md_valid,
  input  logic                               md_by_slot,
  input  logic                               md_pin,
  input  logic [TAG_W-1:0]                   md_tag,
  input  logic [SLOT_W-1:0]                  md_slot,
  output logic                               md_rsp_valid,
  output logic                               md_rsp_hit,
  output logic [SLOT_W-1:0]                  md_rsp_slot,
  output logic [TAG_W-1:0]                   md_rsp_tag,
  output logic [COUNT_W-1:0]                 md_rsp_count,
  output logic [FENCES_W-1:0]                md_rsp_fences,
  output logic                               md_rsp_dirty,
  output logic                               md_rsp_pinned,

  // METADATA WRITE
  input  logic                               meta_valid,
  input  logic [1:0]                         meta_op,
  input  logic [SLOT_W-1:0]                  meta_slot,
  input  logic [TAG_W-1:0]                   meta_tag,
  input  logic [COUNT_W-1:0]                 meta_count,
  input  logic [FENCES_W-1:0]                meta_fences,
  input  logic                               meta_dirty,
  input  logic                               meta_unpin,

  // SLOT STATE
  output logic [SLOTS-1:0]                   slot_valid,
  output logic [SLOTS-1:0][TAG_W-1:0]        slot_tag,
  output logic [SLOTS-1:0][COUNT_W-1:0]      slot_count,
  output logic [SLOTS-1:0][FENCES_W-1:0]     slot_fences
);

  logic [SLOTS-1:0] slot_dirty;
  logic [SLOTS-1:0] slot_pinned;

  logic [SLOTS-1:0] meta_select;
  logic [SLOTS-1:0] load_map;                          // count and fences
  logic [SLOTS-1:0] load_tag;
  logic [SLOTS-1:0] map_clk;
  logic [SLOTS-1:0] tag_clk;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] dirty_next;
  logic [SLOTS-1:0] pinned_next;

  logic [SLOTS-1:0] tag_match;
  logic [SLOTS-1:0] query_select;
  logic [SLOTS-1:0] pin_set;

  logic                query_hit;
  logic [SLOT_W-1:0]   query_slot;
  logic [TAG_W-1:0]    query_tag;
  logic [COUNT_W-1:0]  query_count;
  logic [FENCES_W-1:0] query_fences;
  logic                query_dirty;
  logic                query_pinned;

  logic                held_valid;
  logic                held_hit;
  logic [SLOT_W-1:0]   held_slot;
  logic [TAG_W-1:0]    held_tag;
  logic [COUNT_W-1:0]  held_count;
  logic [FENCES_W-1:0] held_fences;
  logic                held_dirty;
  logic                held_pinned;
  logic                held_clk;
  logic                response_clk;

  // METADATA WRITE DECODE
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      meta_select[s] = meta_valid && (meta_slot == SLOT_W'(s));
      load_map[s] = meta_select[s] && (meta_op == META_COMMIT || meta_op == META_FILL);
      load_tag[s] = meta_select[s] && (meta_op == META_FILL);
    end
  end

  // TAG, COUNT AND FENCES
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    l2p_icg u_map_gate (
      .clk         (clk),
      .enable      (load_map[s]),
      .test_enable (scan_en),
      .gated_clk   (map_clk[s])
    );

    l2p_icg u_tag_gate (
      .clk         (clk),
      .enable      (load_tag[s]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[s])
    );

    logic [TAG_W-1:0]    tag;
    logic [COUNT_W-1:0]  count;
    logic [FENCES_W-1:0] fences;

    always_ff @(posedge map_clk[s]) begin
      count <= meta_count;
      fences <= meta_fences;
    end

    always_ff @(posedge tag_clk[s]) begin
      tag <= meta_tag;
    end

    assign slot_tag[s] = tag;
    assign slot_count[s] = count;
    assign slot_fences[s] = fences;
  end

  // QUERY SELECT
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_match[s] = slot_valid[s] && (slot_tag[s] == md_tag);
      query_select[s] = md_by_slot ? (md_slot == SLOT_W'(s)) : tag_match[s];
      pin_set[s] = md_valid && !md_by_slot && md_pin && tag_match[s];
    end
  end

  // VALID, DIRTY AND PIN
  // These bits stay on the free-running clock so that reset clears them with every gate closed.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      valid_next[s] = slot_valid[s];
      dirty_next[s] = slot_dirty[s];
      pinned_next[s] = slot_pinned[s];
      if (meta_select[s]) begin
        case (meta_op)
          META_COMMIT: begin
            dirty_next[s] = 1'b1;
            pinned_next[s] = slot_pinned[s] && !meta_unpin;
          end
          META_FILL: begin
            valid_next[s] = 1'b1;
            dirty_next[s] = meta_dirty;
          end
          META_INVALIDATE: begin
            valid_next[s] = 1'b0;
            dirty_next[s] = 1'b0;
          end
          META_CLEAN: begin
            dirty_next[s] = 1'b0;
          end
        endcase
      end
      if (pin_set[s]) begin
        pinned_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_dirty <= '0;
      slot_pinned <= '0;
    end else begin
      slot_valid <= valid_next;
      slot_dirty <= dirty_next;
      slot_pinned <= pinned_next;
    end
  end

  // QUERY READ
  // The query reads the slot in its own cycle, so a metadata write in that cycle is not seen.
  always_comb begin
    query_hit = |(query_select & slot_valid);
    query_slot = '0;
    query_tag = '0;
    query_count = '0;
    query_fences = '0;
    query_dirty = 1'b0;
    query_pinned = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (tag_match[s]) begin
        query_slot = query_slot | SLOT_W'(s);
      end
      if (query_select[s]) begin
        query_tag = query_tag | slot_tag[s];
        query_count = query_count | slot_count[s];
        query_fences = query_fences | slot_fences[s];
        query_dirty = query_dirty | slot_dirty[s];
        query_pinned = query_pinned | slot_pinned[s];
      end
    end
    if (md_by_slot) begin
      query_slot = md_slot;
    end
  end

  // QUERY HOLD STAGE
  l2p_icg u_held_gate (
    .clk         (clk),
    .enable      (md_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slot <= query_slot;
    held_tag <= query_tag;
    held_count <= query_count;
    held_fences <= query_fences;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_hit <= 1'b0;
      held_dirty <= 1'b0;
      held_pinned <= 1'b0;
    end else begin
      held_valid <= md_valid;
      held_hit <= query_hit;
      held_dirty <= query_dirty;
      held_pinned <= query_pinned;
    end
  end

  // QUERY RESPONSE
  l2p_icg u_response_gate (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    md_rsp_slot <= held_slot;
    md_rsp_tag <= held_tag;
    md_rsp_count <= held_count;
    md_rsp_fences <= held_fences;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_rsp_valid <= 1'b0;
      md_rsp_hit <= 1'b0;
      md_rsp_dirty <= 1'b0;
      md_rsp_pinned <= 1'b0;
    end else begin
      md_rsp_valid <= held_valid;
      md_rsp_hit <= held_hit;
      md_rsp_dirty <= held_dirty;
      md_rsp_pinned <= held_pinned;
    end
  end

  // CHECKS
  tag_unique: assert property (@(posedge clk) disable iff (!rst_n) md_valid |-> (tag_match & (tag_match - 1'b1)) == '0);

endmodule
