// Ray dispatcher

module vtu_dispatch
  import vtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                ray_valid,
  input  logic [RAY_BITS-1:0] ray_data,
  output logic                ray_ready,

  output logic [SLICES-1:0]   slice_ray_valid,
  output logic [RAY_BITS-1:0] slice_ray_data,
  input  logic [SLICES-1:0]   slice_ray_credit,

  output logic                busy
);

  localparam int GROUP_RAYS = 8;

  logic [SLICES-1:0]          credit_return;
  logic [SLICES-1:0][6:0]     credit;
  logic [SLICES-1:0]          has_credit;
  logic [SLICES-1:0]          credit_home;
  logic [1:0]                 current;
  logic [2:0]                 group_count;
  logic                       send;
  logic                       group_end;
  logic                       switch_slice;
  logic [1:0]                 next_slice;
  logic                       clk_data;

  // Capture the returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_ray_credit;
    end
  end

  // Flag credits per slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign has_credit[slice]  = credit[slice] != '0;
    assign credit_home[slice] = credit[slice] == 7'(RAY_CREDITS);
  end

  // Send to the current slice while it has credits
  // No start delay is needed after reset: the pin register, the corridor stage
  // and this register already put the first ray in the fifth cycle, after the
  // slices' own two reset registers.
  assign ray_ready = has_credit[current];
  assign send      = ray_valid & ray_ready;

  // Count credits per slice
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        credit[slice] <= 7'(RAY_CREDITS);
      end else begin
        credit[slice] <= credit[slice] - 7'(send && current == 2'(slice)) + 7'(credit_return[slice]);
      end
    end
  end

  // Find the next slice that has credits
  always_comb begin
    next_slice = current;
    for (int offset = SLICES - 1; offset >= 1; offset--) begin
      if (has_credit[2'(current + 2'(offset))]) begin
        next_slice = 2'(current + 2'(offset));
      end
    end
  end

  // Move on after a group or when the slice runs dry
  assign group_end    = send && group_count == 3'(GROUP_RAYS - 1);
  assign switch_slice = group_end | ~has_credit[current];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current     <= '0;
      group_count <= '0;
    end else if (switch_slice) begin
      current     <= next_slice;
      group_count <= '0;
    end else if (send) begin
      group_count <= group_count + 3'd1;
    end
  end

  // Register the ray toward the slices
  // One data register serves all four slices; each slice has its own valid.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        slice_ray_valid[slice] <= 1'b0;
      end else begin
        slice_ray_valid[slice] <= send && current == 2'(slice);
      end
    end
  end

  vtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .clk_gated   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    slice_ray_data <= ray_data;
  end

  assign busy = ~&credit_home;

endmodule
