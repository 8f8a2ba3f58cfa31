// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_HALF = 2.5;
  localparam real TEST_HALF = 0.625;
  localparam real PHASE_CHECK = 0.3;
  localparam real CAPTURE_HIGH = 0.32;
  localparam int REPORTED = 10;
  localparam int WARM_SHIFTS = 4;

`ifdef SCAN_TOP
  localparam int PORTS = 59;
`else
  localparam int PORTS = 7;
`endif

  // Design ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [7:0] in_valid;
  logic [7:0] in_sop;
  logic [7:0] in_eop;
  logic [63:0] in_dest;
  logic [511:0] in_data;
  wire [7:0] in_credit;
  wire [7:0] out_valid;
  wire [7:0] out_sop;
  wire [7:0] out_eop;
  wire [511:0] out_data;
  logic [7:0] out_credit;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic test_clk;
  logic test_mode;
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
`else
  logic [7:0] row_valid;
  logic [7:0] row_sop;
  logic [7:0] row_eop;
  logic [511:0] row_data;
  wire [7:0] xp_credit;
  logic cfg_enable;
  logic [3:0] cfg_credit_limit;
  logic cfg_credit_clear;
  wire stat_cell_sent;
  wire out_valid;
  wire out_sop;
  wire out_eop;
  wire [63:0] out_data;
  logic out_credit;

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
`endif

  // Chains, lengths, phases and the flops' pins
  `include "scan_chains.svh"

  logic [SHIFTS-1:0] pattern_in [CHAINS];
  logic [SHIFTS-1:0] pattern_next [CHAINS];
  logic [SHIFTS-1:0] data_before [CHAINS];
  logic [SHIFTS-1:0] captured [CHAINS];
  logic [SHIFTS-1:0] held [CHAINS];
  logic [SHIFTS-1:0] clocked [CHAINS];
  int edges [CHAINS];
  int errors;
  int unknown;
  int gated_open;
  int power_shifts;

  // Count the clock edges that reach each chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_count
    always @(posedge chain_clock[chain]) begin
      edges[chain]++;
    end
  end

  // Report a mismatch, the first few in full
  function automatic void mismatch(string what);
    errors++;
    if (errors <= REPORTED) begin
      $display("scan-sim: MISMATCH %s", what);
    end
  endfunction

  function automatic int shortest();
    shortest = SHIFTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < shortest) shortest = LENGTH[chain];
    end
  endfunction

  // Drive random functional inputs
  task automatic randomize_inputs();
`ifdef SCAN_TOP
    in_valid = $urandom;
    in_sop = $urandom;
    in_eop = $urandom;
    for (int word = 0; word < 2; word++) in_dest[32 * word +: 32] = $urandom;
    for (int word = 0; word < 16; word++) in_data[32 * word +: 32] = $urandom;
    out_credit = $urandom;
    ahb_hsel = $urandom;
    ahb_haddr = $urandom;
    ahb_htrans = $urandom;
    ahb_hwrite = $urandom;
    ahb_hsize = $urandom;
    ahb_hburst = $urandom;
    ahb_hprot = $urandom;
    ahb_hwdata = $urandom;
    ahb_hready = $urandom;
`else
    row_valid = $urandom;
    row_sop = $urandom;
    row_eop = $urandom;
    for (int word = 0; word < 16; word++) row_data[32 * word +: 32] = $urandom;
    cfg_enable = $urandom;
    cfg_credit_limit = $urandom;
    cfg_credit_clear = $urandom;
    out_credit = $urandom;
`endif
  endtask

  // Check that every shift clock rests low while the clocks are stopped
  task automatic check_stopped(string when);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] !== 1'b0) begin
        mismatch($sformatf("chain %0d clock is %b while stopped %s", PORT[chain], chain_clock[chain], when));
      end
    end
`ifdef SCAN_TOP
    if (test_phase !== 4'b0000) begin
      mismatch($sformatf("test_phase is %b while stopped %s", test_phase, when));
    end
`endif
  endtask

`ifdef SCAN_TOP
  // Check that test_phase carries this phase alone, together with the clocks of its chains
  task automatic check_phase(int phase);
    if (test_phase !== 4'b0001 << phase) begin
      mismatch($sformatf("test_phase is %b in the pulse of phase %0d", test_phase, phase));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] !== (PHASE[chain] == phase)) begin
        mismatch($sformatf("chain %0d clock is %b in the pulse of phase %0d", PORT[chain], chain_clock[chain], phase));
      end
    end
  endtask
`endif

  // Give one shift: every chain moves by one flop on its own phase
  task automatic shift_once();
`ifdef SCAN_TOP
    for (int phase = 0; phase < 4; phase++) begin
      #(TEST_HALF) test_clk = 1;
      #(PHASE_CHECK) check_phase(phase);
      #(TEST_HALF - PHASE_CHECK) test_clk = 0;
    end
`else
    #(SHIFT_HALF) clk = 1;
    #(SHIFT_HALF) clk = 0;
`endif
  endtask

  // Check that each chain saw exactly the expected edges
  task automatic check_edges(int expected, string what);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges[chain] != expected) begin
        mismatch($sformatf("chain %0d clock gave %0d edges in %s, not %0d", PORT[chain], edges[chain], what, expected));
      end
      edges[chain] = 0;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    unknown = 0;
    gated_open = 0;
    $display("scan-sim: %0d chains, %0d shifts, seed %0d", CHAINS, SHIFTS, seed);

    // Check that every scan port carries exactly one listed chain
    for (int port = 0; port < PORTS; port++) begin
      int found;
      found = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (PORT[chain] == port) found++;
      end
      if (found != 1) mismatch($sformatf("scan_out[%0d] ends %0d listed chains, not 1", port, found));
    end
    if (CHAINS != PORTS) mismatch($sformatf("%0d chains listed for %0d scan ports", CHAINS, PORTS));

    // Draw the two patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern_in[chain][bit_index] = $urandom;
        pattern_next[chain][bit_index] = $urandom;
      end
    end

    // Enter shift with every clock stopped low
    clk = 0;
    rst_n = 1;
    scan_en = 1;
    scan_in = '0;
    randomize_inputs();
`ifdef SCAN_TOP
    hclk = 0;
    hresetn = 1;
    test_mode = 0;
    test_clk = 0;
    // Clear the divider, which rotates only while test_mode is high
    repeat (2) begin
      #(TEST_HALF) test_clk = 1;
      #(TEST_HALF) test_clk = 0;
    end
    #(TEST_HALF) test_mode = 1;
    // Its first falling edge starts the ring, and phase 0 pulses at the next rising edge
    #(TEST_HALF) test_clk = 1;
    #(TEST_HALF) test_clk = 0;
`endif
    #1;
    check_stopped("before the first shift");
    for (int chain = 0; chain < CHAINS; chain++) edges[chain] = 0;

    // Give only a window of shifts for the power figure, from a random start state
    if ($value$plusargs("power_shifts=%d", power_shifts)) begin
      realtime window_start;
      repeat (WARM_SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = $urandom;
        shift_once();
      end
      window_start = $realtime;
      repeat (power_shifts) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = $urandom;
        shift_once();
      end
      $display("scan-sim: power window %0d ps to %0d ps, %0d shifts", longint'(window_start * 1000),
               longint'($realtime * 1000), power_shifts);
      $finish;
    end

    // Shift the first pattern in
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = pattern_in[chain][shift];
      shift_once();
      if (shift % 1024 == 1023) $display("scan-sim: %0d of %0d shifts in", shift + 1, SHIFTS);
    end
    #1;
    check_edges(SHIFTS, "the first shift");
    check_stopped("after the first shift");

    // Check every flop's content, allowing for the inversion at each flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        expected = pattern_in[chain][SHIFTS - 1 - position] ^ !position[0];
        if (flop_q[chain][position] !== expected) begin
          mismatch($sformatf("chain %0d flop %0d holds %b after the shift, not %b",
                             PORT[chain], position, flop_q[chain][position], expected));
        end
      end
    end
    $display("scan-sim: pattern loaded, %0d mismatches so far", errors);

    // Capture one functional cycle with the scan enable low
    scan_en = 0;
    randomize_inputs();
    #1;
    check_stopped("with the scan enable low");
    for (int chain = 0; chain < CHAINS; chain++) begin
      data_before[chain] = flop_d[chain];
      held[chain] = flop_q[chain];
    end

    // Note which flops the clock gates let through, from each flop's clock pin halfway through the pulse
`ifdef SCAN_TOP
    clk = 1;
    hclk = 1;
`else
    clk = 1;
`endif
    #(CAPTURE_HIGH / 2);
    for (int chain = 0; chain < CHAINS; chain++) clocked[chain] = flop_clock[chain];
`ifdef SCAN_TOP
    if (test_phase !== 4'b0000) begin
      mismatch($sformatf("test_phase is %b in the capture", test_phase));
    end
`endif
    #(CAPTURE_HIGH / 2);
`ifdef SCAN_TOP
    clk = 0;
    hclk = 0;
`else
    clk = 0;
`endif
    #1;
    check_stopped("after the capture");
    scan_en = 1;
    #1;
    check_stopped("with the scan enable high again");
    check_edges(1, "the capture");
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = flop_q[chain];
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        if (clocked[chain][position] === 1'b1) begin
          expected = ~data_before[chain][position];
          gated_open++;
        end else if (clocked[chain][position] === 1'b0) begin
          expected = held[chain][position];
        end else begin
          mismatch($sformatf("chain %0d flop %0d clock pin is %b in the capture", PORT[chain], position,
                             clocked[chain][position]));
        end
        if (captured[chain][position] !== expected) begin
          mismatch($sformatf("chain %0d flop %0d holds %b after the capture, not %b", PORT[chain], position,
                             captured[chain][position], expected));
        end
        if ($isunknown(captured[chain][position])) unknown++;
      end
    end
    $display("scan-sim: captured in %0d flops, the rest held by their clock gates; %0d flops unknown, %0d mismatches so far",
             gated_open, unknown, errors);

    // Shift the capture out while the second pattern goes in
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = LENGTH[chain];
        if (shift < length) begin
          expected = captured[chain][length - 1 - shift] ^ shift[0];
        end else begin
          expected = pattern_next[chain][shift - length] ^ length[0];
        end
        if (scan_out[PORT[chain]] !== expected) begin
          mismatch($sformatf("scan_out[%0d] gave %b at shift %0d, not %b", PORT[chain], scan_out[PORT[chain]], shift, expected));
        end
        scan_in[PORT[chain]] = pattern_next[chain][shift];
      end
      shift_once();
      if (shift % 1024 == 1023) $display("scan-sim: %0d of %0d shifts out", shift + 1, SHIFTS);
    end
    #1;
    check_edges(SHIFTS, "the second shift");
    check_stopped("at the end");

    if (errors == 0) begin
      $display("scan-sim: PASS %0d chains of %0d to %0d flops, %0d captured flops unknown", CHAINS,
               shortest(), SHIFTS, unknown);
    end else begin
      $error("scan-sim: FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
