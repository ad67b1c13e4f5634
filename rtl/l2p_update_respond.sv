// Response queue in acceptance order, with the event pulse for the ring counters.
module l2p_update_respond
  import l2p_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [2:0]       push_status,
  input  logic [3:0]       push_opcode,
  input  logic [LBA_W-1:0] push_lba,
  output logic             room,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [2:0]       rsp_status,
  output logic             event_valid,
  output logic [2:0]       event_status,
  output logic [3:0]       event_opcode,
  output logic [LBA_W-1:0] event_lba
);

  // TWO ENTRIES, HEAD DRIVES THE PORT
  logic       tail_valid;
  logic [2:0] tail_status;
  logic       pop;

  assign room = !tail_valid;
  assign pop = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        rsp_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (push) begin
        rsp_valid <= 1'b1;
        tail_valid <= rsp_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rsp_status <= tail_valid ? tail_status : push_status;
    end else if (push && !rsp_valid) begin
      rsp_status <= push_status;
    end
    if (push && ((pop && tail_valid) || (!pop && rsp_valid))) begin
      tail_status <= push_status;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      event_status <= push_status;
      event_opcode <= push_opcode;
      event_lba <= push_lba;
    end
  end

endmodule
