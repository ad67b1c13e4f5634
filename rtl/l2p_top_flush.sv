// Flush engine that reads one slot over the group read bus and streams it on flush.
module l2p_top_flush
  import l2p_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    start,
  input  logic [1:0]              start_bank,
  input  logic [SLOT_W-1:0]       start_slot,
  input  logic [SEGMENT_W-1:0]    start_segment,
  input  logic [COUNT_W-1:0]      start_count,
  input  logic                    start_dirty,
  output logic                    done,

  output logic                    eng_valid,
  input  logic                    eng_ready,
  output logic [1:0]              eng_bank,
  output logic [SLOT_W-1:0]       eng_slot,
  output logic [GROUP_IDX_W-1:0]  eng_group,

  output logic                    rd_take,
  input  logic                    rd_valid,
  input  logic [GROUP_IDX_W-1:0]  rd_group,
  input  logic [GROUP_W-1:0]      rd_data,

  output logic                    flush_tvalid,
  input  logic                    flush_tready,
  output logic [BEAT_W-1:0]       flush_tdata,
  output logic                    flush_tlast
);

  localparam int POSITION_W = (GROUPS_PER_BEAT > 1) ? $clog2(GROUPS_PER_BEAT) : 1;
  localparam int READS_IN_FLIGHT = 2;

  logic                   busy;
  logic [GROUP_IDX_W:0]   reads_issued;
  logic [1:0]             in_flight;
  logic [3:0]             beats_filled;
  logic                   read_issue;
  logic [POSITION_W-1:0]  rd_position;
  logic                   beat_complete;
  logic                   beat_pop;
  logic [BEAT_W-1:0]      header_beat;

  assign read_issue = eng_valid && eng_ready;
  assign beat_pop = flush_tvalid && flush_tready;

  // READ ISSUE
  // At most two reads wait between the bank and the beat register, and a
  // read is taken off the bus only when the beat register is empty, so
  // back-pressure on the stream holds the data in the bank's return register.
  assign eng_valid = busy && (reads_issued < (GROUP_IDX_W+1)'(GROUPS)) && (in_flight < 2'(READS_IN_FLIGHT));
  assign eng_group = reads_issued[GROUP_IDX_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reads_issued <= '0;
      in_flight <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        reads_issued <= '0;
      end else if (beat_pop && flush_tlast) begin
        busy <= 1'b0;
      end else if (read_issue) begin
        reads_issued <= reads_issued + 1'b1;
      end
      in_flight <= in_flight + 2'(read_issue) - 2'(rd_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      eng_bank <= start_bank;
      eng_slot <= start_slot;
    end
  end

  // BEAT REGISTER
  assign rd_take = busy && !flush_tvalid && !rd_valid;

  if (GROUPS_PER_BEAT > 1) begin : g_position
    assign rd_position = rd_group[POSITION_W-1:0];
  end else begin : g_single
    assign rd_position = '0;
  end

  assign beat_complete = rd_valid && (rd_position == POSITION_W'(GROUPS_PER_BEAT - 1));

  always_comb begin
    header_beat = '0;
    header_beat[19:0] = start_segment;
    header_beat[23:20] = start_slot;
    header_beat[30:24] = start_count;
    header_beat[31] = start_dirty;
  end

  for (genvar p = 0; p < GROUPS_PER_BEAT; p++) begin : g_part
    logic               part_clk;
    logic [GROUP_W-1:0] part_data;

    l2p_icg u_part_gate (
      .clk         (clk),
      .enable      (start || (rd_valid && (rd_position == POSITION_W'(p)))),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= start ? header_beat[p*GROUP_W +: GROUP_W] : rd_data;
    end

    assign flush_tdata[p*GROUP_W +: GROUP_W] = part_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_tvalid <= 1'b0;
      flush_tlast <= 1'b0;
      beats_filled <= '0;
      done <= 1'b0;
    end else begin
      done <= beat_pop && flush_tlast;
      if (start) begin
        flush_tvalid <= 1'b1;
        flush_tlast <= 1'b0;
        beats_filled <= '0;
      end else if (beat_complete) begin
        flush_tvalid <= 1'b1;
        flush_tlast <= (beats_filled == 4'(DATA_BEATS - 1));
        beats_filled <= beats_filled + 1'b1;
      end else if (beat_pop) begin
        flush_tvalid <= 1'b0;
        flush_tlast <= 1'b0;
      end
    end
  end

  // CHECKS
  beat_room: assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid && flush_tvalid));
  single_flush: assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

endmodule
