// Lookup pipeline of one bank, from the tag compare to the PPA add.
module l2p_bank_lookup
  import l2p_pkg::*;
#(
  localparam int MACROS = SLOTS * SEGMENT_EXTENTS * EXTENT_W / (SRAM_WORDS * SRAM_DATA_W),
  localparam int LANE_MACROS = GROUP_W / SRAM_DATA_W,  // macros that hold one group
  localparam int LANES = MACROS / LANE_MACROS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // REQUEST
  input  logic                               lk_valid,
  input  logic                               lk_port,
  input  logic [TAG_W-1:0]                   lk_tag,
  input  logic [OFFSET_W-1:0]                lk_offset,

  // RESPONSE
  output logic                               lk_rsp_valid,
  output logic                               lk_rsp_port,
  output logic                               lk_rsp_hit,
  output logic [PPA_W-1:0]                   lk_rsp_ppa,

  // SLOT STATE
  input  logic [SLOTS-1:0]                   slot_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]        slot_tag,
  input  logic [SLOTS-1:0][COUNT_W-1:0]      slot_count,
  input  logic [SLOTS-1:0][FENCES_W-1:0]     slot_fences,

  // STORAGE
  output logic [LANES-1:0]                   lookup_lane,
  output logic [SRAM_ADDR_W-1:0]             lookup_address,
  input  logic [MACROS-1:0][SRAM_DATA_W-1:0] read_data
);

  localparam int LANE_W = $clog2(LANES);

  logic                    b1_valid;
  logic                    b1_port;
  logic [TAG_W-1:0]        b1_tag;
  logic [OFFSET_W-1:0]     b1_offset;
  logic [SLOTS-1:0]        b1_match;
  logic                    b1_hit;
  logic [SLOT_W-1:0]       b1_slot;
  logic [COUNT_W-1:0]      b1_count;
  logic [FENCES_W-1:0]     b1_fences;
  logic [GROUPS-1:0]       b1_used;                    // group holds an extent below the count

  logic                    b2_valid;
  logic                    b2_port;
  logic                    b2_hit;
  logic [SLOT_W-1:0]       b2_slot;
  logic [OFFSET_W-1:0]     b2_offset;
  logic [COUNT_W-1:0]      b2_count;
  logic [GROUPS-1:0]       b2_used;
  logic [GROUPS-1:0][OFFSET_W-1:0] b2_fences;
  logic                    b2_clk;
  logic [GROUPS-1:0]       b2_above;                   // fence at or below the offset
  logic [GROUP_IDX_W-1:0]  b2_group;
  logic [COUNT_W-1:0]      b2_remaining;
  logic [EXTENTS_PER_GROUP-1:0] b2_present;

  logic                    b3_valid;
  logic                    b3_port;
  logic                    b3_hit;
  logic [OFFSET_W-1:0]     b3_offset;
  logic [LANE_W-1:0]       b3_lane;
  logic [EXTENTS_PER_GROUP-1:0] b3_present;
  logic [GROUP_W-1:0]      b3_group_data;
  extent_t [EXTENTS_PER_GROUP-1:0] b3_extent;
  logic [EXTENTS_PER_GROUP-1:0] b3_inside;
  logic [EXTENTS_PER_GROUP-1:0] b3_first;
  logic [PPA_W-1:0]        b3_base;
  logic [OFFSET_W-1:0]     b3_start;

  logic                    b4_valid;
  logic                    b4_port;
  logic                    b4_hit;
  logic                    b4_found;
  logic [PPA_W-1:0]        b4_base;
  logic [OFFSET_W-1:0]     b4_start;
  logic [OFFSET_W-1:0]     b4_offset;
  logic [OFFSET_W-1:0]     b4_distance;
  logic [PPA_W-1:0]        b4_ppa;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_port <= lk_port;
    b1_tag <= lk_tag;
    b1_offset <= lk_offset;
  end

  // B1 TAG COMPARE
  always_comb begin
    b1_slot = '0;
    b1_count = '0;
    b1_fences = '0;
    for (int s = 0; s < SLOTS; s++) begin
      b1_match[s] = slot_valid[s] && (slot_tag[s] == b1_tag);
      if (b1_match[s]) begin
        b1_slot = b1_slot | SLOT_W'(s);
        b1_count = b1_count | slot_count[s];
        b1_fences = b1_fences | slot_fences[s];
      end
    end
    b1_hit = |b1_match;
    for (int g = 0; g < GROUPS; g++) begin
      b1_used[g] = b1_count > COUNT_W'(g * EXTENTS_PER_GROUP);
    end
  end

  l2p_icg u_b2_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_fences <= b1_fences;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_port <= b1_port;
    b2_hit <= b1_hit;
    b2_slot <= b1_slot;
    b2_offset <= b1_offset;
    b2_count <= b1_count;
    b2_used <= b1_used;
  end

  // B2 FENCE COMPARE AND MACRO ADDRESS
  always_comb begin
    b2_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      b2_above[g] = b2_used[g] && (b2_fences[g] <= b2_offset);
      if (b2_above[g]) begin
        b2_group = GROUP_IDX_W'(g);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lookup_lane[l] = b2_valid && b2_hit && (b2_group[LANE_W-1:0] == LANE_W'(l));
    end
    lookup_address = {b2_slot, b2_group[GROUP_IDX_W-1:LANE_W]};
  end

  // Extents at and beyond the count are left over from earlier contents and are masked here.
  always_comb begin
    b2_remaining = b2_count - COUNT_W'(b2_group * EXTENTS_PER_GROUP);
    for (int i = 0; i < EXTENTS_PER_GROUP; i++) begin
      b2_present[i] = b2_valid && b2_hit && (b2_remaining > COUNT_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    b3_port <= b2_port;
    b3_hit <= b2_hit;
    b3_offset <= b2_offset;
    b3_lane <= b2_group[LANE_W-1:0];
    b3_present <= b2_present;
  end

  // B3 RANGE COMPARE AND EXTENT SELECT
  // Keep this stage to compares and an AND-OR select: the macro's output delay leaves little of the cycle.
  always_comb begin
    b3_group_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (b3_lane == LANE_W'(l)) begin
        for (int m = 0; m < LANE_MACROS; m++) begin
          b3_group_data[m*SRAM_DATA_W +: SRAM_DATA_W] = read_data[l*LANE_MACROS + m];
        end
      end
    end
    b3_extent = b3_group_data;
    for (int i = 0; i < EXTENTS_PER_GROUP; i++) begin
      b3_inside[i] = b3_present[i]
                   && b3_extent[i].valid
                   && (b3_offset >= b3_extent[i].start)
                   && ((b3_offset - b3_extent[i].start) <= b3_extent[i].length_m1);
    end
    for (int i = 0; i < EXTENTS_PER_GROUP; i++) begin
      b3_first[i] = b3_inside[i] && ((b3_inside & ((EXTENTS_PER_GROUP'(1) << i) - 1'b1)) == '0);
    end
    b3_base = '0;
    b3_start = '0;
    for (int i = 0; i < EXTENTS_PER_GROUP; i++) begin
      b3_base = b3_base | ({PPA_W{b3_first[i]}} & b3_extent[i].base);
      b3_start = b3_start | ({OFFSET_W{b3_first[i]}} & b3_extent[i].start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    b4_port <= b3_port;
    b4_hit <= b3_hit;
    b4_found <= |b3_inside;
    b4_base <= b3_base;
    b4_start <= b3_start;
    b4_offset <= b3_offset;
  end

  // B4 PPA ADD
  always_comb begin
    b4_distance = b4_offset - b4_start;
    b4_ppa = b4_found ? (b4_base + PPA_W'(b4_distance)) : PPA_UNMAPPED;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_port <= 1'b0;
      lk_rsp_hit <= 1'b0;
    end else begin
      lk_rsp_valid <= b4_valid;
      lk_rsp_port <= b4_port;
      lk_rsp_hit <= b4_hit;
    end
  end

  always_ff @(posedge clk) begin
    lk_rsp_ppa <= b4_ppa;
  end

  // CHECKS
  tag_unique: assert property (@(posedge clk) disable iff (!rst_n) b1_valid |-> (b1_match & (b1_match - 1'b1)) == '0);

endmodule
