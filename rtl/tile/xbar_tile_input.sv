// Tile input registers

module xbar_tile_input
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PORTS-1:0]              row_valid,
  input  logic [PORTS-1:0]              row_sop,
  input  logic [PORTS-1:0]              row_eop,
  input  logic [PORTS*DATA_WIDTH-1:0]   row_data,
  input  logic                          cfg_enable,
  input  logic [LIMIT_WIDTH-1:0]        cfg_credit_limit,
  input  logic                          cfg_credit_clear,
  input  logic                          out_credit,
  output logic [PORTS-1:0]              xp_credit,

  output logic                          reset_n,
  output logic [PORTS-1:0]              beat_valid,
  output logic [PORTS-1:0]              beat_sop,
  output logic [PORTS-1:0]              beat_eop,
  output logic [PORTS*DATA_WIDTH-1:0]   beat_data,
  output logic                          enable,
  output logic [LIMIT_WIDTH-1:0]        credit_limit,
  output logic                          credit_clear,
  output logic                          egress_credit,
  input  logic [PORTS-1:0]              grant
);

  // Retime the core reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture the row buses and configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= '0;
      beat_sop <= '0;
      beat_eop <= '0;
      enable <= 1'b1;
      credit_limit <= LIMIT_RESET;
      credit_clear <= 1'b0;
      egress_credit <= 1'b0;
    end else begin
      beat_valid <= row_valid;
      beat_sop <= row_sop;
      beat_eop <= row_eop;
      enable <= cfg_enable;
      credit_limit <= cfg_credit_limit;
      credit_clear <= cfg_credit_clear;
      egress_credit <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= row_data;
  end

  // Return one crosspoint credit per grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xp_credit <= '0;
    end else begin
      xp_credit <= grant;
    end
  end

endmodule
