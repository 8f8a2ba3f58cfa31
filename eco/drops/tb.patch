diff -ruN a/tb/xbar_model.sv b/tb/xbar_model.sv
--- a/tb/xbar_model.sv
+++ b/tb/xbar_model.sv
@@ -13,11 +13,15 @@
   localparam int OUT_COUNT_LAG = 8;
   localparam int OUT_COUNT_LEAD = 3;
 
+  // Drop counters are exact: a drop decided by the beat at edge n counts at edge n + 3
+  localparam int DROP_COUNT_LAG = 3;
+  localparam int DROP_COUNT_MAX = 16'hFFFF;
+
   // Register map
   localparam bit [31:0] ID_VALUE = 32'h5842_4152;
   typedef enum int {
     REG_BAD, REG_ID, REG_IN_ENABLE, REG_OUT_ENABLE, REG_CREDIT_CLEAR,
-    REG_LIMIT, REG_IN_CELLS, REG_OUT_CELLS, REG_COUNTER_CLEAR
+    REG_LIMIT, REG_IN_CELLS, REG_OUT_CELLS, REG_COUNTER_CLEAR, REG_IN_DROPS
   } register_t;
 
   typedef enum int {MUST, MAY, BARRED} need_t;
@@ -216,6 +220,67 @@
     endfunction
   endclass
 
+  // Drops of one input by the edge that counts them, with the window of edges in which the last clear acted
+  class drop_counter;
+    int edges[$];
+    bit sure[$];
+    int cleared_low;
+    int cleared_high;
+    int raced;
+
+    function new();
+      raced = 0;
+      reset(0);
+    endfunction
+
+    function void reset(int clock_edge);
+      edges.delete();
+      sure.delete();
+      cleared_low = clock_edge;
+      cleared_high = clock_edge;
+    endfunction
+
+    function void add(int clock_edge, bit is_sure);
+      edges.push_back(clock_edge + DROP_COUNT_LAG);
+      sure.push_back(is_sure);
+    endfunction
+
+    // A clear acts at one edge from low to high and wins against a drop counted there
+    function void clear(int low, int high);
+      while (edges.size() > 0 && edges[0] <= low) begin
+        void'(edges.pop_front());
+        void'(sure.pop_front());
+      end
+      foreach (edges[k])
+        if (edges[k] <= high)
+          raced++;
+      cleared_low = low;
+      cleared_high = high;
+    endfunction
+
+    // Cut off by hresetn, a clear may have acted up to the abort or not at all
+    function void clear_maybe(int high);
+      cleared_high = high;
+    endfunction
+
+    // Values that a read served at an edge from low to high may return
+    function void bounds(int serve_low, int serve_high, output int low, output int high);
+      low = 0;
+      high = 0;
+      foreach (edges[k]) begin
+        if (edges[k] <= cleared_low || edges[k] >= serve_high)
+          continue;
+        high++;
+        if (sure[k] && edges[k] > cleared_high && edges[k] < serve_low)
+          low++;
+      end
+      if (low > DROP_COUNT_MAX)
+        low = DROP_COUNT_MAX;
+      if (high > DROP_COUNT_MAX)
+        high = DROP_COUNT_MAX;
+    endfunction
+  endclass
+
   class cell_record;
     int source;
     int serial;
@@ -455,6 +520,7 @@
     field limit [PORTS];
     counter in_cells [PORTS];
     counter out_cells [PORTS];
+    drop_counter in_drops [PORTS];
 
     function new();
       for (int k = 0; k < PORTS; k++) begin
@@ -463,6 +529,7 @@
         limit[k] = new(8);
         in_cells[k] = new(IN_COUNT_LAG, 0);
         out_cells[k] = new(OUT_COUNT_LAG, OUT_COUNT_LEAD);
+        in_drops[k] = new();
       end
     endfunction
 
@@ -473,6 +540,7 @@
         limit[k].reset();
         in_cells[k].reset(clock_edge);
         out_cells[k].reset(clock_edge);
+        in_drops[k].reset(clock_edge);
       end
     endfunction
 
@@ -502,6 +570,10 @@
         index = (address - 12'h060) >> 2;
         return REG_OUT_CELLS;
       end
+      if (address >= 12'h0A0 && address <= 12'h0BC) begin
+        index = (address - 12'h0A0) >> 2;
+        return REG_IN_DROPS;
+      end
       return REG_BAD;
     endfunction
   endclass
@@ -593,6 +665,7 @@
     ingress_link port = model.ingress[item.source];
     item.fate = DROPPED;
     port.dropped++;
+    model.regs.in_drops[item.source].add(clock_edge, !item.doubt || clock_edge == item.sop_edge);
     if (!quiet)
       $display("  cycle %0d: input %0d drops %s (%s)", clock_edge, item.source, item.name(), reason);
     if (!item.doubt)
@@ -681,6 +754,10 @@
         item.doomed = 1;
         port.open = 0;
       end
+
+      // A cell that met an IN_ENABLE write may also have dropped at beat 0
+      if (item.doubt && !item.doomed)
+        model.regs.in_drops[i].add(clock_edge, 0);
     end else if (port.open) begin
       item = port.current;
       item.data[item.beats] = value.data;
@@ -952,6 +1029,10 @@
             model.regs.out_cells[k].clear_abort(clock_edge);
           else if (item.wdata[8 + k])
             model.regs.out_cells[k].clear_end(served, item.start_edge, clock_edge);
+          if (item.wdata[16 + k] && aborted)
+            model.regs.in_drops[k].clear_maybe(clock_edge);
+          else if (item.wdata[16 + k] && served)
+            model.regs.in_drops[k].clear(item.start_edge + 1, clock_edge);
         end
       default: ;
     endcase
@@ -995,6 +1076,16 @@
           fail($sformatf("%s[%0d] reads %0d, expected %0d..%0d", item.kind == REG_IN_CELLS ? "IN_CELLS" : "OUT_CELLS",
                          item.index, data, low, high));
       end
+      REG_IN_DROPS: begin
+        int low_drops;
+        int high_drops;
+        if (data[31:16] != 0)
+          fail($sformatf("%s reads 0x%08h, bits 31..16 must be 0", item.name(), data));
+        model.regs.in_drops[item.index].bounds(item.start_edge + 1, item.end_edge, low_drops, high_drops);
+        if (data[15:0] < low_drops || data[15:0] > high_drops)
+          fail($sformatf("IN_DROPS[%0d] reads %0d, served from edge %0d to %0d, expected %0d..%0d", item.index,
+                         data[15:0], item.start_edge + 1, item.end_edge, low_drops, high_drops));
+      end
       default: ;
     endcase
   endfunction
diff -ruN a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -14,6 +14,7 @@
   localparam bit [11:0] ADDR_IN_CELLS = 12'h040;
   localparam bit [11:0] ADDR_OUT_CELLS = 12'h060;
   localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h080;
+  localparam bit [11:0] ADDR_IN_DROPS = 12'h0A0;
 
   localparam int RULE_OKAY = 0;
   localparam int RULE_ERROR = 1;
@@ -140,6 +141,8 @@
   bit ahb_verbose;
   bit release_armed;
   ahb_transfer first_after_rise;
+  int fall_edge;
+  int rise_edge;
 
   // Workload window
   bit watch_first;
@@ -228,6 +231,8 @@
     hclk_edges_since_rise = 0;
     release_armed = 0;
     first_after_rise = null;
+    fall_edge = 0;
+    rise_edge = 0;
 
     // Random start: the bench drives noise while a reset is asserted
     if (test_name == "reset_min") begin
@@ -657,6 +662,8 @@
       model_write_end(model, item, served, 0, clock_edge);
     else if (served && (rule == RULE_OKAY || item.kind == REG_ID))
       model_check_read(model, item);
+    else if (served && item.kind == REG_IN_DROPS && rise_edge > fall_edge && item.start_edge >= rise_edge)
+      model_check_read(model, item);
   endtask
 
   task automatic ahb_abort(ahb_transfer item, int clock_edge);
@@ -740,6 +747,21 @@
     return item;
   endfunction
 
+  // Cells of one beat with sop and eop, each refused at beat 0, one a cycle
+  function automatic send_item drop_run(int i, int count);
+    send_item item = new();
+    for (int c = 0; c < count; c++) begin
+      beat_t value;
+      value.valid = 1;
+      value.sop = 1;
+      value.eop = 1;
+      value.dest = 8'(rng.range(1, 255));
+      value.data = {3'(i), 61'(c)};
+      item.beats.push_back(value);
+    end
+    return item;
+  endfunction
+
   task automatic send(int i, send_item item);
     senders[i].items.push_back(item);
   endtask
@@ -849,11 +871,28 @@
       ahb_post(item);
       reads.push_back(item);
     end
+    for (int k = 0; k < PORTS; k++) begin
+      ahb_transfer item = new(ADDR_IN_DROPS + 12'(4 * k), 0, 0);
+      ahb_post(item);
+      reads.push_back(item);
+    end
     foreach (reads[k])
       ahb_wait(reads[k]);
     note($sformatf("%s: counters read", label));
   endtask
 
+  task automatic read_drops(string label);
+    ahb_transfer reads[$];
+    for (int k = 0; k < PORTS; k++) begin
+      ahb_transfer item = new(ADDR_IN_DROPS + 12'(4 * k), 0, 0);
+      ahb_post(item);
+      reads.push_back(item);
+    end
+    foreach (reads[k])
+      ahb_wait(reads[k]);
+    note($sformatf("%s: IN_DROPS read, input 0 at %0d", label, reads[0].rdata));
+  endtask
+
   function automatic real cycles_per_cell(int j, int base, int first, int count);
     egress_link link = model.egress[j];
     if (link.starts.size() < base + first + count + 1)
@@ -884,6 +923,7 @@
 
   task automatic core_reset_begin();
     rst_n = 0;
+    fall_edge = edge_count;
     hclk_edges_since_rise = 0;
     falls.push_back($realtime);
     model.regs.reset(edge_count);
@@ -891,6 +931,7 @@
 
   task automatic core_reset_end();
     rst_n = 1;
+    rise_edge = edge_count;
     rises.push_back($realtime);
     hclk_edges_since_rise = 0;
     model.regs.reset(edge_count);
@@ -1213,12 +1254,13 @@
         5: begin
           bit [11:0] address = rng.chance(50) ? ADDR_IN_CELLS + 12'(4 * port) : ADDR_OUT_CELLS + 12'(4 * port);
           reg_check(address);
+          reg_check(ADDR_IN_DROPS + 12'(4 * port));
           reg_check(ADDR_LIMIT + 12'(4 * port));
           reg_check(rng.chance(50) ? ADDR_IN_ENABLE : ADDR_OUT_ENABLE);
         end
         6: begin
-          data = rng.next() & 32'h0000_FFFF;
-          note($sformatf("COUNTER_CLEAR = 0x%04h", data));
+          data = rng.next() & 32'h00FF_FFFF;
+          note($sformatf("COUNTER_CLEAR = 0x%06h", data));
           reg_write(ADDR_COUNTER_CLEAR, data);
         end
         7: begin
@@ -1307,6 +1349,12 @@
     item.beats[0].eop = 1;
     send(i, item);
     send(i, cell_item(i, random_dest()));
+
+    // Open cell dropped by a sop with an empty bitmap
+    whole = cell_item(i, random_dest());
+    send(i, part_item(whole, 0, rng.range(1, 6)));
+    send(i, cell_item(i, 8'h00));
+    send(i, cell_item(i, random_dest()));
   endtask
 
   task automatic run_malformed();
@@ -1337,7 +1385,10 @@
     end
     drain("single-beat drops");
 
-    note("every input disabled at beat 0 and enabled during the cell");
+    note("every input disabled with a cell open, then disabled at beat 0 and enabled during the cell");
+    for (int i = 0; i < PORTS; i++)
+      send(i, part_item(cell_item(i, 8'd1 << ((i + 2) % PORTS)), 0, 3));
+    wait_senders();
     reg_write(ADDR_IN_ENABLE, 32'h00);
     for (int i = 0; i < PORTS; i++) begin
       whole[i] = cell_item(i, 8'd1 << ((i + 2) % PORTS));
@@ -1387,6 +1438,46 @@
     for (int i = 0; i < PORTS; i++)
       malformed_round(i);
     wait_senders();
+    drain("random credit delays");
+    check_counters("malformed cells");
+    drop_saturation();
+  endtask
+
+  // Every input drops one cell a cycle from a cleared IN_DROPS to 0xFFFE, then two at once, twice
+  task automatic drop_saturation();
+    send_item item;
+    int low;
+    int high;
+    note("every input drops a cell each cycle until IN_DROPS stops");
+    set_neighbors(PROMPT, 1, 1);
+    reg_write(ADDR_COUNTER_CLEAR, 32'h00FF_0000);
+    for (int i = 0; i < PORTS; i++)
+      send(i, drop_run(i, DROP_COUNT_MAX - 1));
+    wait_senders(DROP_COUNT_MAX + 1000);
+    wait_cycles(8);
+    for (int i = 0; i < PORTS; i++) begin
+      model.regs.in_drops[i].bounds(edge_count + 1, edge_count + 1, low, high);
+      if (low != DROP_COUNT_MAX - 1 || high != low)
+        fail($sformatf("bench: input %0d stands at %0d..%0d drops, not 0xFFFE", i, low, high));
+    end
+    read_drops("one stretch of single drops");
+
+    // Two drops at 0xFFFE, then at 0xFFFF, each an open cell ended by a refused sop
+    for (int round = 0; round < 2; round++) begin
+      for (int i = 0; i < PORTS; i++) begin
+        send(i, part_item(cell_item(i, random_dest()), 0, 2));
+        item = cell_item(i, round == 0 ? random_dest() : 8'h00);
+        if (round == 0)
+          item.beats[0].eop = 1;
+        send(i, item);
+      end
+      wait_senders();
+      read_drops($sformatf("two drops at %s", round == 0 ? "0xFFFE" : "0xFFFF"));
+    end
+    for (int i = 0; i < PORTS; i++)
+      send(i, drop_run(i, 4));
+    wait_senders();
+    read_drops("single drops at 0xFFFF");
   endtask
 
   // Register map
@@ -1399,7 +1490,7 @@
 
     note("reset values");
     ahb_verbose = 1;
-    for (int a = 0; a <= 12'h080; a += 4) begin
+    for (int a = 0; a <= 12'h0BC; a += 4) begin
       item = new(12'(a), 0, 0);
       ahb_post(item);
       batch.push_back(item);
@@ -1435,14 +1526,17 @@
     reg_check(ADDR_ID);
     reg_write(ADDR_IN_CELLS + 8, 32'h55);
     reg_write(ADDR_OUT_CELLS + 12, 32'h77);
+    reg_write(ADDR_IN_DROPS + 20, 32'h99);
     reg_check(ADDR_IN_CELLS + 8);
     reg_check(ADDR_OUT_CELLS + 12);
+    reg_check(ADDR_IN_DROPS + 20);
     reg_check(ADDR_CREDIT_CLEAR);
     reg_check(ADDR_COUNTER_CLEAR);
 
     note("unmapped, unaligned and wrong-size accesses");
     begin
-      bit [11:0] unmapped [8] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h084, 12'h100, 12'h800, 12'hFFC};
+      bit [11:0] unmapped [10] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h084, 12'h09C, 12'h0C0, 12'h100, 12'h800,
+                                   12'hFFC};
       foreach (unmapped[k]) begin
         reg_check(unmapped[k]);
         reg_write(unmapped[k], 32'h0);
@@ -1546,7 +1640,7 @@
     check_counters("after traffic");
 
     note("COUNTER_CLEAR of single counters");
-    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_4112);
+    reg_write(ADDR_COUNTER_CLEAR, 32'h0014_4112);
     check_counters("after a partial clear");
     for (int i = 0; i < PORTS; i++)
       send_cells(i, 8'hFF >> i, 2);
@@ -1562,14 +1656,93 @@
     reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_0000);
     send_cells(5, 8'h21, 3);
     drain("last traffic");
+
+    note("IN_DROPS read while a single drop crosses its lag");
+    drop_lag_sweep();
+    note("COUNTER_CLEAR of IN_DROPS while every input drops a cell each cycle");
+    drop_clear_race();
+    check_counters("after the drop counter tests");
+  endtask
+
+  // Move one drop a clk cycle at a time across a read, from well before its address phase to after its data phase.
+  // Only the ports are seen, so a drop counted before the first edge that can serve the read must be seen and one
+  // counted at or after the last such edge must not. The sweep must meet both cases next to the window.
+  task automatic drop_lag_sweep();
+    int early = 0;
+    int late = 0;
+    int between = 0;
+    for (int offset = 0; offset < 48; offset++) begin
+      int port = offset % PORTS;
+      ahb_transfer item = new(ADDR_IN_DROPS + 12'(4 * port), 0, 0);
+      drop_counter drops = model.regs.in_drops[port];
+      int known = drops.edges.size();
+      int counted;
+      wait_senders();
+      @(htick);
+      @(tick);
+      for (int c = 0; c < 48; c++) begin
+        if (c == offset)
+          send(port, drop_run(port, 1));
+        if (c == 12)
+          ahb_post(item);
+        @(tick);
+      end
+      ahb_wait(item);
+      wait_senders();
+      if (drops.edges.size() != known + 1) begin
+        fail($sformatf("bench: the drop of offset %0d was not taken", offset));
+        continue;
+      end
+      counted = drops.edges[$];
+      if (counted == item.start_edge)
+        early++;
+      else if (counted == item.end_edge)
+        late++;
+      else if (counted > item.start_edge && counted < item.end_edge)
+        between++;
+    end
+    note($sformatf("drop counted at the edge before the first serving edge in %0d reads, at the last in %0d, between in %0d",
+                   early, late, between));
+    if (early == 0 || late == 0)
+      fail("bench: the sweep never counted a drop at either end of a read's serving window");
+    read_drops("after the sweep");
+  endtask
+
+  // Clear all eight counters again and again while every input drops a cell each cycle. Each clear window holds
+  // counted drops on every input, so a clear that lost to a count would leave one more than the bound allows when
+  // the clear acted at its first possible edge.
+  task automatic drop_clear_race();
+    int raced [PORTS];
+    int last_edge;
+    for (int i = 0; i < PORTS; i++) begin
+      raced[i] = model.regs.in_drops[i].raced;
+      send(i, drop_run(i, 900));
+    end
+    wait_cycles(4);
+    for (int round = 0; round < 12; round++) begin
+      ahb_transfer clear = new(ADDR_COUNTER_CLEAR, 1, 32'h00FF_0000);
+      ahb_post(clear);
+      ahb_wait(clear);
+      last_edge = clear.end_edge;
+      reg_check(ADDR_IN_DROPS + 12'(4 * (round % PORTS)));
+    end
+    wait_senders();
+    for (int i = 0; i < PORTS; i++)
+      if (model.regs.in_drops[i].raced == raced[i])
+        fail($sformatf("bench: no drop of input %0d was counted inside the window of a clear", i));
+    note($sformatf("12 clears ended by edge %0d with drops counted inside each window", last_edge));
+    read_drops("after the clears");
   endtask
 
   // Core reset and AHB reset alone in mid-traffic
 
-  task automatic start_traffic(int count);
+  task automatic start_traffic(int count, int drop_percent = 0);
     for (int i = 0; i < PORTS; i++)
-      for (int c = 0; c < count; c++)
+      for (int c = 0; c < count; c++) begin
+        if (drop_percent > 0 && rng.chance(drop_percent))
+          send(i, drop_run(i, rng.range(1, 4)));
         send(i, random_cell(i, 50, 6, 0));
+      end
   endtask
 
   task automatic clear_senders();
@@ -1583,14 +1756,21 @@
     ahb_transfer item;
     ahb_transfer during [2];
     ahb_transfer new_set [4];
+    ahb_transfer first_drops;
     int sops;
     set_neighbors(PROMPT, 2, 2);
     set_neighbor(2, HOLD);
     set_neighbor(5, HOLD);
 
-    note("traffic, then rst_n alone with an access in progress");
-    start_traffic(12);
-    wait_cycles(160);
+    note("traffic with drops, then rst_n alone with an access in progress while every input drops a cell each cycle");
+    start_traffic(12, 25);
+    wait_cycles(120);
+    reg_check(ADDR_IN_DROPS + 12'(4 * 1));
+    wait_cycles(20);
+    clear_senders();
+    for (int i = 0; i < PORTS; i++)
+      send(i, drop_run(i, 200));
+    reg_check(ADDR_IN_DROPS + 12'(4 * 6));
     item = new(ADDR_ID, 0, 0);
     ahb_post(item);
     while (!item.started)
@@ -1617,6 +1797,10 @@
     set_neighbor(2, PROMPT, 2, 2);
     set_neighbor(5, PROMPT, 2, 2);
     send(3, cell_item(3, 8'h24));
+    send(4, drop_run(4, 1));
+    first_drops = new(ADDR_IN_DROPS + 12'(4 * 4), 0, 0);
+    first_drops.not_before = 1;
+    ahb_post(first_drops);
     new_set[0] = new(ADDR_LIMIT + 4, 1, 3);
     new_set[0].not_before = 1;
     new_set[1] = new(ADDR_LIMIT + 4, 0, 0);
@@ -1635,6 +1819,11 @@
       ahb_wait(new_set[k]);
     if (new_set[2].response || new_set[3].response)
       fail("an access four hclk edges after rst_n rose was not served");
+    note($sformatf("IN_DROPS[4] at hclk edge 1 after rst_n rose: %s, 0x%08h", first_drops.response ? "ERROR" : "OKAY",
+                   first_drops.rdata));
+    if (model.ingress[4].dropped == 0)
+      fail("bench: the drop sent on the first accepting edge after rst_n was not taken");
+    reg_check(ADDR_IN_DROPS + 12'(4 * 4));
     reg_check(ADDR_IN_ENABLE);
     drain("after core reset");
     reg_write(ADDR_LIMIT + 4, 8);
@@ -1643,9 +1832,9 @@
     drain("traffic after core reset");
     check_counters("after core reset");
 
-    note("traffic, then hresetn alone during a write");
+    note("traffic with drops, then hresetn alone during a write");
     set_neighbor(6, HOLD);
-    start_traffic(12);
+    start_traffic(12, 25);
     wait_cycles(100);
     item = new(ADDR_LIMIT + 28, 1, 5);
     ahb_post(item);
@@ -1653,6 +1842,8 @@
       @(htick);
     @(htick);
     ahb_reset_begin(6);
+    first_drops = new(ADDR_IN_DROPS + 12'(4 * 5), 0, 0);
+    ahb_post(first_drops);
     new_set[0] = new(ADDR_LIMIT + 28, 1, 6);
     new_set[1] = new(ADDR_LIMIT + 28, 0, 0);
     ahb_post(new_set[0]);
@@ -1660,10 +1851,14 @@
     ahb_reset_end();
     ahb_wait(new_set[0]);
     ahb_wait(new_set[1]);
-    if (!new_set[0].started || new_set[0].start_time > new_set[1].start_time)
+    if (!first_drops.started || first_drops.start_time > new_set[0].start_time || !new_set[0].started ||
+        new_set[0].start_time > new_set[1].start_time)
       fail("the accesses after hresetn were not taken in order");
+    if (first_drops.response)
+      fail("the IN_DROPS read in the first cycle after hresetn was not served");
     if (new_set[0].response || new_set[1].response || new_set[1].rdata[3:0] != 6)
-      fail("the write and read in the first cycle after hresetn were not served");
+      fail("the write and read right after hresetn were not served");
+    note($sformatf("IN_DROPS[5] in the first cycle after hresetn: %0d", first_drops.rdata));
     set_neighbor(6, PROMPT, 2, 2);
     release_held(6);
     wait_senders();
@@ -1684,11 +1879,14 @@
   task automatic access_served(string label);
     ahb_transfer first = new(ADDR_OUT_ENABLE, 1, 32'hFF);
     ahb_transfer second = new(ADDR_OUT_ENABLE, 0, 0);
+    ahb_transfer third = new(ADDR_IN_DROPS + 12'(4 * (edge_count % PORTS)), 0, 0);
     ahb_post(first);
     ahb_post(second);
+    ahb_post(third);
     ahb_wait(first);
     ahb_wait(second);
-    if (first.response || second.response)
+    ahb_wait(third);
+    if (first.response || second.response || third.response)
       fail({label, ": the access after the reset was not served"});
   endtask
 
@@ -1773,17 +1971,21 @@
 
     for (int k = 1; k <= 5; k++) begin
       ahb_transfer late = new(ADDR_OUT_ENABLE, 1, 32'hFF);
+      ahb_transfer drops_read = new(ADDR_IN_DROPS + 12'(4 * k), 0, 0);
       late.not_before = k;
       item = new(ADDR_ID, 0, 0);
       core_reset_begin();
       repeat (16)
         @(tick);
       ahb_post(late);
+      ahb_post(drops_read);
       ahb_post(item);
       core_reset_end_aligned(k == 1);
       ahb_wait(item);
       if (late.edges_since_rise != k)
         fail($sformatf("access meant for hclk edge %0d after rst_n rose came at edge %0d", k, late.edges_since_rise));
+      note($sformatf("IN_DROPS[%0d] read from hclk edge %0d after rst_n rose: %s", k, drops_read.edges_since_rise,
+                     drops_read.response ? "ERROR" : $sformatf("OKAY, %0d", drops_read.rdata)));
       cell_through(k, 7 - k, "after the window");
     end
     note("accesses swept across the hclk edges after rst_n rose");
