// Output arbiter

module xbar_output_arbiter
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [PORTS-1:0]       request,
  input  logic                   enable,
  input  logic [LIMIT_WIDTH-1:0] credit_limit,
  input  logic                   credit_clear,
  input  logic                   egress_credit,

  output logic [PORTS-1:0]       grant,
  output logic [PORTS-1:0]       owner,
  output logic                   busy,
  output logic                   send,
  output logic [BEAT_BITS-1:0]   beat
);

  localparam logic [BEAT_BITS-1:0] BEAT_LAST = BEAT_BITS'(BEATS - 1);

  function automatic logic [PORTS-1:0] any_below(input logic [PORTS-1:0] bits);
    logic [PORTS-1:0] below;
    below[0] = 1'b0;
    for (int port = 1; port < PORTS; port++) begin
      below[port] = below[port-1] | bits[port-1];
    end
    return below;
  endfunction

  logic [PORTS-1:0]       priority_mask;
  logic [PORTS-1:0]       masked_request;
  logic [PORTS-1:0]       pick;
  logic [PORTS-1:0]       grant_next;
  logic [PORTS-1:0]       mask_next;
  logic [LIMIT_WIDTH-1:0] outstanding;
  logic                   decide;
  logic                   credit_ok;
  logic                   grant_valid;
  logic                   start;

  // Decide while idle or in the last beat
  assign decide = !busy || beat == BEAT_LAST;
  assign credit_ok = outstanding < credit_limit;

  // Round robin after the last grant
  assign masked_request = request & priority_mask;
  assign pick = (masked_request != '0) ? masked_request & ~any_below(masked_request)
                                       : request & ~any_below(request);

  // A disabled output discards without egress credit
  assign grant_valid = decide && (credit_ok || !enable) && request != '0;
  assign grant_next = grant_valid ? pick : '0;
  assign start = grant_valid && enable;

  assign mask_next = any_below(pick);

  // Grant and cell state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      owner <= '0;
      priority_mask <= '1;
      busy <= 1'b0;
      send <= 1'b0;
      beat <= '0;
    end else begin
      grant <= grant_next;
      if (grant_valid) begin
        owner <= pick;
        priority_mask <= mask_next;
        busy <= 1'b1;
        send <= enable;
        beat <= '0;
      end else if (busy) begin
        beat <= beat + 1'b1;
        if (beat == BEAT_LAST) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Outstanding egress cells
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else if (credit_clear) begin
      outstanding <= start ? LIMIT_WIDTH'(1) : '0;
    end else if (start && !egress_credit) begin
      outstanding <= outstanding + 1'b1;
    end else if (!start && egress_credit && outstanding != '0) begin
      outstanding <= outstanding - 1'b1;
    end
  end

endmodule
