// Slot command engine for the ring's clean and invalidate commands.
module l2p_top_slot_command
  import l2p_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cmd_valid,
  input  logic [1:0]              cmd_op,
  input  logic [1:0]              cmd_bank,
  input  logic [SLOT_W-1:0]       cmd_slot,
  output logic                    busy,
  output logic                    done,

  input  logic                    fill_idle,

  // LOCK
  output logic                    lock_valid,
  output logic [SEGMENT_W-1:0]    lock_segment,
  output logic [SEGMENT_W-1:0]    lock_segment_next,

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
  input  logic                    meta_issued,

  // WRITE-BACK
  output logic                    flush_start,
  output logic [COUNT_W-1:0]      flush_count,
  input  logic                    flush_done
);

  localparam int SETTLE_CYCLES = 4;
  localparam logic [1:0] COMMAND_CLEAN = 2'd1;
  localparam logic [1:0] COMMAND_INVALIDATE = 2'd2;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_WAIT_FILL,
    COMMAND_QUERY,
    COMMAND_ANSWER,
    COMMAND_SETTLE,
    COMMAND_WRITE_BACK,
    COMMAND_UPDATE_SLOT,
    COMMAND_RELEASE
  } command_state_t;

  command_state_t        state;
  command_state_t        state_next;
  logic [1:0]            operation;
  logic [1:0]            wait_count;
  logic [SEGMENT_W-1:0]  answer_segment;
  logic                  segment_known;
  logic                  nothing_to_do;

  // The done pulse leaves with the last busy cycle, so the register ring's
  // count moves at the edge where busy falls.
  assign busy = (state != COMMAND_IDLE);
  assign done = (state == COMMAND_RELEASE);
  assign md_request = (state == COMMAND_QUERY);
  assign answer_segment = {md_rsp_tag, md_bank};
  assign segment_known = lock_valid && (lock_segment == answer_segment);
  assign nothing_to_do = !md_rsp_hit || ((operation == COMMAND_CLEAN) && !md_rsp_dirty);

  // SEQUENCE
  // Operation codes other than clean and invalidate finish without action.
  always_comb begin
    state_next = state;
    case (state)
      COMMAND_IDLE: begin
        if (cmd_valid) begin
          state_next = ((cmd_op == COMMAND_CLEAN) || (cmd_op == COMMAND_INVALIDATE)) ? COMMAND_WAIT_FILL
                                                                                      : COMMAND_RELEASE;
        end
      end
      COMMAND_WAIT_FILL: begin
        if (fill_idle) begin
          state_next = COMMAND_QUERY;
        end
      end
      COMMAND_QUERY: begin
        if (md_issued) begin
          state_next = COMMAND_ANSWER;
        end
      end
      COMMAND_ANSWER: begin
        if (md_rsp_valid) begin
          if (nothing_to_do) begin
            state_next = COMMAND_RELEASE;
          end else if (!segment_known) begin
            state_next = COMMAND_SETTLE;
          end else if (md_rsp_pinned) begin
            state_next = COMMAND_QUERY;
          end else if (operation == COMMAND_CLEAN) begin
            state_next = COMMAND_WRITE_BACK;
          end else begin
            state_next = COMMAND_UPDATE_SLOT;
          end
        end
      end
      COMMAND_SETTLE: begin
        if (wait_count == 2'(SETTLE_CYCLES - 1)) begin
          state_next = COMMAND_QUERY;
        end
      end
      COMMAND_WRITE_BACK: begin
        if (flush_done) begin
          state_next = COMMAND_UPDATE_SLOT;
        end
      end
      COMMAND_UPDATE_SLOT: begin
        if (meta_issued) begin
          state_next = COMMAND_RELEASE;
        end
      end
      COMMAND_RELEASE: begin
        state_next = COMMAND_IDLE;
      end
      default: begin
        state_next = COMMAND_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COMMAND_IDLE;
      wait_count <= '0;
    end else begin
      state <= state_next;
      wait_count <= (state == COMMAND_SETTLE) ? wait_count + 1'b1 : '0;
    end
  end

  // COMMAND REGISTER
  // The lock segment's next value is given out, so that the update port can
  // compare its request with it a cycle early.
  assign lock_segment_next = (state == COMMAND_ANSWER && md_rsp_valid && !nothing_to_do) ? answer_segment
                                                                                         : lock_segment;

  always_ff @(posedge clk) begin
    if (state == COMMAND_IDLE && cmd_valid) begin
      operation <= cmd_op;
      md_bank <= cmd_bank;
      md_slot <= cmd_slot;
    end
    lock_segment <= lock_segment_next;
    if (state == COMMAND_ANSWER && md_rsp_valid && !nothing_to_do) begin
      flush_count <= md_rsp_count;
    end
  end

  // LOCK
  // The segment is learned from the first query and locked before the
  // query that decides, so no update can pin the slot after that answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
    end else if (state == COMMAND_IDLE) begin
      lock_valid <= 1'b0;
    end else if (state == COMMAND_RELEASE) begin
      lock_valid <= 1'b0;
    end else if (state == COMMAND_ANSWER && md_rsp_valid && !nothing_to_do) begin
      lock_valid <= 1'b1;
    end
  end

  // SLOT UPDATE AND WRITE-BACK
  assign meta_request = (state == COMMAND_UPDATE_SLOT);
  assign meta_op = (operation == COMMAND_CLEAN) ? META_CLEAN : META_INVALIDATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= (state == COMMAND_ANSWER) && (state_next == COMMAND_WRITE_BACK);
    end
  end

endmodule
