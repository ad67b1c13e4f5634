// In-order lookup response queue with a registered head entry.
module l2p_top_response_queue
  import l2p_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic             push_hit,
  input  logic [PPA_W-1:0] push_ppa,
  output logic             head_valid,
  input  logic             head_ready,
  output logic             head_hit,
  output logic [PPA_W-1:0] head_ppa
);

  localparam int STORE = ENTRIES - 1;                  // entries behind the head register
  localparam int POINTER_W = $clog2(STORE);
  localparam int OCCUPANCY_W = $clog2(STORE + 1);
  localparam int ENTRY_W = PPA_W + 1;

  logic                 pop;
  logic                 head_load;
  logic                 store_empty;
  logic                 head_from_push;
  logic                 head_from_store;
  logic                 store_write;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [OCCUPANCY_W-1:0]   store_count;
  logic [ENTRY_W-1:0]   store_data [STORE];
  logic [ENTRY_W-1:0]   head_data;
  logic [ENTRY_W-1:0]   head_next;
  logic                 head_clk;

  // HANDSHAKE
  assign pop = head_valid && head_ready;
  assign head_load = !head_valid || pop;
  assign store_empty = (store_count == '0);
  assign head_from_push = head_load && store_empty && push;
  assign head_from_store = head_load && !store_empty;
  assign store_write = push && !head_from_push;

  // STORE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + OCCUPANCY_W'(store_write) - OCCUPANCY_W'(head_from_store);
    end
  end

  // STORE ENTRIES
  // An entry's clock gate opens on every push to the entry at the write pointer, also when the push goes
  // straight to the head, so that the port's ready input stays out of the gate's enable (r17: the GC port's
  // gc_rsp_ready missed the entry gates' setup by 83.7 ps, since the gates are clocked near the tree's root).
  // The extra write lands in a free entry: a push that bypasses the store finds it empty, and the store is
  // never written when full (queue_room), so the pointers and the count alone say which entries hold data.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_data;

    l2p_icg u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_W'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_hit, push_ppa};
    end

    assign store_data[i] = entry_data;
  end

  // HEAD ENTRY
  assign head_next = head_from_store ? store_data[read_pointer] : {push_hit, push_ppa};

  l2p_icg u_head_gate (
    .clk         (clk),
    .enable      (head_from_push || head_from_store),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= head_from_push || head_from_store;
    end
  end

  assign head_hit = head_data[PPA_W];
  assign head_ppa = head_data[PPA_W-1:0];

  // CHECKS
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(store_write && (store_count == OCCUPANCY_W'(STORE))));

endmodule
