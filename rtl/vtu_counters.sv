// Performance counters and status

module vtu_counters
  import vtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 ray_accepted,
  input  logic                 record_sent,
  input  logic                 fetch_sent,
  input  logic [SLICES*3-1:0]  slice_steps,
  input  logic [SLICES-1:0]    slice_busy,

  input  logic                 ray_port_busy,
  input  logic                 dispatch_busy,
  input  logic                 hit_busy,
  input  logic                 fetch_busy,

  input  logic                 snapshot,
  input  logic [2:0]           select,
  output logic [47:0]          value,
  output logic                 idle
);

  localparam int COUNTERS = 5;
  localparam int CYCLES = 0;
  localparam int STEPS = 1;
  localparam int RAYS = 2;
  localparam int RECORDS = 3;
  localparam int FETCHES = 4;

  logic [SLICES-1:0][2:0]        steps;
  logic [SLICES-1:0]             busy;
  logic [4:0]                    step_sum;
  logic [COUNTERS-1:0]           count_enable;
  logic [COUNTERS-1:0][47:0]     increment;
  logic [COUNTERS-1:0][47:0]     count;
  logic [COUNTERS-1:0][47:0]     held;
  logic [COUNTERS-1:0]           clk_count;
  logic                          clk_held;

  // Capture the slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= '0;
      busy  <= '0;
    end else begin
      steps <= slice_steps;
      busy  <= slice_busy;
    end
  end

  // Add the four step counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_sum <= '0;
    end else begin
      step_sum <= 5'(steps[0]) + 5'(steps[1]) + 5'(steps[2]) + 5'(steps[3]);
    end
  end

  // Select the increments
  assign count_enable[CYCLES]  = 1'b1;
  assign count_enable[STEPS]   = step_sum != '0;
  assign count_enable[RAYS]    = ray_accepted;
  assign count_enable[RECORDS] = record_sent;
  assign count_enable[FETCHES] = fetch_sent;

  assign increment[CYCLES]  = 48'd1;
  assign increment[STEPS]   = 48'(step_sum);
  assign increment[RAYS]    = 48'd1;
  assign increment[RECORDS] = 48'd1;
  assign increment[FETCHES] = 48'd1;

  // Count from the end of the core reset
  // The gate opens during reset so that each counter clears. The cycle
  // counter loads every cycle, so it takes the core clock without a gate.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    if (index == CYCLES) begin : g_free
      assign clk_count[index] = clk;
    end else begin : g_gated
      vtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable[index] | ~rst_n),
        .test_enable (test_enable),
        .clk_gated   (clk_count[index])
      );
    end

    logic [47:0] stored;
    logic [5:0]  low_sum;
    logic [42:0] high_next;

    // Add the increment below bit 5 and choose the upper bits by its carry
    // The upper increment starts from the stored count alone, so the step sum
    // reaches only the low bits and the select of the upper bits.
    assign low_sum   = {1'b0, stored[4:0]} + {1'b0, increment[index][4:0]};
    assign high_next = stored[47:5] + 43'd1;

    always_ff @(posedge clk_count[index]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {low_sum[5] ? high_next : stored[47:5], low_sum[4:0]};
      end
    end

    assign count[index] = stored;
  end

  // Copy all counters on a snapshot
  vtu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (snapshot | ~rst_n),
    .test_enable (test_enable),
    .clk_gated   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= count;
    end
  end

  // Select a snapshot for the register block
  always_comb begin
    case (select)
      3'd0:    value = held[CYCLES];
      3'd1:    value = held[STEPS];
      3'd2:    value = held[RAYS];
      3'd3:    value = held[RECORDS];
      default: value = held[FETCHES];
    endcase
  end

  // Register the idle flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(ray_port_busy | dispatch_busy | hit_busy | fetch_busy | (|busy));
    end
  end

endmodule
