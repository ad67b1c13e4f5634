// Repack merge: funnel shift of two source groups with the inserted extents, and the spill register.
module l2p_update_repack
  import l2p_pkg::*;
#(
  localparam int E = EXTENTS_PER_GROUP,
  localparam int SHIFT_W = $clog2(EXTENTS_PER_GROUP)
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               prime,                    // load the spill from the side port
  input  logic               advance,                  // one output group this cycle
  input  logic               first,                    // low source is the side port
  input  logic [SHIFT_W-1:0] shift,
  input  logic [2:0]         keep_source,              // one-hot: high, side, spill
  input  logic [E-1:0]       region_keep,
  input  logic [E-1:0]       region_insert0,
  input  logic [E-1:0]       region_insert1,
  input  logic [E-1:0]       region_insert2,
  input  logic [E-1:0]       region_tail,
  input  extent_t            insert0,
  input  extent_t            insert1,
  input  extent_t            insert2,
  input  logic [GROUP_W-1:0] high_data,
  input  logic [GROUP_W-1:0] side_data,
  output logic [GROUP_W-1:0] merge_data
);

  // SPILL REGISTER
  logic [GROUP_W-1:0] spill_q;
  logic               spill_clk;

  l2p_icg u_spill_icg (
    .clk         (clk),
    .enable      (prime | advance),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_q <= prime ? side_data : high_data;
  end

  // FUNNEL SHIFT
  logic [GROUP_W-1:0]   low_data;
  logic [2*GROUP_W-1:0] window [SHIFT_W+1];

  assign low_data = first ? side_data : spill_q;
  assign window[0] = {high_data, low_data};

  for (genvar k = 0; k < SHIFT_W; k++) begin : g_level
    assign window[k+1] = shift[k] ? (window[k] >> (EXTENT_W << k)) : window[k];
  end

  // KEPT EXTENTS OF THE FIRST GROUP
  logic [GROUP_W-1:0] keep_data;

  always_comb begin
    keep_data = '0;
    keep_data = keep_data | (keep_source[0] ? high_data : '0);
    keep_data = keep_data | (keep_source[1] ? side_data : '0);
    keep_data = keep_data | (keep_source[2] ? spill_q : '0);
  end

  // POSITION SELECT
  for (genvar j = 0; j < E; j++) begin : g_position
    logic [EXTENT_W-1:0] tail;
    logic [EXTENT_W-1:0] keep;

    assign tail = window[SHIFT_W][j*EXTENT_W +: EXTENT_W];
    assign keep = keep_data[j*EXTENT_W +: EXTENT_W];
    assign merge_data[j*EXTENT_W +: EXTENT_W] = (region_keep[j] ? keep : '0)
                                              | (region_insert0[j] ? insert0 : '0)
                                              | (region_insert1[j] ? insert1 : '0)
                                              | (region_insert2[j] ? insert2 : '0)
                                              | (region_tail[j] ? tail : '0);
  end

endmodule
