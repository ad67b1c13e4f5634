--- a/rtl/l2p_top_request_xbar.sv
+++ b/rtl/l2p_top_request_xbar.sv
@@ -26,6 +26,8 @@
   output logic [BANKS-1:0][OFFSET_W-1:0]     lk_offset
 );
 
+  localparam int HOST_WAIT_CYCLES = 8;
+
   logic [SEGMENT_W-1:0] host_segment;
   logic [SEGMENT_W-1:0] gc_segment;
   logic [LOCKS-1:0]     host_lock_hit;
@@ -36,6 +38,9 @@
   logic [BANKS-1:0]     gc_request;
   logic [BANKS-1:0]     host_take;
   logic [BANKS-1:0]     gc_take;
+  logic [3:0]           host_wait;
+  logic                 host_first;
+  logic [BANKS-1:0]     host_ahead;
 
   assign host_segment = host_lba[LBA_W-1:OFFSET_W];
   assign gc_segment = gc_lba[LBA_W-1:OFFSET_W];
@@ -57,10 +62,24 @@
     assign gc_request[k] = gc_bid && (gc_segment[1:0] == 2'(k)) && !bank_starve[k];
   end
 
+  // HOST WAIT COUNT
+  // Counts from the host head's first bid until its grant and holds at the limit, also while a lock holds the head
+  always_ff @(posedge clk) begin
+    if (!rst_n || host_grant) begin
+      host_wait <= '0;
+    end else if ((host_bid || (host_wait != '0)) && !host_first) begin
+      host_wait <= host_wait + 1'b1;
+    end
+  end
+
+  assign host_first = host_wait == 4'(HOST_WAIT_CYCLES);
+
   // BANK ARBITRATION
+  assign host_ahead = host_first ? host_request : '0;
+
   always_comb begin
-    gc_take = gc_request;
-    host_take = host_request & ~gc_request;
+    gc_take = gc_request & ~host_ahead;
+    host_take = host_request & ~gc_take;
   end
 
   assign host_grant = |host_take;
