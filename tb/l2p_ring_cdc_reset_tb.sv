// Event-driven bench of the ring crossing under resets that clear its flops at skewed times.
`timescale 1ps/1ps

module l2p_ring_cdc_reset_tb;

  localparam realtime CORE_PERIOD = 1111.0;
  localparam realtime RING_PERIOD = 10000.0;
  localparam realtime RESET_LENGTH = 40000.0;
  localparam realtime SKEW = 20.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_reset_n;
  logic ring_send = 1'b0;
  logic ring_ack;
  logic ring_core_up;
  logic core_strobe;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  l2p_rst_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  l2p_rst_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_reset_n)
  );

  l2p_ring_cdc dut (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_reset_n (ring_reset_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .ring_send    (ring_send),
    .ring_ack     (ring_ack),
    .ring_core_up (ring_core_up),
    .core_strobe  (core_strobe)
  );

  // STROBES AND ACKNOWLEDGES AS THE REGISTERS AND THE FRAME SAMPLE THEM
  int strobes = 0;
  int acks = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (core_strobe === 1'b1) begin
      strobes++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_ack === 1'b1) begin
      acks++;
    end
  end

  // REQUEST
  // One send pulse, as the frame gives it, then the acknowledge within 20 ring cycles.
  task automatic request(string name);
    int strobes_before;
    int acks_before;
    strobes_before = strobes;
    acks_before = acks;
    @(posedge ring_clk);
    ring_send <= 1'b1;
    @(posedge ring_clk);
    ring_send <= 1'b0;
    repeat (20) @(posedge ring_clk);
    if (strobes != strobes_before + 1 || acks != acks_before + 1) begin
      $display("FAIL %s: request gave %0d strobes and %0d acknowledges", name, strobes - strobes_before,
               acks - acks_before);
      failures++;
    end
  endtask

  task automatic wait_up();
    int cycles;
    cycles = 0;
    while ((!ring_core_up || !core_rst_n || !ring_reset_n) && cycles < 20) begin
      @(posedge ring_clk);
      cycles++;
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // ONE CASE
  // After a completed request, one reset (core, ring or both) is asserted `lead` ps before an edge of the
  // domain whose crossing flops it clears asynchronously, and the clear of flop `late` arrives SKEW ps after the
  // others. Neither the reset nor its release may give a strobe or an acknowledge, and the next request must give
  // exactly one of each.
  task automatic reset_case(int which, int late, int lead);
    string name;
    int strobes_before;
    int acks_before;
    bit core_edge;

    name = $sformatf("reset %s, late clear of flop %0d, %0d ps before the edge",
                     which == 0 ? "ring" : which == 1 ? "core" : "both", late, lead);
    // The toggles must stand at 1, so that the clears change them
    if (dut.ack_toggle !== 1'b1) begin
      request({name, ", request before"});
    end
    repeat (3) @(posedge ring_clk);
    strobes_before = strobes;
    acks_before = acks;

    // A ring reset alone clears the core side's flops against clk, a core reset alone the ring side's against
    // ring_clk
    core_edge = (which == 0) || (which == 2 && late < 2);
    if (core_edge) begin
      @(posedge clk);
      #(CORE_PERIOD - lead);
    end else begin
      @(posedge ring_clk);
      #(RING_PERIOD - lead);
    end
    case (late)
      0: force dut.ack_toggle = 1'b1;
      1: force dut.u_req_sync.stage2 = 1'b1;
      2: force dut.ack_seen = 1'b1;
      3: force dut.u_ack_sync.stage2 = 1'b1;
      default: ;
    endcase
    if (which != 1) begin
      ring_rst_n = 1'b0;
    end
    if (which != 0) begin
      rst_n = 1'b0;
    end
    #(SKEW);
    case (late)
      0: begin force dut.ack_toggle = 1'b0; release dut.ack_toggle; end
      1: begin force dut.u_req_sync.stage2 = 1'b0; release dut.u_req_sync.stage2; end
      2: begin force dut.ack_seen = 1'b0; release dut.ack_seen; end
      3: begin force dut.u_ack_sync.stage2 = 1'b0; release dut.u_ack_sync.stage2; end
      default: ;
    endcase
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_up();
    if (strobes != strobes_before || acks != acks_before) begin
      $display("FAIL %s: the reset gave %0d strobes and %0d acknowledges", name, strobes - strobes_before,
               acks - acks_before);
      failures++;
    end
    request({name, ", request after"});
  endtask

  int leads [4] = '{5, 10, 15, 30};

  initial begin
    int cases;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_up();
    cases = 0;
    for (int which = 0; which < 3; which++) begin
      for (int late = 0; late < 5; late++) begin
        foreach (leads[i]) begin
          reset_case(which, late, leads[i]);
          cases++;
        end
      end
    end
    if (failures == 0) begin
      $display("%0d cases", cases);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d cases failed", failures, cases);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
