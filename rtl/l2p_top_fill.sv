// Fill engine that loads a segment from the fill stream into its slot after writing back a dirty victim.
module l2p_top_fill
  import l2p_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,           // raw reset pin, forces ready low
  input  logic                    test_enable,

  input  logic                    fill_tvalid,
  output logic                    fill_tready,
  input  logic [BEAT_W-1:0]       fill_tdata,

  input  logic                    command_active,       // slot command busy or arriving
  output logic                    idle,
  output logic                    done,

  // LOCKS
  output logic                    lock_new_valid,
  output logic [SEGMENT_W-1:0]    lock_new_segment,
  output logic [SEGMENT_W-1:0]    lock_new_segment_next,
  output logic                    lock_victim_valid,
  output logic [SEGMENT_W-1:0]    lock_victim_segment,
  output logic [SEGMENT_W-1:0]    lock_victim_segment_next,

  // METADATA QUERY
  output logic                    md_request,
  output logic [1:0]              md_bank,
  output logic [SLOT_W-1:0]       md_slot,
  input  logic                    md_issued,
  input  logic                    md_rsp_valid,
  input  logic                    md_rsp_hit,
  input  logic [TAG_W-1:0]        md_rsp_tag,
  input  logic [COUNT_W-1:0]      md_rsp_count,
  input  logic                    md_rsp_dirty,
  input  logic                    md_rsp_pinned,

  // METADATA WRITE
  output logic                    meta_request,
  output logic [1:0]              meta_op,
  output logic [TAG_W-1:0]        meta_tag,
  output logic [COUNT_W-1:0]      meta_count,
  output logic [FENCES_W-1:0]     meta_fences,
  output logic                    meta_dirty,
  input  logic                    meta_issued,

  // WRITE-BACK
  output logic                    flush_start,
  output logic [SEGMENT_W-1:0]    flush_segment,
  output logic [COUNT_W-1:0]      flush_count,
  input  logic                    flush_done,

  // GROUP WRITES
  output logic                    eng_valid,
  input  logic                    eng_ready,
  output logic [GROUP_IDX_W-1:0]  eng_group,
  output logic [GROUP_W-1:0]      eng_wdata,
  input  logic                    wack_valid
);

  localparam int SETTLE_CYCLES = 4;
  localparam int POSITION_W = (GROUPS_PER_BEAT > 1) ? $clog2(GROUPS_PER_BEAT) : 1;
  localparam int WAIT_W = 3;

  typedef enum logic [3:0] {
    FILL_IDLE,
    FILL_SETTLE,
    FILL_QUERY,
    FILL_ANSWER,
    FILL_WRITE_BACK,
    FILL_INVALIDATE,
    FILL_DRAIN,
    FILL_DATA,
    FILL_ACKS,
    FILL_COMMIT,
    FILL_RELEASE
  } fill_state_t;

  fill_state_t             state;
  fill_state_t             state_next;
  logic                    ready_q;
  logic                    transfer;
  logic [WAIT_W-1:0]       wait_count;
  logic [SLOT_W-1:0]       slot;
  logic                    new_dirty;
  logic [COUNT_W-1:0]      new_count;
  logic [SEGMENT_W-1:0]    answer_segment;
  logic                    victim_known;
  logic                    beat_valid;
  logic [BEAT_W-1:0]       beat_data;
  logic                    beat_clk;
  logic [3:0]              beats_taken;
  logic [3:0]              beat_index;
  logic [POSITION_W-1:0]   position;
  logic [GROUP_IDX_W:0]    acks;
  logic                    write_issue;
  logic                    beat_done;

  assign fill_tready = ready_q && port_rst_n;
  assign transfer = fill_tvalid && fill_tready;
  assign idle = (state == FILL_IDLE) && !ready_q;
  assign md_bank = lock_new_segment[1:0];
  assign md_slot = slot;
  assign answer_segment = {md_rsp_tag, lock_new_segment[1:0]};
  assign victim_known = lock_victim_valid && (lock_victim_segment == answer_segment);
  assign write_issue = eng_valid && eng_ready;
  assign beat_done = write_issue && (position == POSITION_W'(GROUPS_PER_BEAT - 1));

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      FILL_IDLE: begin
        if (transfer) begin
          state_next = FILL_SETTLE;
        end
      end
      FILL_SETTLE: begin
        if (wait_count == WAIT_W'(SETTLE_CYCLES - 1)) begin
          state_next = FILL_QUERY;
        end
      end
      FILL_QUERY: begin
        if (md_issued) begin
          state_next = FILL_ANSWER;
        end
      end
      FILL_ANSWER: begin
        if (md_rsp_valid) begin
          if (md_rsp_hit && !victim_known) begin
            state_next = FILL_SETTLE;
          end else if (md_rsp_pinned) begin
            state_next = FILL_QUERY;
          end else if (md_rsp_hit && md_rsp_dirty) begin
            state_next = FILL_WRITE_BACK;
          end else begin
            state_next = FILL_INVALIDATE;
          end
        end
      end
      FILL_WRITE_BACK: begin
        if (flush_done) begin
          state_next = FILL_INVALIDATE;
        end
      end
      FILL_INVALIDATE: begin
        if (meta_issued) begin
          state_next = FILL_DRAIN;
        end
      end
      FILL_DRAIN: begin
        if (wait_count == WAIT_W'(LOCK_DRAIN_CYCLES - 1)) begin
          state_next = FILL_DATA;
        end
      end
      FILL_DATA: begin
        if (beat_done && (beats_taken == 4'(DATA_BEATS))) begin
          state_next = FILL_ACKS;
        end
      end
      FILL_ACKS: begin
        if (acks == (GROUP_IDX_W+1)'(GROUPS)) begin
          state_next = FILL_COMMIT;
        end
      end
      FILL_COMMIT: begin
        if (meta_issued) begin
          state_next = FILL_RELEASE;
        end
      end
      FILL_RELEASE: begin
        state_next = FILL_IDLE;
      end
      default: begin
        state_next = FILL_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_IDLE;
      wait_count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // STREAM READY
  // The header is taken only while no slot command is active, and each data
  // beat only once the previous beat has been written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ((state_next == FILL_IDLE) && !command_active)
                 || ((state_next == FILL_DATA) && !(beat_valid && !beat_done) && !(transfer && state == FILL_DATA)
                     && (beats_taken < 4'(DATA_BEATS)));
    end
  end

  // HEADER AND LOCKS
  // The victim's segment is known only from a query by slot. After it is
  // locked, the slot is queried again once updates accepted before the lock
  // have had time to pin it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_new_valid <= 1'b0;
      lock_victim_valid <= 1'b0;
    end else begin
      if (state == FILL_IDLE && transfer) begin
        lock_new_valid <= 1'b1;
        lock_victim_valid <= 1'b0;
      end else if (state == FILL_RELEASE) begin
        lock_new_valid <= 1'b0;
        lock_victim_valid <= 1'b0;
      end else if (state == FILL_ANSWER && md_rsp_valid && md_rsp_hit && !victim_known) begin
        lock_victim_valid <= 1'b1;
      end
    end
  end

  // The lock segments' next values are given out, so that the update port can
  // compare its request with them a cycle early.
  assign lock_new_segment_next = (state == FILL_IDLE && transfer) ? fill_tdata[19:0] : lock_new_segment;
  assign lock_victim_segment_next = (state == FILL_ANSWER && md_rsp_valid) ? answer_segment : lock_victim_segment;

  always_ff @(posedge clk) begin
    lock_new_segment <= lock_new_segment_next;
    lock_victim_segment <= lock_victim_segment_next;
    if (state == FILL_IDLE && transfer) begin
      slot <= fill_tdata[23:20];
      new_count <= fill_tdata[30:24];
      new_dirty <= fill_tdata[31];
    end
    if (state == FILL_ANSWER && md_rsp_valid) begin
      flush_count <= md_rsp_count;
    end
  end

  // QUERY AND WRITE-BACK
  assign md_request = (state == FILL_QUERY);
  assign flush_segment = lock_victim_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= (state == FILL_ANSWER) && (state_next == FILL_WRITE_BACK);
    end
  end

  // METADATA WRITES
  assign meta_request = (state == FILL_INVALIDATE) || (state == FILL_COMMIT);
  assign meta_op = (state == FILL_COMMIT) ? META_FILL : META_INVALIDATE;
  assign meta_tag = lock_new_segment[SEGMENT_W-1:2];
  assign meta_count = new_count;
  assign meta_dirty = new_dirty;

  // DATA BEATS
  l2p_icg u_beat_gate (
    .clk         (clk),
    .enable      (transfer && (state == FILL_DATA)),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beats_taken <= '0;
      position <= '0;
    end else begin
      if (state == FILL_IDLE) begin
        beats_taken <= '0;
      end else if (transfer && (state == FILL_DATA)) begin
        beats_taken <= beats_taken + 1'b1;
      end
      if (transfer && (state == FILL_DATA)) begin
        beat_valid <= 1'b1;
      end else if (beat_done) begin
        beat_valid <= 1'b0;
      end
      if (beat_done) begin
        position <= '0;
      end else if (write_issue) begin
        position <= position + 1'b1;
      end
    end
  end

  // GROUP WRITES
  assign eng_valid = beat_valid;
  assign beat_index = beats_taken - 4'd1;
  assign eng_group = GROUP_IDX_W'(beat_index * 4'(GROUPS_PER_BEAT)) + GROUP_IDX_W'(position);
  assign eng_wdata = beat_data[position*GROUP_W +: GROUP_W];

  for (genvar g = 0; g < GROUPS; g++) begin : g_fence
    always_ff @(posedge clk) begin
      if (write_issue && (eng_group == GROUP_IDX_W'(g))) begin
        meta_fences[g*OFFSET_W +: OFFSET_W] <= eng_wdata[OFFSET_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acks <= '0;
      done <= 1'b0;
    end else begin
      done <= (state == FILL_RELEASE);
      if (state == FILL_IDLE) begin
        acks <= '0;
      end else if (wack_valid) begin
        acks <= acks + 1'b1;
      end
    end
  end

  // CHECKS
  beat_room: assert property (@(posedge clk) disable iff (!rst_n) !(transfer && beat_valid && !beat_done));
  stream_state: assert property (@(posedge clk) disable iff (!rst_n) !(transfer && !(state == FILL_IDLE || state == FILL_DATA)));

endmodule
