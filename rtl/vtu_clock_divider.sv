// AXI4-Lite clock divider

module vtu_clock_divider (
  input  logic clk,
  input  logic clk_axi_phase,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_tick
);

  logic phase;
  logic phase_previous;
  logic gate_enable;

  // Register the phase at the pin
  // The divider has no reset, so the phase keeps running through both resets.
  always_ff @(posedge clk) begin
    phase          <= clk_axi_phase;
    phase_previous <= phase;
  end

  // Enable one edge on a rising phase
  always_ff @(posedge clk) begin
    gate_enable <= phase & ~phase_previous;
  end

  // Gate the core clock
  vtu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_axi)
  );

  assign axi_tick = gate_enable;

endmodule
