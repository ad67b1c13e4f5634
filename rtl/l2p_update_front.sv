// Request acceptance, segment locks, metadata query, group reads and the search sequence.
module l2p_update_front
  import l2p_pkg::*;
#(
  localparam int GROUP_COUNT_W = GROUP_IDX_W + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             req_valid,
  output logic                             req_ready,
  input  logic [UPD_REQ_W-1:0]             req_data,

  output logic [1:0]                       lock_valid,
  output logic [1:0][SEGMENT_W-1:0]        lock_segment,
  output logic [1:0]                       lock_drained,
  input  logic                             lock_release,
  input  logic                             lock_release_index,

  output logic                             md_valid,
  output logic [1:0]                       md_bank,
  output logic [TAG_W-1:0]                 md_tag,
  input  logic                             md_rsp_valid,
  input  logic                             md_rsp_hit,
  input  logic [SLOT_W-1:0]                md_rsp_slot,
  input  logic [COUNT_W-1:0]               md_rsp_count,
  input  logic [FENCES_W-1:0]              md_rsp_fences,

  output logic                             read_request,
  output logic [GROUP_IDX_W-1:0]           read_group,
  input  logic                             read_grant,
  input  logic                             rd_valid,

  output logic                             search_clear,
  output logic                             search_preset,
  output logic [GROUP_IDX_W-1:0]           search_preset_group,
  output logic                             search_load,
  output logic                             search_from_read,
  output logic [GROUP_IDX_W-1:0]           search_group,
  output logic [COUNT_W-1:0]               search_count,
  output logic [OFFSET_W-1:0]              range_first,
  output logic [OFFSET_W-1:0]              range_last,
  output logic                             range_first_nonzero,
  output logic                             range_last_below_end,
  output logic [PPA_W-1:0]                 new_offset,
  output logic [PPA_W-OFFSET_W-1:0]        new_offset_carry,
  output logic [PPA_W-1:0]                 old_offset,
  output logic [PPA_W-OFFSET_W-1:0]        old_offset_carry,

  // Back end state
  input  logic                             back_ready,
  input  logic                             back_commit_next,
  input  logic                             back_chainable,
  input  logic [SEGMENT_W-1:0]             back_segment,
  input  logic                             back_decided,
  input  logic [COUNT_W-1:0]               back_count,
  input  logic [FENCES_W-1:0]              back_fences,
  input  logic [SLOT_W-1:0]                back_slot,
  input  logic [GROUP_COUNT_W-1:0]         back_first_changed,
  input  logic [GROUP_IDX_W-1:0]           back_valid_from,
  input  logic [GROUP_COUNT_W-1:0]         back_free_below,
  input  logic                             back_side_request,

  // Handoff to the back end
  output logic                             handoff,
  output logic                             chain_accept,
  output logic [3:0]                       update_opcode,
  output logic [LBA_W-1:0]                 update_lba,
  output logic [PPA_W-1:0]                 update_new_ppa,
  output logic [2:0]                       update_status,
  output logic                             update_pinned,
  output logic [COUNT_W-1:0]               update_count,
  output logic [FENCES_W-1:0]              update_fences,
  output logic [1:0]                       update_bank,
  output logic [SLOT_W-1:0]                update_slot,
  output logic                             update_lock_index,
  output logic                             update_locked,
  output logic [GROUP_IDX_W-1:0]           update_valid_from
);

  localparam int E = EXTENTS_PER_GROUP;
  localparam int LOG_E = $clog2(E);
  localparam logic [OFFSET_W-1:0] LAST_OFFSET = '1;

  typedef enum logic [2:0] {
    F_IDLE,
    F_QUERY,
    F_CHAIN,
    F_SCAN,
    F_FINISH,
    F_DONE
  } state_t;

  state_t state_q;

  // REQUEST DECODE
  upd_req_t             request;
  logic [OFFSET_W:0]    request_end;
  logic                 request_range;
  logic [SEGMENT_W-1:0] request_segment;
  logic                 accept;
  logic                 request_chain;

  assign request = upd_req_t'(req_data);
  assign request_end = {1'b0, request.lba[OFFSET_W-1:0]} + {1'b0, request.length_m1};
  assign request_range = request_end[OFFSET_W] || !(request.opcode inside {OP_WRITE, OP_TRIM, OP_GC_MOVE});
  assign request_segment = request.lba[LBA_W-1:OFFSET_W];
  assign accept = req_valid && req_ready;
  assign request_chain = !request_range && back_chainable && (request_segment == back_segment);
  assign chain_accept = accept && request_chain;
  assign search_clear = accept;

  // SEGMENT LOCKS
  logic       lock_pointer_q;
  logic [2:0] lock_age_q [2];
  logic       lock_set;

  // The lock at the pointer is free at every accept, so a RANGE request may load it without setting it
  assign lock_set = accept && !request_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= '0;
      lock_pointer_q <= 1'b0;
    end else begin
      if (lock_set) begin
        lock_valid[lock_pointer_q] <= 1'b1;
        lock_pointer_q <= !lock_pointer_q;
      end
      if (lock_release) begin
        lock_valid[lock_release_index] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_lock
    always_ff @(posedge clk) begin
      if (accept && (lock_pointer_q == 1'(i))) begin
        lock_segment[i] <= request_segment;
        lock_age_q[i] <= '0;
      end else if (lock_age_q[i] != '1) begin
        lock_age_q[i] <= lock_age_q[i] + 1'b1;
      end
    end

    // A write loaded now reaches the port next cycle, so the age limit is one short
    assign lock_drained[i] = lock_age_q[i] >= 3'(LOCK_DRAIN_CYCLES - 1);
  end

  // REQUEST FIELDS
  logic [OFFSET_W-1:0] length_q;
  logic [PPA_W-1:0]    old_ppa_q;
  logic                chained_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      update_opcode <= request.opcode;
      update_lba <= request.lba;
      update_new_ppa <= request.new_ppa;
      update_bank <= request.lba[OFFSET_W+1:OFFSET_W];
      update_lock_index <= lock_pointer_q;
      range_first <= request.lba[OFFSET_W-1:0];
      range_first_nonzero <= request.lba[OFFSET_W-1:0] != '0;
      length_q <= request.length_m1;
      old_ppa_q <= request.old_ppa;
    end
  end

  // DERIVED FIELDS
  // These follow the request fields a cycle late. The search and the edit read them three or more cycles after
  // the accept.
  logic [OFFSET_W-1:0] range_end;

  assign range_end = range_first + length_q;

  always_ff @(posedge clk) begin
    range_last <= range_end;
    range_last_below_end <= range_end != LAST_OFFSET;
    new_offset <= update_new_ppa - PPA_W'(range_first);
    old_offset <= old_ppa_q - PPA_W'(range_first);
    new_offset_carry <= new_offset[PPA_W-1:OFFSET_W] + 1'b1;
    old_offset_carry <= old_offset[PPA_W-1:OFFSET_W] + 1'b1;
  end

  // METADATA QUERY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_valid <= 1'b0;
    end else begin
      md_valid <= lock_set && !request_chain;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      md_bank <= request.lba[OFFSET_W+1:OFFSET_W];
      md_tag <= request.lba[LBA_W-1:OFFSET_W+2];
    end
  end

  // METADATA ANSWER REGISTER
  logic                answer_valid_q;
  logic                answer_hit_q;
  logic [SLOT_W-1:0]   answer_slot_q;
  logic [COUNT_W-1:0]  answer_count_q;
  logic [FENCES_W-1:0] answer_fences_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= md_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_hit_q <= md_rsp_hit;
    answer_slot_q <= md_rsp_slot;
    answer_count_q <= md_rsp_count;
    answer_fences_q <= md_rsp_fences;
  end

  // FIRST AND LAST GROUP
  logic [COUNT_W-1:0]       source_count;
  logic [FENCES_W-1:0]      source_fences;
  logic [GROUP_COUNT_W-1:0] source_limit;
  logic [GROUP_IDX_W-1:0]   start_group;
  logic [GROUP_IDX_W-1:0]   last_group;
  logic [GROUP_COUNT_W-1:0] read_stop;
  logic [GROUP_IDX_W-1:0]   valid_from;

  logic [GROUPS:0]          below_range;

  assign source_count = (state_q == F_CHAIN) ? back_count : answer_count_q;
  assign source_fences = (state_q == F_CHAIN) ? back_fences : answer_fences_q;
  assign source_limit = (state_q == F_CHAIN) ? back_first_changed : GROUP_COUNT_W'(GROUPS);
  assign last_group = GROUP_IDX_W'((source_count - 1'b1) >> LOG_E);

  // Fences rise with the group, so the groups that start below the range form a run from group 0. The run's
  // length is read as a thermometer code rather than counted.
  always_comb begin
    below_range[0] = 1'b1;
    below_range[GROUPS] = 1'b0;
    for (int g = 1; g < GROUPS; g++) begin
      below_range[g] = (COUNT_W'(g * E) < source_count) && (GROUP_COUNT_W'(g) < source_limit) && (source_fences[g*OFFSET_W +: OFFSET_W] < range_first);
    end
    for (int b = 0; b < GROUP_IDX_W; b++) begin
      start_group[b] = 1'b0;
      for (int m = 1 << b; m < GROUPS; m += 2 << b) begin
        start_group[b] = start_group[b] | (below_range[m] && !below_range[m + (1 << b)]);
      end
    end
  end

  // A chained update reads only the groups below those the buffer already holds
  always_comb begin
    read_stop = {1'b0, last_group} + 1'b1;
    valid_from = start_group;
    if (state_q == F_CHAIN) begin
      if (back_valid_from <= start_group) begin
        read_stop = {1'b0, start_group};
        valid_from = back_valid_from;
      end else if (back_valid_from <= last_group) begin
        read_stop = {1'b0, back_valid_from};
      end
    end
  end

  // SEARCH SEQUENCE
  logic [GROUP_IDX_W-1:0]   search_last_q;
  logic [GROUP_COUNT_W-1:0] read_next_q;
  logic [GROUP_COUNT_W-1:0] read_stop_q;
  logic                     search_done;
  logic                     load;

  assign load = ((state_q == F_QUERY) && answer_valid_q && answer_hit_q) || ((state_q == F_CHAIN) && back_decided);
  assign search_count = update_count;
  assign search_preset = load;
  assign search_preset_group = start_group;
  assign read_group = read_next_q[GROUP_IDX_W-1:0];
  assign read_request = (state_q == F_SCAN) && (read_next_q < read_stop_q) && (read_next_q < back_free_below);
  assign search_from_read = {1'b0, search_group} < read_stop_q;
  assign search_load = (state_q == F_SCAN) && (search_from_read ? rd_valid : (({1'b0, search_group} < back_free_below) && !back_side_request));
  assign search_done = search_load && (search_group == search_last_q);
  assign handoff = back_ready && (state_q == F_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= F_IDLE;
    end else begin
      case (state_q)
        F_IDLE: begin
          if (accept) begin
            state_q <= request_range ? F_DONE : (request_chain ? F_CHAIN : F_QUERY);
          end
        end
        F_QUERY: begin
          if (answer_valid_q) begin
            state_q <= (answer_hit_q && (answer_count_q != '0)) ? F_SCAN : F_DONE;
          end
        end
        F_CHAIN: begin
          if (back_decided) begin
            state_q <= (back_count != '0) ? F_SCAN : F_DONE;
          end
        end
        F_SCAN: begin
          if (search_done) begin
            state_q <= F_FINISH;
          end
        end
        F_FINISH: begin
          state_q <= F_DONE;
        end
        F_DONE: begin
          if (handoff) begin
            state_q <= F_IDLE;
          end
        end
        default: begin
          state_q <= F_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      update_status <= request_range ? ST_RANGE : ST_OK;
      update_pinned <= request_chain;
      update_locked <= !request_range;
      update_count <= '0;
      chained_q <= request_chain;
    end else if ((state_q == F_QUERY) && answer_valid_q) begin
      update_status <= answer_hit_q ? ST_OK : ST_MISS;
      update_pinned <= answer_hit_q;
    end
    if (load) begin
      update_count <= source_count;
      update_slot <= (state_q == F_CHAIN) ? back_slot : answer_slot_q;
      update_valid_from <= valid_from;
      search_group <= start_group;
      search_last_q <= last_group;
      read_next_q <= {1'b0, start_group};
      read_stop_q <= read_stop;
    end else begin
      if (read_request && read_grant) begin
        read_next_q <= read_next_q + 1'b1;
      end
      if (search_load) begin
        search_group <= search_group + 1'b1;
      end
    end
  end

  // The back end rewrites fences while a chained update waits, so keep a live copy
  always_ff @(posedge clk) begin
    if ((state_q == F_QUERY) && answer_valid_q) begin
      update_fences <= answer_fences_q;
    end else if (chained_q && (state_q != F_IDLE)) begin
      update_fences <= back_fences;
    end
  end

  // READY
  logic idle_next;

  assign idle_next = ((state_q == F_IDLE) && !accept) || handoff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= idle_next && !back_commit_next;
    end
  end

endmodule
