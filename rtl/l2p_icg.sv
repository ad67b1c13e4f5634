// Integrated clock gate, kept as the kit's cell so timing sees a gating check.
module l2p_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,                            // scan_en, opens the gate in shift
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
