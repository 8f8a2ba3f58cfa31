// Input scheduler

module xbar_scheduler
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLOT_BITS:0]        tail,
  output logic [SLOT_BITS-1:0]      head_slot,
  input  logic [PORTS-1:0]          head_residue,
  output logic                      residue_write,
  output logic [PORTS-1:0]          residue_value,
  output logic                      release_slot,

  output logic                      read_enable,
  output logic [SRAM_ADDR_BITS-1:0] read_address,
  input  logic [DATA_WIDTH-1:0]     read_data,

  input  logic [PORTS-1:0]          out_enable,
  input  logic [PORTS-1:0]          xp_credit,

  output logic [PORTS-1:0]          row_valid,
  output logic                      row_sop,
  output logic                      row_eop,
  output logic [DATA_WIDTH-1:0]     row_data
);

  localparam int CREDIT_BITS = $clog2(XP_DEPTH + 1);

  logic [SLOT_BITS:0]       head;
  logic                     streaming;
  logic [BEAT_BITS-1:0]     beat;
  logic [SLOT_BITS-1:0]     stream_slot;
  logic                     stream_final;
  logic [PORTS-1:0]         stream_mask;
  logic [PORTS-1:0]         enable;
  logic [PORTS-1:0]         credit_return;
  logic [CREDIT_BITS-1:0]   credit [PORTS];
  logic [PORTS-1:0]         credit_ready;
  logic                     decide;
  logic [PORTS-1:0]         wanted;
  logic [PORTS-1:0]         send;
  logic [PORTS-1:0]         remaining;
  logic                     issue;
  logic                     retire;
  logic                     last_read;
  logic                     read_first;
  logic                     read_last;
  logic                     read_valid;

  // Register the enables and returned credits at the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      credit_return <= '0;
    end else begin
      enable <= out_enable;
      credit_return <= xp_credit;
    end
  end

  // Decide on the head cell while the read port is free
  assign decide = ~streaming & (head != tail);
  assign wanted = head_residue & enable;

  for (genvar output_index = 0; output_index < PORTS; output_index++) begin : gen_ready
    assign credit_ready[output_index] = |credit[output_index];
  end

  assign send = wanted & credit_ready & {PORTS{decide}};
  assign remaining = wanted & ~send;
  assign issue = |send;
  assign retire = decide & ~(|remaining);

  // Update the residue and advance the head
  assign head_slot = head[SLOT_BITS-1:0];
  assign residue_write = issue;
  assign residue_value = remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (retire) begin
      head <= head + (SLOT_BITS + 1)'(1);
    end
  end

  // Count crosspoint credits
  for (genvar output_index = 0; output_index < PORTS; output_index++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[output_index] <= CREDIT_BITS'(XP_DEPTH);
      end else begin
        credit[output_index] <= credit[output_index]
                                - CREDIT_BITS'(send[output_index])
                                + CREDIT_BITS'(credit_return[output_index]);
      end
    end
  end

  // Stream the issued cell out of the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      beat <= '0;
      stream_final <= 1'b0;
      stream_mask <= '0;
    end else if (issue) begin
      streaming <= 1'b1;
      beat <= BEAT_BITS'(1);
      stream_final <= retire;
      stream_mask <= send;
    end else if (streaming) begin
      streaming <= (beat != BEAT_BITS'(BEATS - 1));
      beat <= beat + BEAT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stream_slot <= head_slot;
    end
  end

  // Keep the address off the decision so that only the read enable waits for it
  assign read_enable = issue | streaming;
  assign read_address = {streaming ? stream_slot : head_slot, beat};

  // Free the slot once its last beat is read, or at once when nothing is left to send
  assign last_read = streaming & stream_final & (beat == BEAT_BITS'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_slot <= 1'b0;
    end else begin
      release_slot <= last_read | (retire & ~issue);
    end
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_first <= read_enable & (beat == '0);
      read_last <= read_enable & (beat == BEAT_BITS'(BEATS - 1));
    end
  end

  // Launch the beat on the row bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      row_sop <= 1'b0;
      row_eop <= 1'b0;
    end else begin
      row_valid <= stream_mask & {PORTS{read_valid}};
      row_sop <= read_first;
      row_eop <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= read_data;
  end

endmodule
