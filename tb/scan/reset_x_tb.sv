// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 0.32;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;
  localparam int RUN_CYCLES = 64;
  localparam int REPORTED = 10;

  logic clk = 0;
  logic rst_n = 0;
  int clk_edges = 0;
  int errors = 0;
  int checks = 0;

`ifdef RESET_TILE
  // The tile retimes its reset once, so it acts at the second edge
  localparam int ACTS_AT = 2;

  logic [7:0] row_valid = '0;
  logic [7:0] row_sop = '0;
  logic [7:0] row_eop = '0;
  logic [511:0] row_data = 'x;
  wire [7:0] xp_credit;
  logic cfg_enable = 1;
  logic [3:0] cfg_credit_limit = 4'd8;
  logic cfg_credit_clear = 0;
  wire stat_cell_sent;
  wire out_valid;
  wire out_sop;
  wire out_eop;
  wire [63:0] out_data;
  logic out_credit = 0;
  logic scan_en = 0;
  logic [6:0] scan_in = 'x;
  wire [6:0] scan_out;

  xbar_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .row_valid        (row_valid),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (xp_credit),
    .cfg_enable       (cfg_enable),
    .cfg_credit_limit (cfg_credit_limit),
    .cfg_credit_clear (cfg_credit_clear),
    .stat_cell_sent   (stat_cell_sent),
    .out_valid        (out_valid),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_data         (out_data),
    .out_credit       (out_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Control outputs of the core clock
  wire [11:0] core_view = {xp_credit, stat_cell_sent, out_valid, out_sop, out_eop};
`else
  // The top retimes the core reset twice and each tile once more, so it acts at the fourth edge
  localparam int ACTS_AT = 4;

  logic hclk = 0;
  logic hresetn = 0;
  int hclk_edges = 0;
  logic [7:0] in_valid = '0;
  logic [7:0] in_sop = '0;
  logic [7:0] in_eop = '0;
  logic [63:0] in_dest = 'x;
  logic [511:0] in_data = 'x;
  wire [7:0] in_credit;
  wire [7:0] out_valid;
  wire [7:0] out_sop;
  wire [7:0] out_eop;
  wire [511:0] out_data;
  logic [7:0] out_credit = '0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [2:0] ahb_hburst = 'x;
  logic [3:0] ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [58:0] scan_in = 'x;
  wire [58:0] scan_out;
  wire [3:0] test_phase;

  xbar dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_dest       (in_dest),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_phase    (test_phase)
  );

  // Control outputs of the core clock, the tiles' among them
  wire [7:0] tile_sent = {dut.u_tile7.stat_cell_sent, dut.u_tile6.stat_cell_sent, dut.u_tile5.stat_cell_sent,
                          dut.u_tile4.stat_cell_sent, dut.u_tile3.stat_cell_sent, dut.u_tile2.stat_cell_sent,
                          dut.u_tile1.stat_cell_sent, dut.u_tile0.stat_cell_sent};
  wire [63:0] tile_credit = {dut.u_tile7.xp_credit, dut.u_tile6.xp_credit, dut.u_tile5.xp_credit, dut.u_tile4.xp_credit,
                             dut.u_tile3.xp_credit, dut.u_tile2.xp_credit, dut.u_tile1.xp_credit, dut.u_tile0.xp_credit};
  wire [103:0] core_view = {in_credit, out_valid, out_sop, out_eop, tile_sent, tile_credit};
  wire [1:0] host_view = {ahb_hreadyout, ahb_hresp};

  // Run the AHB clock and its reset, which acts at the first edge
  always #(HCLK_HALF) hclk = ~hclk;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hclk_edges + 1 == HRESET_CYCLES) begin
      hresetn <= #(HCLK_HALF) 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= 1) begin
      checks++;
      if ($isunknown(host_view)) begin
        errors++;
        if (errors <= REPORTED) begin
          $display("four-state: at %.2f ns, hclk edge %0d: ahb_hreadyout %b, ahb_hresp %b", $realtime, hclk_edges,
                   ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end
`endif

  // Run the core clock and release the core reset after its minimum length
  always #(CLK_HALF) clk = ~clk;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges + 1 == RESET_CYCLES) begin
      rst_n <= #(CLK_HALF) 1'b1;
    end
  end

  // Check the control outputs halfway through every cycle after the reset has acted
  always @(negedge clk) begin
    if (clk_edges >= ACTS_AT) begin
      checks++;
      if ($isunknown(core_view)) begin
        errors++;
        if (errors <= REPORTED) begin
          $display("four-state: at %.2f ns, clk edge %0d: control outputs %b", $realtime, clk_edges, core_view);
        end
      end
    end
  end

  initial begin
    $display("four-state: reset %0d clk cycles, checks from clk edge %0d", RESET_CYCLES, ACTS_AT);
    wait (rst_n);
    $display("four-state: core reset released at %.2f ns, %0d unknown so far", $realtime, errors);
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_HALF);
    if (checks == 0) begin
      $error("four-state: FAIL, nothing was checked");
    end else if (errors == 0) begin
      $display("four-state: PASS, %0d checks with no unknown control output", checks);
    end else begin
      $error("four-state: FAIL, %0d of %0d checks found an unknown control output", errors, checks);
    end
    $finish;
  end

endmodule
