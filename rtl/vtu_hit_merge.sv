// Hit record merge

module vtu_hit_merge
  import vtu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic [SLICES-1:0]                slice_hit_valid,
  input  logic [SLICES-1:0][HIT_BITS-1:0]  slice_hit_data,
  output logic [SLICES-1:0]                slice_hit_credit,

  output logic                             record_valid,
  output logic [HIT_BITS-1:0]              record_data,
  input  logic                             record_space,

  output logic                             busy
);

  logic [HIT_BITS-1:0]                              entry [SLICES][HIT_CREDITS];
  logic [SLICES-1:0][HIT_CREDITS-1:0]               clk_entry;
  logic [SLICES-1:0][1:0]                           write_pointer;
  logic [SLICES-1:0][1:0]                           read_pointer;
  logic [SLICES-1:0][2:0]                           count;
  logic [SLICES-1:0]                                waiting;
  logic [SLICES-1:0]                                pop;
  logic [1:0]                                       last;
  logic [1:0]                                       chosen;
  logic                                             any_waiting;

  // Buffer each slice's records in arrival order
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar index = 0; index < HIT_CREDITS; index++) begin : g_entry
      vtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_hit_valid[slice] && write_pointer[slice] == 2'(index)),
        .test_enable (test_enable),
        .clk_gated   (clk_entry[slice][index])
      );

      logic [HIT_BITS-1:0] stored;

      always_ff @(posedge clk_entry[slice][index]) begin
        stored <= slice_hit_data[slice];
      end

      assign entry[slice][index] = stored;
    end

    assign waiting[slice] = count[slice] != '0;
    assign pop[slice]     = record_valid && chosen == 2'(slice);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[slice]    <= '0;
        read_pointer[slice]     <= '0;
        count[slice]            <= '0;
        slice_hit_credit[slice] <= 1'b0;
      end else begin
        write_pointer[slice]    <= write_pointer[slice] + 2'(slice_hit_valid[slice]);
        read_pointer[slice]     <= read_pointer[slice] + 2'(pop[slice]);
        count[slice]            <= count[slice] + 3'(slice_hit_valid[slice]) - 3'(pop[slice]);
        slice_hit_credit[slice] <= pop[slice];
      end
    end
  end

  // Choose the next waiting slice after the last one served
  always_comb begin
    chosen = last;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (waiting[2'(last + 2'(offset))]) begin
        chosen = 2'(last + 2'(offset));
      end
    end
  end

  assign any_waiting  = |waiting;
  assign record_valid = any_waiting & record_space;
  assign record_data  = entry[chosen][read_pointer[chosen]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (record_valid) begin
      last <= chosen;
    end
  end

  assign busy = any_waiting;

endmodule
