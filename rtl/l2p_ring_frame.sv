// Ring-side frame handling: pass-through, request take-off and answer insertion.
module l2p_ring_frame
  import l2p_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,                    // synchronized ring reset

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CROSSING
  input  logic        core_up,
  output logic        send,
  input  logic        ack,
  input  logic [31:0] core_read_data,                  // held by the core side from the acknowledge on

  // HELD REQUEST
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [31:0] req_data
);

  localparam int LAST_BYTE = RING_FRAME_BYTES - 1;
  localparam logic [3:0] RING_OP_READ = 4'd1;
  localparam logic [3:0] RING_OP_WRITE = 4'd2;
  localparam logic [3:0] RING_OP_READ_DATA = 4'd9;
  localparam logic [3:0] RING_OP_WRITE_DONE = 4'd10;
  localparam logic [3:0] RING_OP_NOT_READY = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    HELD,
    WAIT,
    ANSWER
  } state_t;

  state_t state;

  // INPUT PARSER
  // Byte positions are counted through a ring reset, so that the rest of a frame
  // in flight at release is dropped instead of being read as a new frame.
  logic [2:0] in_index;                                // byte position of the input byte
  logic       in_local;                                // frame is for this node, bytes 1 to 5
  logic       in_drop;                                 // frame overlapped a ring reset
  logic       in_accept;                               // frame is a request being taken off
  logic       byte_local;
  logic       byte_drop;
  logic       request_op;
  logic       accept_now;
  logic       pass_valid;
  logic       pass_first;

  assign byte_local = (in_index == 3'd0) ? (ring_in_data[7:4] == RING_NODE_ID) : in_local;
  assign byte_drop = !ring_reset_n || ((in_index != 3'd0) && in_drop);
  assign request_op = (ring_in_data[3:0] == RING_OP_READ) || (ring_in_data[3:0] == RING_OP_WRITE);
  assign accept_now = ring_in_valid && (in_index == 3'd0) && byte_local && !byte_drop && request_op && (state == IDLE);
  assign pass_valid = ring_in_valid && !byte_local && !byte_drop;
  assign pass_first = (in_index == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid || (in_index == 3'(LAST_BYTE))) begin
      in_index <= 3'd0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && (in_index == 3'd0)) begin
      in_local <= byte_local;
      in_drop <= byte_drop;
    end else if (!ring_reset_n) begin
      in_drop <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_accept <= 1'b0;
    end else if (!ring_in_valid || (in_index == 3'(LAST_BYTE))) begin
      in_accept <= 1'b0;
    end else if (in_index == 3'd0) begin
      in_accept <= accept_now;
    end
  end

  // Request capture
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && (accept_now || in_accept)) begin
      case (in_index)
        3'd0: req_write <= (ring_in_data[3:0] == RING_OP_WRITE);
        3'd1: req_address <= ring_in_data;
        3'd2: req_data[7:0] <= ring_in_data;
        3'd3: req_data[15:8] <= ring_in_data;
        3'd4: req_data[23:16] <= ring_in_data;
        default: req_data[31:24] <= ring_in_data;
      endcase
    end
  end

  // REQUEST STATE
  logic [3:0]  answer_op;
  logic [31:0] answer_data;
  logic        emit_active;
  logic [2:0]  emit_index;
  logic        emit_last;
  logic        received;

  assign received = in_accept && ring_in_valid && (in_index == 3'(LAST_BYTE));
  assign emit_last = emit_active && (emit_index == 3'(LAST_BYTE));
  assign send = (state == HELD) && core_up;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (received) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (core_up) begin
            state <= WAIT;
          end else begin
            state <= ANSWER;
          end
        end
        WAIT: begin
          if (ack || !core_up) begin
            state <= ANSWER;
          end
        end
        default: begin
          if (emit_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Answer contents
  // The read data is taken only with the acknowledge, when the core side holds it.
  always_ff @(posedge ring_clk) begin
    if (state == WAIT && ack) begin
      answer_op <= req_write ? RING_OP_WRITE_DONE : RING_OP_READ_DATA;
      answer_data <= req_write ? 32'd0 : core_read_data;
    end else if ((state == HELD || state == WAIT) && !core_up) begin
      answer_op <= RING_OP_NOT_READY;
      answer_data <= 32'd0;
    end
  end

  // PASS-THROUGH BUFFER
  // Pass-through bytes queue here while an answer frame is sent. One answer is
  // outstanding at a time and its request frame frees six output cycles, so six
  // entries never overflow.
  localparam int DEPTH = RING_FRAME_BYTES;

  logic [7:0] fifo_data [DEPTH];
  logic       fifo_first [DEPTH];                      // byte 0 of a frame
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [2:0] fifo_count;
  logic       fifo_empty;
  logic       boundary;
  logic       start;
  logic       emit;
  logic       push;
  logic       pop;

  assign fifo_empty = (fifo_count == 3'd0);

  // An answer starts only where the next pass-through byte opens a frame, or none waits
  assign boundary = fifo_empty ? !(pass_valid && !pass_first) : fifo_first[fifo_head];
  assign start = (state == ANSWER) && !emit_active && boundary;
  assign emit = start || emit_active;
  assign pop = !emit && !fifo_empty;
  assign push = pass_valid && (emit || !fifo_empty);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_tail <= (fifo_tail == 3'(DEPTH - 1)) ? 3'd0 : fifo_tail + 3'd1;
      end
      if (pop) begin
        fifo_head <= (fifo_head == 3'(DEPTH - 1)) ? 3'd0 : fifo_head + 3'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo_data[fifo_tail] <= ring_in_data;
      fifo_first[fifo_tail] <= pass_first;
    end
  end

  // ANSWER EMITTER
  logic [2:0] answer_index;
  logic [7:0] answer_byte;

  assign answer_index = emit_active ? emit_index : 3'd0;

  always_comb begin
    case (answer_index)
      3'd0: answer_byte = {RING_NODE_ID, answer_op};
      3'd1: answer_byte = req_address;
      3'd2: answer_byte = answer_data[7:0];
      3'd3: answer_byte = answer_data[15:8];
      3'd4: answer_byte = answer_data[23:16];
      default: answer_byte = answer_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      emit_active <= 1'b0;
      emit_index <= 3'd0;
    end else if (start) begin
      emit_active <= 1'b1;
      emit_index <= 3'd1;
    end else if (emit_last) begin
      emit_active <= 1'b0;
      emit_index <= 3'd0;
    end else if (emit_active) begin
      emit_index <= emit_index + 3'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (emit) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer_byte;
    end else if (!fifo_empty) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= fifo_data[fifo_head];
    end else begin
      ring_out_valid <= pass_valid;
      ring_out_data <= pass_valid ? ring_in_data : 8'd0;
    end
  end

endmodule
