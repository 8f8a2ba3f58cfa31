// Crossbar top

module xbar
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PORTS-1:0]              in_valid,
  input  logic [PORTS-1:0]              in_sop,
  input  logic [PORTS-1:0]              in_eop,
  input  logic [PORTS*PORTS-1:0]        in_dest,
  input  logic [PORTS*DATA_WIDTH-1:0]   in_data,
  output logic [PORTS-1:0]              in_credit,

  output logic [PORTS-1:0]              out_valid,
  output logic [PORTS-1:0]              out_sop,
  output logic [PORTS-1:0]              out_eop,
  output logic [PORTS*DATA_WIDTH-1:0]   out_data,
  input  logic [PORTS-1:0]              out_credit,

  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hresp,

  input  logic                          test_clk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out,
  output logic [3:0]                    test_phase
);

  logic                        core_clk;
  logic                        ahb_clk;
  logic [3:0]                  tile_clk;
  logic                        reset_first;
  logic                        core_reset_n;
  logic [PORTS-1:0]            in_enable;
  logic [PORTS-1:0]            out_enable;
  logic [LIMIT_WIDTH-1:0]      credit_limit [PORTS];
  logic [PORTS-1:0]            credit_clear;
  logic [PORTS-1:0]            cell_queued;
  logic [PORTS-1:0]            cell_sent;
  logic [PORTS-1:0]            row_sop;
  logic [PORTS-1:0]            row_eop;
  logic [PORTS*DATA_WIDTH-1:0] row_data;
  logic [PORTS-1:0]            scheduler_valid [PORTS];
  logic [PORTS-1:0]            tile_valid [PORTS];
  logic [PORTS-1:0]            tile_credit [PORTS];
  logic [PORTS-1:0]            scheduler_credit [PORTS];
  logic [PORTS*TILE_CHAINS-1:0] tile_scan_in;
  logic [PORTS*TILE_CHAINS-1:0] tile_scan_out;

  // Clocks
  xbar_test_clocks u_test_clocks (
    .clk        (clk),
    .hclk       (hclk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .test_phase (test_phase),
    .core_clk   (core_clk),
    .ahb_clk    (ahb_clk),
    .tile_clk   (tile_clk)
  );

  // Retime the core reset
  // The pin is released synchronously to clk, so two plain registers suffice and the tiles add a third.
  always_ff @(posedge core_clk) begin
    reset_first <= rst_n;
    core_reset_n <= reset_first;
  end

  // Input ports
  for (genvar port = 0; port < PORTS; port++) begin : gen_input
    logic                      slot_free;
    logic                      release_slot;
    logic                      write_enable;
    logic [BEAT_BITS-1:0]      write_beat;
    logic [DATA_WIDTH-1:0]     write_data;
    logic [PORTS-1:0]          write_dest;
    logic [SLOT_BITS:0]        tail;
    logic [SLOT_BITS-1:0]      head_slot;
    logic [PORTS-1:0]          head_residue;
    logic                      residue_write;
    logic [PORTS-1:0]          residue_value;
    logic                      read_enable;
    logic [SRAM_ADDR_BITS-1:0] read_address;
    logic [DATA_WIDTH-1:0]     read_data;

    xbar_ingress u_ingress (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .in_valid     (in_valid[port]),
      .in_sop       (in_sop[port]),
      .in_eop       (in_eop[port]),
      .in_dest      (in_dest[port*PORTS +: PORTS]),
      .in_data      (in_data[port*DATA_WIDTH +: DATA_WIDTH]),
      .in_credit    (in_credit[port]),
      .port_enable  (in_enable[port]),
      .slot_free    (slot_free),
      .release_slot (release_slot),
      .write_enable (write_enable),
      .write_beat   (write_beat),
      .write_data   (write_data),
      .write_dest   (write_dest),
      .commit       (cell_queued[port])
    );

    xbar_input_queue u_queue (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .write_enable  (write_enable),
      .write_beat    (write_beat),
      .write_data    (write_data),
      .write_dest    (write_dest),
      .commit        (cell_queued[port]),
      .slot_free     (slot_free),
      .tail          (tail),
      .head_slot     (head_slot),
      .head_residue  (head_residue),
      .residue_write (residue_write),
      .residue_value (residue_value),
      .release_slot  (release_slot),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    xbar_scheduler u_scheduler (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .tail          (tail),
      .head_slot     (head_slot),
      .head_residue  (head_residue),
      .residue_write (residue_write),
      .residue_value (residue_value),
      .release_slot  (release_slot),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .out_enable    (out_enable),
      .xp_credit     (scheduler_credit[port]),
      .row_valid     (scheduler_valid[port]),
      .row_sop       (row_sop[port]),
      .row_eop       (row_eop[port]),
      .row_data      (row_data[port*DATA_WIDTH +: DATA_WIDTH])
    );
  end

  // Route the row valids and crosspoint credits between inputs and tiles
  for (genvar source = 0; source < PORTS; source++) begin : gen_route
    for (genvar target = 0; target < PORTS; target++) begin : gen_bit
      assign tile_valid[target][source] = scheduler_valid[source][target];
      assign scheduler_credit[source][target] = tile_credit[target][source];
    end
  end

  // Registers
  xbar_regs u_regs (
    .hclk          (ahb_clk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cell_queued   (cell_queued),
    .cell_sent     (cell_sent),
    .in_enable     (in_enable),
    .out_enable    (out_enable),
    .credit_limit  (credit_limit),
    .credit_clear  (credit_clear)
  );

  // Top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:PORTS*TILE_CHAINS] = '0;

  // Quiet the tile chain ends outside test mode
  // The tile chains run between the east pins and tiles across the die, so holding their ends at zero in functional
  // operation keeps those wires out of the 640 ps paths and stops them toggling.
  assign tile_scan_in = scan_in[PORTS*TILE_CHAINS-1:0] & {PORTS*TILE_CHAINS{test_mode}};
  assign scan_out[PORTS*TILE_CHAINS-1:0] = tile_scan_out & {PORTS*TILE_CHAINS{test_mode}};

  // Column tiles
  xbar_tile u_tile0 (
    .clk              (tile_clk[0]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[0]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[0]),
    .cfg_enable       (out_enable[0]),
    .cfg_credit_limit (credit_limit[0]),
    .cfg_credit_clear (credit_clear[0]),
    .stat_cell_sent   (cell_sent[0]),
    .out_valid        (out_valid[0]),
    .out_sop          (out_sop[0]),
    .out_eop          (out_eop[0]),
    .out_data         (out_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[0]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile1 (
    .clk              (tile_clk[0]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[1]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[1]),
    .cfg_enable       (out_enable[1]),
    .cfg_credit_limit (credit_limit[1]),
    .cfg_credit_clear (credit_clear[1]),
    .stat_cell_sent   (cell_sent[1]),
    .out_valid        (out_valid[1]),
    .out_sop          (out_sop[1]),
    .out_eop          (out_eop[1]),
    .out_data         (out_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[1]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile2 (
    .clk              (tile_clk[1]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[2]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[2]),
    .cfg_enable       (out_enable[2]),
    .cfg_credit_limit (credit_limit[2]),
    .cfg_credit_clear (credit_clear[2]),
    .stat_cell_sent   (cell_sent[2]),
    .out_valid        (out_valid[2]),
    .out_sop          (out_sop[2]),
    .out_eop          (out_eop[2]),
    .out_data         (out_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[2]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile3 (
    .clk              (tile_clk[1]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[3]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[3]),
    .cfg_enable       (out_enable[3]),
    .cfg_credit_limit (credit_limit[3]),
    .cfg_credit_clear (credit_clear[3]),
    .stat_cell_sent   (cell_sent[3]),
    .out_valid        (out_valid[3]),
    .out_sop          (out_sop[3]),
    .out_eop          (out_eop[3]),
    .out_data         (out_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[3]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile4 (
    .clk              (tile_clk[2]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[4]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[4]),
    .cfg_enable       (out_enable[4]),
    .cfg_credit_limit (credit_limit[4]),
    .cfg_credit_clear (credit_clear[4]),
    .stat_cell_sent   (cell_sent[4]),
    .out_valid        (out_valid[4]),
    .out_sop          (out_sop[4]),
    .out_eop          (out_eop[4]),
    .out_data         (out_data[4*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[4]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile5 (
    .clk              (tile_clk[2]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[5]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[5]),
    .cfg_enable       (out_enable[5]),
    .cfg_credit_limit (credit_limit[5]),
    .cfg_credit_clear (credit_clear[5]),
    .stat_cell_sent   (cell_sent[5]),
    .out_valid        (out_valid[5]),
    .out_sop          (out_sop[5]),
    .out_eop          (out_eop[5]),
    .out_data         (out_data[5*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[5]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile6 (
    .clk              (tile_clk[3]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[6]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[6]),
    .cfg_enable       (out_enable[6]),
    .cfg_credit_limit (credit_limit[6]),
    .cfg_credit_clear (credit_clear[6]),
    .stat_cell_sent   (cell_sent[6]),
    .out_valid        (out_valid[6]),
    .out_sop          (out_sop[6]),
    .out_eop          (out_eop[6]),
    .out_data         (out_data[6*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[6]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  xbar_tile u_tile7 (
    .clk              (tile_clk[3]),
    .rst_n            (core_reset_n),
    .row_valid        (tile_valid[7]),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .xp_credit        (tile_credit[7]),
    .cfg_enable       (out_enable[7]),
    .cfg_credit_limit (credit_limit[7]),
    .cfg_credit_clear (credit_clear[7]),
    .stat_cell_sent   (cell_sent[7]),
    .out_valid        (out_valid[7]),
    .out_sop          (out_sop[7]),
    .out_eop          (out_eop[7]),
    .out_data         (out_data[7*DATA_WIDTH +: DATA_WIDTH]),
    .out_credit       (out_credit[7]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (tile_scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

endmodule
