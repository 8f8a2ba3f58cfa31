// Crosspoint buffer

module xbar_crosspoint
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic                  beat_sop,
  input  logic                  beat_eop,
  input  logic [DATA_WIDTH-1:0] beat_data,

  input  logic                  start,
  output logic                  request,
  output logic [DATA_WIDTH-1:0] read_data
);

  localparam int DEPTH = XP_DEPTH;
  localparam int SLOT_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [SLOT_WIDTH-1:0] SLOT_LAST = SLOT_WIDTH'(DEPTH - 1);
  localparam logic [BEAT_BITS-1:0] BEAT_LAST = BEAT_BITS'(BEATS - 1);

  function automatic logic [SLOT_WIDTH-1:0] next_slot(input logic [SLOT_WIDTH-1:0] slot);
    return (slot == SLOT_LAST) ? '0 : slot + 1'b1;
  endfunction

  logic [SLOT_WIDTH-1:0]       fill_slot;
  logic [BEAT_BITS-1:0]        fill_beat;
  logic [BEAT_BITS-1:0]        write_beat;
  logic [DEPTH-1:0][BEATS-1:0] write_enable;
  logic [DEPTH-1:0]            pending;
  logic [SLOT_WIDTH-1:0]       grant_slot;
  logic [SLOT_WIDTH-1:0]       read_slot;
  logic [BEAT_BITS-1:0]        read_beat;
  logic [DATA_WIDTH-1:0]       stored [DEPTH*BEATS];

  // Write side
  assign write_beat = beat_sop ? '0 : fill_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_slot <= '0;
      fill_beat <= '0;
    end else if (beat_valid) begin
      fill_beat <= write_beat + 1'b1;
      if (beat_eop) begin
        fill_slot <= next_slot(fill_slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        write_enable[slot][beat] = beat_valid
                                   && fill_slot == SLOT_WIDTH'(slot)
                                   && write_beat == BEAT_BITS'(beat);
      end
    end
  end

  // Beat registers
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    for (genvar beat = 0; beat < BEATS; beat++) begin : gen_beat
      logic                  gated_clock;
      logic [DATA_WIDTH-1:0] data;

      xbar_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (write_enable[slot][beat]),
        .test_enable (scan_en),
        .clk_out     (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        data <= beat_data;
      end

      assign stored[slot * BEATS + beat] = data;
    end
  end

  // Offer slots in arrival order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      grant_slot <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (beat_valid && beat_sop && fill_slot == SLOT_WIDTH'(slot)) begin
          pending[slot] <= 1'b1;
        end else if (start && grant_slot == SLOT_WIDTH'(slot)) begin
          pending[slot] <= 1'b0;
        end
      end
      if (start) begin
        grant_slot <= next_slot(grant_slot);
      end
    end
  end

  assign request = pending[grant_slot];

  // Read selection
  // Hold at the last beat between cells so the read register stays quiet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= '0;
      read_beat <= BEAT_LAST;
    end else if (start) begin
      read_slot <= grant_slot;
      read_beat <= '0;
    end else if (read_beat != BEAT_LAST) begin
      read_beat <= read_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= stored[int'(read_slot) * BEATS + int'(read_beat)];
  end

endmodule
