// Lookup port with a two-entry request buffer and credit-checked response queue.
module l2p_top_lookup_port
  import l2p_pkg::*;
#(
  parameter int RESPONSE_ENTRIES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,                 // raw reset pin, forces ready low
  input  logic             test_enable,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [LBA_W-1:0] req_lba,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [PPA_W-1:0] rsp_ppa,
  output logic             rsp_hit,
  output logic             accepted,

  output logic             head_valid,
  output logic [LBA_W-1:0] head_lba,
  input  logic             head_grant,

  input  logic             result_valid,
  input  logic             result_hit,
  input  logic [PPA_W-1:0] result_ppa
);

  localparam int CREDIT_W = $clog2(RESPONSE_ENTRIES + 1);

  logic                transfer;
  logic                ready_q;
  logic                head_pop;
  logic                second_valid;
  logic [LBA_W-1:0]    second_lba;
  logic                second_valid_next;
  logic [CREDIT_W-1:0] outstanding;
  logic [CREDIT_W-1:0] outstanding_next;

  assign req_ready = ready_q && port_rst_n;
  assign transfer = req_valid && req_ready;
  assign accepted = transfer;
  assign head_pop = head_valid && head_grant;

  // REQUEST BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid <= second_valid || transfer;
      second_valid <= second_valid && transfer;
    end else if (transfer) begin
      second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      if (second_valid) begin
        head_lba <= second_lba;
      end else if (transfer) begin
        head_lba <= req_lba;
      end
    end
    if (transfer && (second_valid || (head_valid && !head_pop))) begin
      second_lba <= req_lba;
    end
  end

  // CREDITS
  // Every accepted request owns a queue entry from acceptance until its
  // response leaves, so a bank response always finds room.
  assign outstanding_next = outstanding + CREDIT_W'(transfer) - CREDIT_W'(rsp_valid && rsp_ready);

  assign second_valid_next = (head_valid && !head_pop) ? (second_valid || transfer) : (second_valid && transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ready_q <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready_q <= !second_valid_next && (outstanding_next < CREDIT_W'(RESPONSE_ENTRIES));
    end
  end

  // RESPONSE QUEUE
  l2p_top_response_queue #(
    .ENTRIES (RESPONSE_ENTRIES)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (result_valid),
    .push_hit    (result_hit),
    .push_ppa    (result_ppa),
    .head_valid  (rsp_valid),
    .head_ready  (rsp_ready),
    .head_hit    (rsp_hit),
    .head_ppa    (rsp_ppa)
  );

  // CHECKS
  buffer_room: assert property (@(posedge clk) disable iff (!rst_n) !(transfer && second_valid && head_valid && !head_pop));
  credit_limit: assert property (@(posedge clk) disable iff (!rst_n) outstanding <= CREDIT_W'(RESPONSE_ENTRIES));

endmodule
