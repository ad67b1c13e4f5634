// Segment buffer, one clock-gated register per group.
module l2p_update_buffer
  import l2p_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic [GROUP_IDX_W-1:0] write_group,
  input  logic [GROUP_W-1:0]     write_data,
  input  logic [GROUPS-1:0]      high_select,          // one-hot, all zero past the segment
  output logic [GROUP_W-1:0]     high_data,
  input  logic [GROUP_IDX_W-1:0] side_group,
  output logic [GROUP_W-1:0]     side_data
);

  logic [GROUP_W-1:0] group_data [GROUPS];

  // GROUP REGISTERS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic               write_hit;
    logic               gated_clk;
    logic [GROUP_W-1:0] group_q;

    assign write_hit = write_valid && (write_group == GROUP_IDX_W'(g));

    l2p_icg u_icg (
      .clk         (clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      group_q <= write_data;
    end

    assign group_data[g] = group_q;
  end

  // REPACK READ PORT
  always_comb begin
    high_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      high_data = high_data | (high_select[g] ? group_data[g] : '0);
    end
  end

  // SEARCH AND PRIME READ PORT
  always_comb begin
    side_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      side_data = side_data | ((side_group == GROUP_IDX_W'(g)) ? group_data[g] : '0);
    end
  end

endmodule
