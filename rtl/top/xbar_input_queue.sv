// Input queue

module xbar_input_queue
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write_enable,
  input  logic [BEAT_BITS-1:0]      write_beat,
  input  logic [DATA_WIDTH-1:0]     write_data,
  input  logic [PORTS-1:0]          write_dest,
  input  logic                      commit,
  output logic                      slot_free,

  output logic [SLOT_BITS:0]        tail,
  input  logic [SLOT_BITS-1:0]      head_slot,
  output logic [PORTS-1:0]          head_residue,
  input  logic                      residue_write,
  input  logic [PORTS-1:0]          residue_value,
  input  logic                      release_slot,

  input  logic                      read_enable,
  input  logic [SRAM_ADDR_BITS-1:0] read_address,
  output logic [DATA_WIDTH-1:0]     read_data
);

  logic [SLOT_BITS:0] occupied;
  logic [PORTS-1:0]   residue [QUEUE_CELLS];

  // Count slots held by committed cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      occupied <= '0;
    end else begin
      tail <= tail + (SLOT_BITS + 1)'(commit);
      occupied <= occupied + (SLOT_BITS + 1)'(commit) - (SLOT_BITS + 1)'(release_slot);
    end
  end

  // Count the commit still in flight so that a cell starting right behind it sees the queue full
  assign slot_free = ~occupied[SLOT_BITS] & ~(commit & (&occupied[SLOT_BITS-1:0]));

  // Write the bitmap with beat 0 and let the scheduler update the head
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_CELLS; slot++) begin
      if (write_enable && write_beat == '0 && tail[SLOT_BITS-1:0] == SLOT_BITS'(slot)) begin
        residue[slot] <= write_dest;
      end else if (residue_write && head_slot == SLOT_BITS'(slot)) begin
        residue[slot] <= residue_value;
      end
    end
  end

  assign head_residue = residue[head_slot];

  xbar_sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({tail[SLOT_BITS-1:0], write_beat}),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
