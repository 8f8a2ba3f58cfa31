// Ingress link

module xbar_ingress
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [PORTS-1:0]      in_dest,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic                  in_credit,

  input  logic                  port_enable,
  input  logic                  slot_free,
  input  logic                  release_slot,

  output logic                  write_enable,
  output logic [BEAT_BITS-1:0]  write_beat,
  output logic [DATA_WIDTH-1:0] write_data,
  output logic [PORTS-1:0]      write_dest,
  output logic                  commit
);

  localparam int PENDING_BITS = 6;

  logic                    beat_valid;
  logic                    beat_sop;
  logic                    beat_eop;
  logic [PORTS-1:0]        beat_dest;
  logic [DATA_WIDTH-1:0]   beat_data;
  logic                    cell_open;
  logic [BEAT_BITS-1:0]    beat_index;
  logic                    start;
  logic                    continuation;
  logic                    accept;
  logic                    refuse;
  logic                    abort;
  logic                    last_beat;
  logic                    good_end;
  logic                    bad_end;
  logic [1:0]              drops;
  logic [PENDING_BITS-1:0] pending;
  logic                    pending_any;
  logic                    release_credit;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop <= in_sop;
    beat_eop <= in_eop;
    beat_dest <= in_dest;
    beat_data <= in_data;
  end

  // Judge the beat
  assign start = beat_valid & beat_sop;
  assign continuation = beat_valid & ~beat_sop & cell_open;
  assign accept = start & ~beat_eop & port_enable & (|beat_dest) & slot_free;
  assign refuse = start & ~accept;
  assign abort = start & cell_open;
  assign last_beat = (beat_index == BEAT_BITS'(BEATS - 1));
  assign good_end = continuation & beat_eop & last_beat;
  assign bad_end = continuation & (beat_eop ^ last_beat);

  // Track the open cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      beat_index <= '0;
    end else if (start) begin
      cell_open <= accept;
      beat_index <= BEAT_BITS'(1);
    end else if (continuation) begin
      cell_open <= ~(beat_eop | last_beat);
      beat_index <= beat_index + BEAT_BITS'(1);
    end
  end

  // Carry the beat to the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      commit <= 1'b0;
    end else begin
      write_enable <= accept | continuation;
      commit <= good_end;
    end
  end

  always_ff @(posedge clk) begin
    write_beat <= start ? '0 : beat_index;
    write_data <= beat_data;
    write_dest <= beat_dest;
  end

  // Register the departure beside the credit count
  // It comes from the scheduler across half the spine, which leaves no time for the count in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= release_slot;
    end
  end

  // Count credits owed to the neighbor
  assign drops = {1'b0, bad_end} + {1'b0, refuse} + {1'b0, abort};
  assign pending_any = |pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      in_credit <= 1'b0;
    end else begin
      pending <= pending + PENDING_BITS'(drops) + PENDING_BITS'(release_credit) - PENDING_BITS'(pending_any);
      in_credit <= pending_any;
    end
  end

endmodule
