// Register block

module xbar_regs
  import xbar_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [PORTS-1:0]       cell_queued,
  input  logic [PORTS-1:0]       cell_sent,
  output logic [PORTS-1:0]       in_enable,
  output logic [PORTS-1:0]       out_enable,
  output logic [LIMIT_WIDTH-1:0] credit_limit [PORTS],
  output logic [PORTS-1:0]       credit_clear
);

  localparam logic [31:0] IDENTIFIER = 32'h5842_4152;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_IN_ENABLE = 6'd1;
  localparam logic [5:0] WORD_OUT_ENABLE = 6'd2;
  localparam logic [5:0] WORD_CREDIT_CLEAR = 6'd3;
  localparam logic [5:0] WORD_COUNTER_CLEAR = 6'd32;

  // Bit 2 of the state drives HREADYOUT and bit 1 drives HRESP
  localparam logic [2:0] STATE_IDLE = 3'b100;
  localparam logic [2:0] STATE_SEND = 3'b000;
  localparam logic [2:0] STATE_WAIT = 3'b001;
  localparam logic [2:0] STATE_ERROR_FIRST = 3'b010;
  localparam logic [2:0] STATE_ERROR_LAST = 3'b110;

  logic [2:0]             state;
  logic                   transfer;
  logic                   mapped;
  logic [5:0]             address_word;
  logic                   access_write;
  logic [2*PORTS-1:0]     access_data;
  logic                   request;
  logic                   acknowledge_sync;
  logic                   core_ready;
  logic                   request_sync;
  logic                   host_ready;
  logic                   acknowledge;
  logic                   serve;
  logic                   serve_write;
  logic [31:0]            serve_data;
  logic                   serve_error;
  logic [31:0]            read_value;
  logic [PORTS-1:0]       in_enable_register;
  logic [PORTS-1:0]       out_enable_register;
  logic [LIMIT_WIDTH-1:0] limit_register [PORTS];
  logic [PORTS-1:0]       queued_pulse;
  logic [PORTS-1:0]       sent_pulse;
  logic [31:0]            in_cells [PORTS];
  logic [31:0]            out_cells [PORTS];
  logic [PORTS-1:0]       in_cells_clear;
  logic [PORTS-1:0]       out_cells_clear;

  // Check the address phase
  assign transfer = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign mapped = (ahb_haddr[11:8] == 4'd0)
                & (ahb_haddr[1:0] == 2'd0)
                & (ahb_hsize == 3'd2)
                & ((ahb_haddr[7:2] < 6'd12) | ((ahb_haddr[7:2] >= 6'd16) & (ahb_haddr[7:2] <= WORD_COUNTER_CLEAR)));

  xbar_sync u_core_ready_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_ready)
  );

  xbar_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Run the AHB side on hresetn directly, so the address phase at the first edge after release is served
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR_LAST: begin
          if (transfer) begin
            state <= (mapped & core_ready) ? STATE_SEND : STATE_ERROR_FIRST;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_SEND: begin
          state <= STATE_WAIT;
          request <= ~request;
        end
        STATE_WAIT: begin
          if (acknowledge_sync == request) begin
            state <= serve_error ? STATE_ERROR_FIRST : STATE_IDLE;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the access steady while the core serves it
  always_ff @(posedge hclk) begin
    if ((state == STATE_IDLE || state == STATE_ERROR_LAST) && transfer) begin
      address_word <= ahb_haddr[7:2];
      access_write <= ahb_hwrite;
    end
    if (state == STATE_SEND) begin
      access_data <= ahb_hwdata[2*PORTS-1:0];
    end
    if (state == STATE_WAIT && acknowledge_sync == request) begin
      ahb_hrdata <= serve_data;
    end
  end

  assign ahb_hreadyout = state[2];
  assign ahb_hresp = state[1];

  // Serve the request in the core
  xbar_sync u_host_ready_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (host_ready)
  );

  xbar_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign serve = host_ready & (request_sync != acknowledge);
  assign serve_write = serve & access_write;

  always_ff @(posedge clk) begin
    if (!host_ready) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Latch the read value and whether the core was in reset
  always_ff @(posedge clk) begin
    if (serve) begin
      serve_data <= read_value;
      serve_error <= ~rst_n;
    end
  end

  // Select the register to read
  always_comb begin
    read_value = '0;
    case (address_word)
      WORD_ID: read_value = IDENTIFIER;
      WORD_IN_ENABLE: read_value[PORTS-1:0] = in_enable_register;
      WORD_OUT_ENABLE: read_value[PORTS-1:0] = out_enable_register;
      default: begin
        for (int index = 0; index < PORTS; index++) begin
          if (address_word == 6'd4 + 6'(index)) begin
            read_value[LIMIT_WIDTH-1:0] = limit_register[index];
          end
          if (address_word == 6'd16 + 6'(index)) begin
            read_value = in_cells[index];
          end
          if (address_word == 6'd24 + 6'(index)) begin
            read_value = out_cells[index];
          end
        end
      end
    endcase
  end

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_enable_register <= '1;
      out_enable_register <= '1;
    end else if (serve_write) begin
      if (address_word == WORD_IN_ENABLE) begin
        in_enable_register <= access_data[PORTS-1:0];
      end
      if (address_word == WORD_OUT_ENABLE) begin
        out_enable_register <= access_data[PORTS-1:0];
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_limit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        limit_register[port] <= LIMIT_RESET;
      end else if (serve_write && address_word == 6'd4 + 6'(port)) begin
        limit_register[port] <= access_data[LIMIT_WIDTH-1:0];
      end
    end
  end

  // Pipeline the configuration toward the tiles and the ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_enable <= '1;
      out_enable <= '1;
      credit_clear <= '0;
    end else begin
      in_enable <= in_enable_register;
      out_enable <= out_enable_register;
      credit_clear <= access_data[PORTS-1:0] & {PORTS{serve_write && address_word == WORD_CREDIT_CLEAR}};
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_limit_pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_limit[port] <= LIMIT_RESET;
      end else begin
        credit_limit[port] <= limit_register[port];
      end
    end
  end

  // Count cells, with a clear taking priority over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_pulse <= '0;
      sent_pulse <= '0;
    end else begin
      queued_pulse <= cell_queued;
      sent_pulse <= cell_sent;
    end
  end

  assign in_cells_clear = access_data[PORTS-1:0] & {PORTS{serve_write && address_word == WORD_COUNTER_CLEAR}};
  assign out_cells_clear = access_data[2*PORTS-1:PORTS] & {PORTS{serve_write && address_word == WORD_COUNTER_CLEAR}};

  for (genvar port = 0; port < PORTS; port++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (!rst_n || in_cells_clear[port]) begin
        in_cells[port] <= '0;
      end else if (queued_pulse[port]) begin
        in_cells[port] <= in_cells[port] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || out_cells_clear[port]) begin
        out_cells[port] <= '0;
      end else if (sent_pulse[port]) begin
        out_cells[port] <= out_cells[port] + 32'd1;
      end
    end
  end

endmodule
