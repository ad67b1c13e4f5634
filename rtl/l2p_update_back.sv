// Edit decision, repack sequence, write acknowledges and commit.
module l2p_update_back
  import l2p_pkg::*;
#(
  localparam int E = EXTENTS_PER_GROUP,
  localparam int SHIFT_W = $clog2(EXTENTS_PER_GROUP),
  localparam int GROUP_COUNT_W = GROUP_IDX_W + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Handoff from the front end
  input  logic                             handoff,
  input  logic                             chain_accept,
  input  logic                             read_arrival,
  input  logic [3:0]                       update_opcode,
  input  logic [LBA_W-1:0]                 update_lba,
  input  logic [PPA_W-1:0]                 update_new_ppa,
  input  logic [2:0]                       update_status,
  input  logic                             update_pinned,
  input  logic [COUNT_W-1:0]               update_count,
  input  logic [FENCES_W-1:0]              update_fences,
  input  logic [1:0]                       update_bank,
  input  logic [SLOT_W-1:0]                update_slot,
  input  logic                             update_lock_index,
  input  logic                             update_locked,
  input  logic [GROUP_IDX_W-1:0]           update_valid_from,
  input  logic [OFFSET_W-1:0]              range_first,
  input  logic [OFFSET_W-1:0]              range_last,

  // Search result
  input  logic [COUNT_W-1:0]               before_count,
  input  logic [COUNT_W-1:0]               overlap_count,
  input  logic                             left_found,
  input  logic                             left_overlaps,
  input  logic                             left_match,
  input  extent_t                          left_extent,
  input  logic [OFFSET_W-1:0]              left_finish,
  input  logic                             right_found,
  input  logic                             right_overlaps,
  input  logic                             right_match,
  input  extent_t                          right_extent,
  input  logic [OFFSET_W-1:0]              right_finish,
  input  logic                             cover_first,
  input  logic                             cover_last,
  input  logic                             cover_gap,
  input  logic                             cover_mismatch,

  // State seen by the front end
  output logic                             back_ready,
  output logic                             back_commit_next,
  output logic                             back_chainable,
  output logic [SEGMENT_W-1:0]             back_segment,
  output logic                             back_decided,
  output logic [COUNT_W-1:0]               back_count,
  output logic [FENCES_W-1:0]              back_fences,
  output logic [SLOT_W-1:0]                back_slot,
  output logic [GROUP_COUNT_W-1:0]         back_first_changed,
  output logic [GROUP_IDX_W-1:0]           back_valid_from,
  output logic [GROUP_COUNT_W-1:0]         back_free_below,
  output logic                             back_side_request,
  output logic [GROUP_IDX_W-1:0]           back_side_group,

  // Repack control
  input  logic [1:0]                       lock_drained,
  output logic                             write_request,
  input  logic                             write_grant,
  output logic [1:0]                       write_bank,
  output logic [SLOT_W-1:0]                write_slot,
  output logic [GROUP_IDX_W-1:0]           write_group,
  input  logic [GROUP_W-1:0]               merge_data,
  output logic                             repack_prime,
  output logic                             repack_first,
  output logic [SHIFT_W-1:0]               repack_shift,
  output logic [2:0]                       repack_keep_source,
  output logic [E-1:0]                     region_keep,
  output logic [E-1:0]                     region_insert0,
  output logic [E-1:0]                     region_insert1,
  output logic [E-1:0]                     region_insert2,
  output logic [E-1:0]                     region_tail,
  output extent_t                          insert0,
  output extent_t                          insert1,
  output extent_t                          insert2,
  output logic [GROUPS-1:0]                high_select,

  // Acknowledge, commit, response
  input  logic                             wack_valid,
  output logic                             cm_valid,
  input  logic                             cm_ready,
  output logic [1:0]                       cm_bank,
  output logic [SLOT_W-1:0]                cm_slot,
  output logic [COUNT_W-1:0]               cm_count,
  output logic [FENCES_W-1:0]              cm_fences,
  output logic                             cm_unpin,
  output logic                             lock_release,
  output logic                             lock_release_index,
  input  logic                             response_room,
  output logic                             response_push,
  output logic [2:0]                       response_status,
  output logic [3:0]                       response_opcode,
  output logic [LBA_W-1:0]                 response_lba
);

  localparam int WIDE_W = COUNT_W + 1;

  typedef enum logic [2:0] {
    B_IDLE,
    B_DECIDE,
    B_PRIME,
    B_MERGE,
    B_ACKWAIT,
    B_COMMIT,
    B_RESPOND
  } state_t;

  state_t state_q;
  state_t state_next;

  // UPDATE REGISTERS
  logic [3:0]          opcode_q;
  logic [LBA_W-1:0]    lba_q;
  logic                pinned_q;
  logic [COUNT_W-1:0]  count_q;
  logic                lock_index_q;
  logic                locked_q;
  logic                next_chain_q;

  always_ff @(posedge clk) begin
    if (handoff) begin
      opcode_q <= update_opcode;
      lba_q <= update_lba;
      pinned_q <= update_pinned;
      count_q <= update_count;
      back_slot <= update_slot;
      write_bank <= update_bank;
      lock_index_q <= update_lock_index;
      back_valid_from <= update_valid_from;
    end
  end

  assign back_segment = lba_q[LBA_W-1:OFFSET_W];
  assign write_slot = back_slot;
  assign cm_bank = write_bank;
  assign cm_slot = back_slot;
  assign cm_count = back_count;
  assign cm_fences = back_fences;
  assign response_opcode = opcode_q;
  assign response_lba = lba_q;

  // EDIT TERMS
  // Worked out in the handoff cycle from the search result and registered for the decision
  logic               is_gc;
  logic               cover_ok;
  logic               insert_new;
  logic               left_fragment;
  logic               right_fragment;
  logic               merge_left;
  logic               merge_right;
  logic               keep_left;
  logic               keep_right;
  logic               absorb_left;
  logic               absorb_right;
  logic [OFFSET_W-1:0] right_start;

  assign is_gc = update_opcode == OP_GC_MOVE;
  assign cover_ok = cover_first && cover_last && !cover_gap && !cover_mismatch;
  assign insert_new = (update_opcode == OP_WRITE) || (is_gc && cover_ok);
  assign left_fragment = left_found && left_overlaps;
  assign right_fragment = right_found && right_overlaps;
  assign merge_left = insert_new && left_found && left_match;
  assign merge_right = insert_new && right_found && right_match;
  assign keep_left = left_fragment && !merge_left;
  assign keep_right = right_fragment && !merge_right;
  assign absorb_left = merge_left && !left_fragment;
  assign absorb_right = merge_right && !right_fragment;
  assign right_start = range_last + 1'b1;

  logic                stale_q;
  logic                insert_new_q;
  logic                keep_left_q;
  logic [COUNT_W-1:0]  replace_start_q;
  logic [COUNT_W-1:0]  removed_q;
  logic [1:0]          inserted_q;
  logic [PPA_W-1:0]    new_base_q;
  logic [OFFSET_W-1:0] new_start_q;
  logic [OFFSET_W-1:0] new_finish_q;
  extent_t             left_piece_q;
  extent_t             right_source_q;
  logic [OFFSET_W-1:0] right_shift_q;

  // Loaded every cycle, since the decision reads them only in the cycle after the handoff
  always_ff @(posedge clk) begin
    stale_q <= is_gc && !cover_ok;
    insert_new_q <= insert_new;
    keep_left_q <= keep_left;
    replace_start_q <= before_count - COUNT_W'(absorb_left);
    removed_q <= overlap_count + COUNT_W'(absorb_left) + COUNT_W'(absorb_right);
    inserted_q <= 2'(keep_left) + 2'(insert_new) + 2'(keep_right);
    new_base_q <= merge_left ? left_extent.base : update_new_ppa;
    new_start_q <= merge_left ? left_extent.start : range_first;
    new_finish_q <= merge_right ? right_finish : range_last;
    left_piece_q.firmware <= left_extent.firmware;
    left_piece_q.valid <= 1'b1;
    left_piece_q.base <= left_extent.base;
    left_piece_q.length_m1 <= range_first - 1'b1 - left_extent.start;
    left_piece_q.start <= left_extent.start;
    right_source_q.firmware <= right_extent.firmware;
    right_source_q.valid <= 1'b1;
    right_source_q.base <= right_extent.base;
    right_source_q.length_m1 <= right_finish - right_start;
    right_source_q.start <= right_start;
    right_shift_q <= right_start - right_extent.start;
  end

  // EDIT DECISION
  logic               full;
  logic               edit_ok;
  logic               changed;
  logic [WIDE_W-1:0]  grown;
  logic               grow;
  logic [1:0]         grow_amount;
  logic [COUNT_W-1:0] shrink;
  logic [COUNT_W-1:0] shrink_groups;
  logic [WIDE_W-1:0]  span_end;
  logic [COUNT_W-1:0] first_group;
  logic [COUNT_W-1:0] last_group;
  logic               do_merge;
  logic [SHIFT_W-1:0] keep_offset;
  logic [COUNT_W:0]   high_start;
  logic [COUNT_W:0]   side_start;
  logic               prime_needed;

  assign grown = WIDE_W'(count_q) + WIDE_W'(inserted_q) - WIDE_W'(removed_q);
  assign full = grown > WIDE_W'(SEGMENT_EXTENTS);
  assign edit_ok = !stale_q && !full;
  assign changed = (removed_q != '0) || (inserted_q != '0);

  // Every extent behind the edit moves by inserted - removed
  assign grow = COUNT_W'(inserted_q) > removed_q;
  assign grow_amount = inserted_q - 2'(removed_q);
  assign shrink = removed_q - COUNT_W'(inserted_q);
  assign shrink_groups = shrink >> SHIFT_W;
  assign span_end = (shrink == '0) && !grow ? WIDE_W'(replace_start_q) + WIDE_W'(inserted_q) : grown;
  assign first_group = replace_start_q >> SHIFT_W;
  assign last_group = COUNT_W'((span_end - 1'b1) >> SHIFT_W);
  assign do_merge = edit_ok && changed && (span_end != '0) && (first_group <= last_group);
  assign keep_offset = replace_start_q[SHIFT_W-1:0];
  assign high_start = grow ? {1'b0, first_group} : {1'b0, first_group} + {1'b0, shrink_groups} + 1'b1;
  assign side_start = {1'b0, first_group} + {1'b0, shrink_groups};
  assign prime_needed = !grow && (shrink_groups != '0) && (keep_offset != '0);

  // INSERTED EXTENTS
  extent_t new_extent;
  extent_t right_piece;

  always_comb begin
    new_extent.firmware = 1'b0;
    new_extent.valid = 1'b1;
    new_extent.base = new_base_q;
    new_extent.length_m1 = new_finish_q - new_start_q;
    new_extent.start = new_start_q;

    right_piece = right_source_q;
    right_piece.base = right_source_q.base + PPA_W'(right_shift_q);
  end

  // REGIONS OF THE FIRST TWO OUTPUT GROUPS
  logic [E-1:0] first_keep;
  logic [E-1:0] first_insert [3];
  logic [E-1:0] first_tail;
  logic [E-1:0] second_insert [3];
  logic [E-1:0] second_tail;

  always_comb begin
    for (int j = 0; j < E; j++) begin
      first_keep[j] = j < int'(keep_offset);
      for (int t = 0; t < 3; t++) begin
        first_insert[t][j] = (t < int'(inserted_q)) && (j == int'(keep_offset) + t);
        second_insert[t][j] = (t < int'(inserted_q)) && (j + E == int'(keep_offset) + t);
      end
      first_tail[j] = j >= int'(keep_offset) + int'(inserted_q);
      second_tail[j] = !(second_insert[0][j] || second_insert[1][j] || second_insert[2][j]);
    end
  end

  // SEQUENCE
  logic [GROUP_COUNT_W-1:0] out_group_q;
  logic [GROUP_IDX_W-1:0]   last_out_q;
  logic [GROUP_IDX_W-1:0]   side_start_q;
  logic                     side_request_q;
  logic [GROUP_IDX_W-1:0]   side_group_q;
  logic                     grow_q;
  logic [GROUP_COUNT_W-1:0] writes_q;
  logic [GROUP_COUNT_W-1:0] acks_q;
  logic [2:0]               result_status_q;
  logic [E-1:0]             second_insert0_q;
  logic [E-1:0]             second_insert1_q;
  logic [E-1:0]             second_insert2_q;
  logic [E-1:0]             second_tail_q;
  logic                     all_acked;
  logic                     merge_last;
  logic                     commit_transfer;
  logic                     retire;

  // ACKNOWLEDGE REGISTER
  logic write_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack_q <= 1'b0;
    end else begin
      write_ack_q <= wack_valid;
    end
  end

  assign all_acked = acks_q == writes_q;
  assign merge_last = write_grant && (out_group_q[GROUP_IDX_W-1:0] == last_out_q);
  assign commit_transfer = cm_valid && cm_ready;
  assign retire = ((state_q == B_COMMIT) && cm_ready && response_room) || ((state_q == B_RESPOND) && response_room);

  always_comb begin
    state_next = state_q;
    case (state_q)
      B_IDLE: begin
        if (handoff) begin
          state_next = (update_status == ST_OK) ? B_DECIDE : B_RESPOND;
        end
      end
      B_DECIDE: begin
        if (do_merge) begin
          state_next = prime_needed ? B_PRIME : B_MERGE;
        end else begin
          state_next = B_COMMIT;
        end
      end
      B_PRIME: begin
        state_next = B_MERGE;
      end
      B_MERGE: begin
        if (merge_last) begin
          state_next = B_ACKWAIT;
        end
      end
      B_ACKWAIT: begin
        if (all_acked) begin
          state_next = B_COMMIT;
        end
      end
      B_COMMIT: begin
        if (cm_ready) begin
          state_next = response_room ? B_IDLE : B_RESPOND;
        end
      end
      B_RESPOND: begin
        if (response_room) begin
          state_next = handoff ? ((update_status == ST_OK) ? B_DECIDE : B_RESPOND) : B_IDLE;
        end
      end
      default: begin
        state_next = B_IDLE;
      end
    endcase
    if ((state_q == B_COMMIT) && cm_ready && response_room && handoff) begin
      state_next = (update_status == ST_OK) ? B_DECIDE : B_RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= B_IDLE;
      cm_valid <= 1'b0;
      locked_q <= 1'b0;
      side_request_q <= 1'b0;
    end else begin
      state_q <= state_next;
      // The side port serves the prime and the first merge when the edit does not grow
      if (state_q == B_DECIDE) begin
        side_request_q <= do_merge && (prime_needed || !grow);
      end else if (write_grant) begin
        side_request_q <= 1'b0;
      end
      if ((state_next == B_COMMIT) && (state_q != B_COMMIT)) begin
        cm_valid <= 1'b1;
      end else if (commit_transfer) begin
        cm_valid <= 1'b0;
      end
      if (handoff) begin
        locked_q <= update_locked;
      end else if (lock_release) begin
        locked_q <= 1'b0;
      end
    end
  end

  // The next update inherits the pin when it is accepted for the same segment before this commit
  always_ff @(posedge clk) begin
    if (handoff) begin
      next_chain_q <= 1'b0;
    end else if (chain_accept) begin
      next_chain_q <= 1'b1;
    end
    if ((state_next == B_COMMIT) && (state_q != B_COMMIT)) begin
      cm_unpin <= !(next_chain_q || chain_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      result_status_q <= update_status;
      back_count <= update_count;
      back_fences <= update_fences;
      back_first_changed <= GROUP_COUNT_W'(GROUPS);
      writes_q <= '0;
      acks_q <= '0;
    end else begin
      if (write_ack_q) begin
        acks_q <= acks_q + 1'b1;
      end
      if (state_q == B_DECIDE) begin
        result_status_q <= stale_q ? ST_STALE : (full ? ST_FULL : ST_OK);
        if (edit_ok) begin
          back_count <= COUNT_W'(grown);
        end
        if (edit_ok && changed) begin
          back_first_changed <= GROUP_COUNT_W'(first_group);
        end
        out_group_q <= GROUP_COUNT_W'(first_group);
        last_out_q <= GROUP_IDX_W'(last_group);
        side_start_q <= GROUP_IDX_W'(side_start);
        side_group_q <= prime_needed ? GROUP_IDX_W'(first_group) : GROUP_IDX_W'(side_start);
        grow_q <= grow;
        repack_first <= 1'b1;
        repack_shift <= grow ? SHIFT_W'(E - int'(grow_amount)) : shrink[SHIFT_W-1:0];
        repack_keep_source <= grow ? 3'b001 : ((shrink_groups == '0) ? 3'b010 : 3'b100);
        region_keep <= first_keep;
        region_insert0 <= first_insert[0];
        region_insert1 <= first_insert[1];
        region_insert2 <= first_insert[2];
        region_tail <= first_tail;
        second_insert0_q <= second_insert[0];
        second_insert1_q <= second_insert[1];
        second_insert2_q <= second_insert[2];
        second_tail_q <= second_tail;
        insert0 <= keep_left_q ? left_piece_q : (insert_new_q ? new_extent : right_piece);
        insert1 <= (keep_left_q && insert_new_q) ? new_extent : right_piece;
        insert2 <= right_piece;
        for (int g = 0; g < GROUPS; g++) begin
          high_select[g] <= high_start == (COUNT_W+1)'(g);
        end
      end
      if (state_q == B_PRIME) begin
        side_group_q <= side_start_q;
      end
      if (write_grant) begin
        out_group_q <= out_group_q + 1'b1;
        writes_q <= writes_q + 1'b1;
        high_select <= high_select << 1;
        repack_first <= 1'b0;
        region_keep <= '0;
        region_insert0 <= second_insert0_q;
        region_insert1 <= second_insert1_q;
        region_insert2 <= second_insert2_q;
        region_tail <= second_tail_q;
        second_insert0_q <= '0;
        second_insert1_q <= '0;
        second_insert2_q <= '0;
        second_tail_q <= '1;
        for (int g = 0; g < GROUPS; g++) begin
          if (out_group_q[GROUP_IDX_W-1:0] == GROUP_IDX_W'(g)) begin
            back_fences[g*OFFSET_W +: OFFSET_W] <= merge_data[OFFSET_W-1:0];
          end
        end
      end
    end
  end

  // REPACK PORTS
  assign write_request = (state_q == B_MERGE) && lock_drained[lock_index_q] && !read_arrival;
  assign write_group = out_group_q[GROUP_IDX_W-1:0];
  assign repack_prime = state_q == B_PRIME;
  assign back_side_request = side_request_q;
  assign back_side_group = side_group_q;

  // STATE FOR THE FRONT END
  assign back_ready = (state_q == B_IDLE) || retire;
  assign back_commit_next = state_next == B_COMMIT;
  assign back_chainable = pinned_q && (state_q inside {B_DECIDE, B_PRIME, B_MERGE, B_ACKWAIT});
  assign back_decided = state_q inside {B_PRIME, B_MERGE, B_ACKWAIT, B_COMMIT, B_RESPOND};

  always_comb begin
    case (state_q)
      B_DECIDE: back_free_below = '0;
      B_PRIME: back_free_below = out_group_q;
      B_MERGE: back_free_below = out_group_q;
      default: back_free_below = GROUP_COUNT_W'(GROUPS);
    endcase
  end

  // LOCK RELEASE AND RESPONSE
  assign lock_release = locked_q && (((state_q == B_COMMIT) && cm_ready) || ((state_q == B_RESPOND) && response_room));
  assign lock_release_index = lock_index_q;
  assign response_push = retire;
  assign response_status = result_status_q;

`ifndef SYNTHESIS
  // At most two old extents ride in the spill beyond one group
  assert property (@(posedge clk) disable iff (!rst_n) (state_q == B_MERGE) && grow_q |-> (repack_shift >= SHIFT_W'(E - 2)));
  // Writes wait for the lock drain
  assert property (@(posedge clk) disable iff (!rst_n) write_grant |-> lock_drained[lock_index_q] && locked_q);
  // The commit waits for every write acknowledge
  assert property (@(posedge clk) disable iff (!rst_n) cm_valid |-> all_acked && (state_q == B_COMMIT));
  assert property (@(posedge clk) disable iff (!rst_n) cm_valid |-> cm_count <= COUNT_W'(SEGMENT_EXTENTS));
  assert property (@(posedge clk) disable iff (!rst_n) write_ack_q |-> acks_q < writes_q);
`endif

endmodule
