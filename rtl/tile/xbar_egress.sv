// Egress stage

module xbar_egress
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic [PORTS*DATA_WIDTH-1:0]   read_data,
  input  logic [PORTS-1:0]              owner,
  input  logic                          busy,
  input  logic                          send,
  input  logic [BEAT_BITS-1:0]          beat,

  output logic                          out_valid,
  output logic                          out_sop,
  output logic                          out_eop,
  output logic [DATA_WIDTH-1:0]         out_data,
  output logic                          stat_cell_sent
);

  localparam logic [BEAT_BITS-1:0] BEAT_LAST = BEAT_BITS'(BEATS - 1);

  logic [PORTS-1:0]      select_delayed;
  logic [PORTS-1:0]      select;
  logic [1:0]            valid_delayed;
  logic [1:0]            sop_delayed;
  logic [1:0]            eop_delayed;
  logic [DATA_WIDTH-1:0] beat_selected;

  // Align the cell state with the crosspoint read registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_delayed <= '0;
      select <= '0;
      valid_delayed <= '0;
      sop_delayed <= '0;
      eop_delayed <= '0;
    end else begin
      select_delayed <= owner;
      select <= select_delayed;
      valid_delayed <= {valid_delayed[0], busy && send};
      sop_delayed <= {sop_delayed[0], busy && send && beat == '0};
      eop_delayed <= {eop_delayed[0], busy && send && beat == BEAT_LAST};
    end
  end

  // Select the beat of the sending crosspoint
  always_comb begin
    beat_selected = '0;
    for (int port = 0; port < PORTS; port++) begin
      beat_selected |= {DATA_WIDTH{select[port]}} & read_data[port*DATA_WIDTH +: DATA_WIDTH];
    end
  end

  // Egress registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else begin
      out_valid <= valid_delayed[1];
      out_sop <= sop_delayed[1];
      out_eop <= eop_delayed[1];
    end
  end

  // Give the status pulse its own register, because it leaves on the spine edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_cell_sent <= 1'b0;
    end else begin
      stat_cell_sent <= sop_delayed[1];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= beat_selected;
  end

endmodule
