// Column tile

module xbar_tile
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PORTS-1:0]              row_valid,
  input  logic [PORTS-1:0]              row_sop,
  input  logic [PORTS-1:0]              row_eop,
  input  logic [PORTS*DATA_WIDTH-1:0]   row_data,
  output logic [PORTS-1:0]              xp_credit,

  input  logic                          cfg_enable,
  input  logic [LIMIT_WIDTH-1:0]        cfg_credit_limit,
  input  logic                          cfg_credit_clear,
  output logic                          stat_cell_sent,

  output logic                          out_valid,
  output logic                          out_sop,
  output logic                          out_eop,
  output logic [DATA_WIDTH-1:0]         out_data,
  input  logic                          out_credit,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]        scan_out
);

  logic                        reset_n;
  logic [PORTS-1:0]            beat_valid;
  logic [PORTS-1:0]            beat_sop;
  logic [PORTS-1:0]            beat_eop;
  logic [PORTS*DATA_WIDTH-1:0] beat_data;
  logic                        enable;
  logic [LIMIT_WIDTH-1:0]      credit_limit;
  logic                        credit_clear;
  logic                        egress_credit;
  logic [PORTS-1:0]            request;
  logic [PORTS-1:0]            grant;
  logic [PORTS-1:0]            owner;
  logic                        busy;
  logic                        send;
  logic [BEAT_BITS-1:0]        beat;
  logic [PORTS*DATA_WIDTH-1:0] read_data;

  // Chains are stitched after placement
  assign scan_out = '0;

  xbar_tile_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .row_valid        (row_valid),
    .row_sop          (row_sop),
    .row_eop          (row_eop),
    .row_data         (row_data),
    .cfg_enable       (cfg_enable),
    .cfg_credit_limit (cfg_credit_limit),
    .cfg_credit_clear (cfg_credit_clear),
    .out_credit       (out_credit),
    .xp_credit        (xp_credit),
    .reset_n          (reset_n),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_data        (beat_data),
    .enable           (enable),
    .credit_limit     (credit_limit),
    .credit_clear     (credit_clear),
    .egress_credit    (egress_credit),
    .grant            (grant)
  );

  for (genvar port = 0; port < PORTS; port++) begin : gen_crosspoint
    xbar_crosspoint u_crosspoint (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .beat_valid (beat_valid[port]),
      .beat_sop   (beat_sop[port]),
      .beat_eop   (beat_eop[port]),
      .beat_data  (beat_data[port*DATA_WIDTH +: DATA_WIDTH]),
      .start      (grant[port]),
      .request    (request[port]),
      .read_data  (read_data[port*DATA_WIDTH +: DATA_WIDTH])
    );
  end

  xbar_output_arbiter u_arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .request       (request),
    .enable        (enable),
    .credit_limit  (credit_limit),
    .credit_clear  (credit_clear),
    .egress_credit (egress_credit),
    .grant         (grant),
    .owner         (owner),
    .busy          (busy),
    .send          (send),
    .beat          (beat)
  );

  xbar_egress u_egress (
    .clk            (clk),
    .reset_n        (reset_n),
    .read_data      (read_data),
    .owner          (owner),
    .busy           (busy),
    .send           (send),
    .beat           (beat),
    .out_valid      (out_valid),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_data       (out_data),
    .stat_cell_sent (stat_cell_sent)
  );

endmodule
