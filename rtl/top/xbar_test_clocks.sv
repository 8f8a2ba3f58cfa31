// Test clock divider

module xbar_test_clocks (
  input  logic       clk,
  input  logic       hclk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] test_phase,
  output logic       core_clk,
  output logic       ahb_clk,
  output logic [3:0] tile_clk
);

  logic [3:0] ring;
  logic [3:0] phase_clk;
  logic       shift_select;

  // Rotate the phase ring on the falling edge
  // The ring clears to zero instead of to phase 0, so no phase runs while test_mode is low.
  // Its feedback starts it from zero and drops any extra bit within four cycles.
  always_ff @(negedge test_clk) begin
    if (!test_mode) begin
      ring <= 4'b0000;
    end else begin
      ring <= {ring[2:0], ~|ring[2:0]};
    end
  end

  // Gate each phase onto test_clk
  // The enable also takes test_mode, because the ring keeps its state while test_clk is stopped, and no phase may
  // pulse outside test mode. The gate's latch holds the enable while test_clk is high, so the change cannot glitch.
  logic [3:0] phase_enable;

  assign phase_enable = ring & {4{test_mode}};

  for (genvar phase = 0; phase < 4; phase++) begin : gen_phase
    xbar_clock_gate u_gate (
      .clk_in      (test_clk),
      .enable      (phase_enable[phase]),
      .test_enable (1'b0),
      .clk_out     (phase_clk[phase])
    );
  end

  // Select the shift phases while shifting
  assign shift_select = test_mode & scan_en;

  xbar_clock_mux u_core_mux (
    .clk_a    (clk),
    .clk_b    (phase_clk[0]),
    .select_b (shift_select),
    .clk_out  (core_clk)
  );

  // Take the AHB side's shift clock from the core clock behind its multiplexer
  // In shift both carry phase 0, and the AHB registers share the top's chains, so they hang on the core tree.
  xbar_clock_mux u_ahb_mux (
    .clk_a    (hclk),
    .clk_b    (core_clk),
    .select_b (shift_select),
    .clk_out  (ahb_clk)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : gen_tile_mux
    xbar_clock_mux u_mux (
      .clk_a    (clk),
      .clk_b    (phase_clk[pair]),
      .select_b (shift_select),
      .clk_out  (tile_clk[pair])
    );
  end

  // Forward each phase from behind its multiplexer while shifting
  // The tester times the chains and the ports of a phase against its pin, so the pin follows the registers' clock.
  for (genvar phase = 0; phase < 4; phase++) begin : gen_forward
    xbar_clock_gate u_gate (
      .clk_in      (phase == 0 ? core_clk : tile_clk[phase]),
      .enable      (shift_select),
      .test_enable (1'b0),
      .clk_out     (test_phase[phase])
    );
  end

endmodule
