// Reset synchronizer

module vtu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic reset_n_meta;

  // Sample the reset and register a copy
  // Both flops are plain and synchronous because the ASAP7 scan flops have no
  // asynchronous clear; keep them out of the scan chains.
  always_ff @(posedge clk) begin
    reset_n_meta <= reset_n_in;
    reset_n_out  <= reset_n_meta;
  end

endmodule
