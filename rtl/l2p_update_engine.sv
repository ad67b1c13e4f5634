// Engine port register shared by the search reads and the repack writes.
module l2p_update_engine
  import l2p_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write_request,
  input  logic [1:0]             write_bank,
  input  logic [SLOT_W-1:0]      write_slot,
  input  logic [GROUP_IDX_W-1:0] write_group,
  input  logic [GROUP_W-1:0]     write_data,
  output logic                   write_grant,
  input  logic                   read_request,
  input  logic [1:0]             read_bank,
  input  logic [SLOT_W-1:0]      read_slot,
  input  logic [GROUP_IDX_W-1:0] read_group,
  output logic                   read_grant,
  output logic                   eng_valid,
  input  logic                   eng_ready,
  output logic                   eng_write,
  output logic [1:0]             eng_bank,
  output logic [SLOT_W-1:0]      eng_slot,
  output logic [GROUP_IDX_W-1:0] eng_group,
  output logic [GROUP_W-1:0]     eng_wdata
);

  // ARBITRATION
  logic free;

  assign free = !eng_valid || eng_ready;
  assign write_grant = free && write_request;
  assign read_grant = free && read_request && !write_request;

  // ACCESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_valid <= 1'b0;
    end else if (free) begin
      eng_valid <= write_request || read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      eng_write <= 1'b1;
      eng_bank <= write_bank;
      eng_slot <= write_slot;
      eng_group <= write_group;
    end else if (read_grant) begin
      eng_write <= 1'b0;
      eng_bank <= read_bank;
      eng_slot <= read_slot;
      eng_group <= read_group;
    end
  end

  // WRITE DATA
  logic wdata_clk;

  l2p_icg u_wdata_icg (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    eng_wdata <= write_data;
  end

endmodule
