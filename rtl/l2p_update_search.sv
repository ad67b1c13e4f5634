// Overlap search, coalesce candidates and GC_MOVE validation, one group per cycle.
module l2p_update_search
  import l2p_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         preset,             // extents of the groups the search skips
  input  logic [GROUP_IDX_W-1:0]       preset_group,
  input  logic                         fire,
  input  logic [GROUP_IDX_W-1:0]       group_index,
  input  logic [GROUP_W-1:0]           group_data,
  input  logic [COUNT_W-1:0]           count,
  input  logic [OFFSET_W-1:0]          first,              // a
  input  logic [OFFSET_W-1:0]          last,               // b
  input  logic                         first_nonzero,
  input  logic                         last_below_end,
  input  logic [PPA_W-1:0]             new_offset,         // new_ppa - a
  input  logic [PPA_W-OFFSET_W-1:0]    new_offset_carry,   // high part of new_offset + 2^14
  input  logic [PPA_W-1:0]             old_offset,         // old_ppa - a
  input  logic [PPA_W-OFFSET_W-1:0]    old_offset_carry,
  output logic [COUNT_W-1:0]           before_count,
  output logic [COUNT_W-1:0]           overlap_count,
  output logic                         left_found,
  output logic                         left_overlaps,
  output logic                         left_match,
  output extent_t                      left_extent,
  output logic [OFFSET_W-1:0]          left_finish,
  output logic                         right_found,
  output logic                         right_overlaps,
  output logic                         right_match,
  output extent_t                      right_extent,
  output logic [OFFSET_W-1:0]          right_finish,
  output logic                         cover_first,
  output logic                         cover_last,
  output logic                         cover_gap,
  output logic                         cover_mismatch
);

  localparam int E = EXTENTS_PER_GROUP;
  localparam int LOG_E = $clog2(E);
  localparam int HIGH_W = PPA_W - OFFSET_W;

  // LIMITS AROUND THE RANGE
  logic [OFFSET_W-1:0] first_m1;
  logic [OFFSET_W-1:0] last_p1;

  assign first_m1 = first - 1'b1;
  assign last_p1 = last + 1'b1;

  // PER EXTENT COMPARES
  extent_t             extent [E];
  logic [OFFSET_W-1:0] finish [E];
  logic                in_count [E];
  logic                precedes [E];
  logic                overlap [E];
  logic                holds_left [E];
  logic                holds_right [E];
  logic                holds_first [E];
  logic                holds_last [E];
  logic                new_match [E];
  logic                old_match [E];
  logic                gap [E];

  logic [OFFSET_W-1:0] carry_finish_q;                 // last extent of the previous group
  logic                carry_overlap_q;

  for (genvar j = 0; j < E; j++) begin : g_extent
    logic [OFFSET_W:0]   new_sum;
    logic [OFFSET_W:0]   old_sum;
    logic [HIGH_W-1:0]   new_high;
    logic [HIGH_W-1:0]   old_high;
    logic [LOG_E-1:0]    position;
    logic [OFFSET_W-1:0] previous_finish;
    logic                previous_overlap;
    logic                after;

    assign position = LOG_E'(j);
    assign extent[j] = extent_t'(group_data[j*EXTENT_W +: EXTENT_W]);
    assign finish[j] = extent[j].start + extent[j].length_m1;
    assign in_count[j] = {1'b0, group_index, position} < count;

    assign precedes[j] = finish[j] < first;
    assign after = extent[j].start > last;
    assign overlap[j] = in_count[j] && !precedes[j] && !after;

    assign holds_left[j] = in_count[j] && first_nonzero && (extent[j].start < first) && !(finish[j] < first_m1);
    assign holds_right[j] = in_count[j] && last_below_end && !(extent[j].start > last_p1) && (finish[j] > last);
    assign holds_first[j] = overlap[j] && !(extent[j].start > first);
    assign holds_last[j] = overlap[j] && !(finish[j] < last);

    // base - start == offset, split at bit 14 so each compare stays 14 bits wide
    assign new_sum = {1'b0, new_offset[OFFSET_W-1:0]} + {1'b0, extent[j].start};
    assign old_sum = {1'b0, old_offset[OFFSET_W-1:0]} + {1'b0, extent[j].start};
    assign new_high = new_sum[OFFSET_W] ? new_offset_carry : new_offset[PPA_W-1:OFFSET_W];
    assign old_high = old_sum[OFFSET_W] ? old_offset_carry : old_offset[PPA_W-1:OFFSET_W];
    assign new_match[j] = (extent[j].base[OFFSET_W-1:0] == new_sum[OFFSET_W-1:0]) && (extent[j].base[PPA_W-1:OFFSET_W] == new_high) && !extent[j].firmware;
    assign old_match[j] = (extent[j].base[OFFSET_W-1:0] == old_sum[OFFSET_W-1:0]) && (extent[j].base[PPA_W-1:OFFSET_W] == old_high);

    if (j == 0) begin : g_carry
      assign previous_finish = carry_finish_q;
      assign previous_overlap = carry_overlap_q;
    end else begin : g_inner
      assign previous_finish = finish[j-1];
      assign previous_overlap = overlap[j-1];
    end

    assign gap[j] = overlap[j] && previous_overlap && (extent[j].start - 1'b1 != previous_finish);
  end

  // GROUP SUMMARY
  logic [LOG_E:0]      group_before;
  logic [LOG_E:0]      group_overlap;
  logic                group_left;
  logic                group_left_overlaps;
  logic                group_left_match;
  extent_t             group_left_extent;
  logic [OFFSET_W-1:0] group_left_finish;
  logic                group_right;
  logic                group_right_overlaps;
  logic                group_right_match;
  extent_t             group_right_extent;
  logic [OFFSET_W-1:0] group_right_finish;
  logic                group_first;
  logic                group_last;
  logic                group_gap;
  logic                group_mismatch;

  always_comb begin
    group_before = '0;
    group_overlap = '0;
    group_left = 1'b0;
    group_left_overlaps = 1'b0;
    group_left_match = 1'b0;
    group_left_extent = '0;
    group_left_finish = '0;
    group_right = 1'b0;
    group_right_overlaps = 1'b0;
    group_right_match = 1'b0;
    group_right_extent = '0;
    group_right_finish = '0;
    group_first = 1'b0;
    group_last = 1'b0;
    group_gap = 1'b0;
    group_mismatch = 1'b0;
    for (int j = 0; j < E; j++) begin
      group_before = group_before + (LOG_E+1)'(in_count[j] && precedes[j]);
      group_overlap = group_overlap + (LOG_E+1)'(overlap[j]);
      group_left = group_left | holds_left[j];
      group_left_overlaps = group_left_overlaps | (holds_left[j] && !precedes[j]);
      group_left_match = group_left_match | (holds_left[j] && new_match[j]);
      group_left_extent = group_left_extent | (holds_left[j] ? extent[j] : '0);
      group_left_finish = group_left_finish | (holds_left[j] ? finish[j] : '0);
      group_right = group_right | holds_right[j];
      group_right_overlaps = group_right_overlaps | (holds_right[j] && overlap[j]);
      group_right_match = group_right_match | (holds_right[j] && new_match[j]);
      group_right_extent = group_right_extent | (holds_right[j] ? extent[j] : '0);
      group_right_finish = group_right_finish | (holds_right[j] ? finish[j] : '0);
      group_first = group_first | holds_first[j];
      group_last = group_last | holds_last[j];
      group_gap = group_gap | gap[j];
      group_mismatch = group_mismatch | (overlap[j] && !old_match[j]);
    end
  end

  // RUNNING RESULT
  logic [COUNT_W-1:0]  before_q;
  logic [COUNT_W-1:0]  overlap_q;
  logic                left_found_q;
  logic                left_overlaps_q;
  logic                left_match_q;
  extent_t             left_extent_q;
  logic [OFFSET_W-1:0] left_finish_q;
  logic                right_found_q;
  logic                right_overlaps_q;
  logic                right_match_q;
  extent_t             right_extent_q;
  logic [OFFSET_W-1:0] right_finish_q;
  logic                cover_first_q;
  logic                cover_last_q;
  logic                cover_gap_q;
  logic                cover_mismatch_q;

  assign before_count = before_q;
  assign overlap_count = overlap_q;
  assign left_found = left_found_q;
  assign left_overlaps = left_overlaps_q;
  assign left_match = left_match_q;
  assign left_extent = left_extent_q;
  assign left_finish = left_finish_q;
  assign right_found = right_found_q;
  assign right_overlaps = right_overlaps_q;
  assign right_match = right_match_q;
  assign right_extent = right_extent_q;
  assign right_finish = right_finish_q;
  assign cover_first = cover_first_q;
  assign cover_last = cover_last_q;
  assign cover_gap = cover_gap_q;
  assign cover_mismatch = cover_mismatch_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      before_q <= '0;
      overlap_q <= '0;
      left_found_q <= 1'b0;
      left_overlaps_q <= 1'b0;
      left_match_q <= 1'b0;
      right_found_q <= 1'b0;
      right_overlaps_q <= 1'b0;
      right_match_q <= 1'b0;
      cover_first_q <= 1'b0;
      cover_last_q <= 1'b0;
      cover_gap_q <= 1'b0;
      cover_mismatch_q <= 1'b0;
      carry_overlap_q <= 1'b0;
    end else if (preset) begin
      before_q <= COUNT_W'({preset_group, {LOG_E{1'b0}}});
    end else if (fire) begin
      before_q <= before_q + COUNT_W'(group_before);
      overlap_q <= overlap_q + COUNT_W'(group_overlap);
      if (group_left) begin
        left_found_q <= 1'b1;
        left_overlaps_q <= group_left_overlaps;
        left_match_q <= group_left_match;
      end
      if (group_right) begin
        right_found_q <= 1'b1;
        right_overlaps_q <= group_right_overlaps;
        right_match_q <= group_right_match;
      end
      cover_first_q <= cover_first_q | group_first;
      cover_last_q <= cover_last_q | group_last;
      cover_gap_q <= cover_gap_q | group_gap;
      cover_mismatch_q <= cover_mismatch_q | group_mismatch;
      carry_overlap_q <= overlap[E-1];
    end
  end

  // Extent fields are qualified by the found flags, so they need no reset
  always_ff @(posedge clk) begin
    if (fire) begin
      if (group_left) begin
        left_extent_q <= group_left_extent;
        left_finish_q <= group_left_finish;
      end
      if (group_right) begin
        right_extent_q <= group_right_extent;
        right_finish_q <= group_right_finish;
      end
      carry_finish_q <= finish[E-1];
    end
  end

endmodule
