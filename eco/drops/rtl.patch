diff -ruN a/rtl/top/xbar.sv b/rtl/top/xbar.sv
--- a/rtl/top/xbar.sv
+++ b/rtl/top/xbar.sv
@@ -57,6 +57,7 @@
   logic [PORTS-1:0]            credit_clear;
   logic [PORTS-1:0]            cell_queued;
   logic [PORTS-1:0]            cell_sent;
+  logic [1:0]                  drop_count [PORTS];
   logic [PORTS-1:0]            row_sop;
   logic [PORTS-1:0]            row_eop;
   logic [PORTS*DATA_WIDTH-1:0] row_data;
@@ -120,7 +121,8 @@
       .write_beat   (write_beat),
       .write_data   (write_data),
       .write_dest   (write_dest),
-      .commit       (cell_queued[port])
+      .commit       (cell_queued[port]),
+      .drop_count   (drop_count[port])
     );
 
     xbar_input_queue u_queue (
@@ -190,6 +192,7 @@
     .rst_n         (core_reset_n),
     .cell_queued   (cell_queued),
     .cell_sent     (cell_sent),
+    .drop_count    (drop_count),
     .in_enable     (in_enable),
     .out_enable    (out_enable),
     .credit_limit  (credit_limit),
diff -ruN a/rtl/top/xbar_ingress.sv b/rtl/top/xbar_ingress.sv
--- a/rtl/top/xbar_ingress.sv
+++ b/rtl/top/xbar_ingress.sv
@@ -21,7 +21,9 @@
   output logic [BEAT_BITS-1:0]  write_beat,
   output logic [DATA_WIDTH-1:0] write_data,
   output logic [PORTS-1:0]      write_dest,
-  output logic                  commit
+  output logic                  commit,
+
+  output logic [1:0]            drop_count
 );
 
   localparam int PENDING_BITS = 6;
@@ -127,4 +129,14 @@
     end
   end
 
+  // Register the drop count for the counter beside the register block
+  // The counter sits at the far end of the spine, so the count is registered here and again there (drop counters).
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_count <= '0;
+    end else begin
+      drop_count <= drops;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/xbar_regs.sv b/rtl/top/xbar_regs.sv
--- a/rtl/top/xbar_regs.sv
+++ b/rtl/top/xbar_regs.sv
@@ -23,6 +23,7 @@
 
   input  logic [PORTS-1:0]       cell_queued,
   input  logic [PORTS-1:0]       cell_sent,
+  input  logic [1:0]             drop_count [PORTS],
   output logic [PORTS-1:0]       in_enable,
   output logic [PORTS-1:0]       out_enable,
   output logic [LIMIT_WIDTH-1:0] credit_limit [PORTS],
@@ -39,6 +40,8 @@
   localparam logic [5:0] WORD_OUT_ENABLE = 6'd2;
   localparam logic [5:0] WORD_CREDIT_CLEAR = 6'd3;
   localparam logic [5:0] WORD_COUNTER_CLEAR = 6'd32;
+  localparam logic [5:0] WORD_IN_DROPS = 6'd40;
+  localparam logic [5:0] WORD_IN_DROPS_LAST = 6'd47;
 
   // Bit 2 of the state drives HREADYOUT and bit 1 drives HRESP
   localparam logic [2:0] STATE_IDLE = 3'b100;
@@ -52,7 +55,7 @@
   logic                   mapped;
   logic [5:0]             address_word;
   logic                   access_write;
-  logic [2*PORTS-1:0]     access_data;
+  logic [3*PORTS-1:0]     access_data;
   logic                   request;
   logic                   acknowledge_sync;
   logic                   core_ready;
@@ -64,6 +67,12 @@
   logic [31:0]            serve_data;
   logic                   serve_error;
   logic [31:0]            read_value;
+  logic [15:0]            drops_value;
+  // The next read value of release 1.0's registers and the drop counters' share of it are kept as nets of their
+  // own, so that the routed top of release 1.0 takes the counters' read as one OR at each serve_data flop and keeps
+  // its read multiplexer as it is (drop counters)
+  (* keep *) logic [15:0] serve_next;
+  (* keep *) logic [15:0] serve_drops;
   logic [PORTS-1:0]       in_enable_register;
   logic [PORTS-1:0]       out_enable_register;
   logic [LIMIT_WIDTH-1:0] limit_register [PORTS];
@@ -73,13 +82,17 @@
   logic [31:0]            out_cells [PORTS];
   logic [PORTS-1:0]       in_cells_clear;
   logic [PORTS-1:0]       out_cells_clear;
+  logic [1:0]             drop_pulse [PORTS];
+  logic [15:0]            in_drops [PORTS];
+  logic [PORTS-1:0]       in_drops_clear;
 
   // Check the address phase
   assign transfer = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
   assign mapped = (ahb_haddr[11:8] == 4'd0)
                 & (ahb_haddr[1:0] == 2'd0)
                 & (ahb_hsize == 3'd2)
-                & ((ahb_haddr[7:2] < 6'd12) | ((ahb_haddr[7:2] >= 6'd16) & (ahb_haddr[7:2] <= WORD_COUNTER_CLEAR)));
+                & ((ahb_haddr[7:2] < 6'd12) | ((ahb_haddr[7:2] >= 6'd16) & (ahb_haddr[7:2] <= WORD_COUNTER_CLEAR))
+                   | ((ahb_haddr[7:2] >= WORD_IN_DROPS) & (ahb_haddr[7:2] <= WORD_IN_DROPS_LAST)));
 
   xbar_sync u_core_ready_sync (
     .clk (hclk),
@@ -133,7 +146,7 @@
       access_write <= ahb_hwrite;
     end
     if (state == STATE_SEND) begin
-      access_data <= ahb_hwdata[2*PORTS-1:0];
+      access_data <= ahb_hwdata[3*PORTS-1:0];
     end
     if (state == STATE_WAIT && acknowledge_sync == request) begin
       ahb_hrdata <= serve_data;
@@ -168,9 +181,13 @@
   end
 
   // Latch the read value and whether the core was in reset
+  assign serve_next = serve ? read_value[15:0] : serve_data[15:0];
+  assign serve_drops = serve ? drops_value : '0;
+
   always_ff @(posedge clk) begin
+    serve_data[15:0] <= serve_next | serve_drops;
     if (serve) begin
-      serve_data <= read_value;
+      serve_data[31:16] <= read_value[31:16];
       serve_error <= ~rst_n;
     end
   end
@@ -198,6 +215,16 @@
     endcase
   end
 
+  // Select the drop counter to read; the words of IN_DROPS read 0 in read_value
+  always_comb begin
+    drops_value = '0;
+    for (int index = 0; index < PORTS; index++) begin
+      if (address_word == WORD_IN_DROPS + 6'(index)) begin
+        drops_value = in_drops[index];
+      end
+    end
+  end
+
   // Write the configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -277,5 +304,34 @@
       end
     end
   end
+
+  // Count dropped cells, up to two a cycle at one input, stopping at the top
+  // The ingress registers each count and this block registers it again, so a drop is counted two cycles later
+  // than the beat that decided it would allow (drop counters).
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int port = 0; port < PORTS; port++) begin
+        drop_pulse[port] <= '0;
+      end
+    end else begin
+      drop_pulse <= drop_count;
+    end
+  end
+
+  assign in_drops_clear = access_data[3*PORTS-1:2*PORTS] & {PORTS{serve_write && address_word == WORD_COUNTER_CLEAR}};
+
+  for (genvar port = 0; port < PORTS; port++) begin : gen_drops
+    logic [16:0] drops_sum;
+
+    assign drops_sum = {1'b0, in_drops[port]} + 17'(drop_pulse[port]);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || in_drops_clear[port]) begin
+        in_drops[port] <= '0;
+      end else if (drop_pulse[port] != 2'd0) begin
+        in_drops[port] <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
+      end
+    end
+  end
 
 endmodule
