// SRAM model 64 x 256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Clear the array and the read port
  initial begin
    for (int index = 0; index < 64; index++) begin
      memory[index] = '0;
    end
    rd_out = '0;
  end

  // Write the word or read it
  // A write cycle returns the old word; a disabled cycle holds the last read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
