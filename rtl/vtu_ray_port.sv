// Ray and hit port

module vtu_ray_port
  import vtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                ray_valid,
  output logic                ray_ready,
  input  logic [RAY_BITS-1:0] ray_data,

  output logic                hit_valid,
  input  logic                hit_ready,
  output logic [HIT_BITS-1:0] hit_data,

  output logic                ray_out_valid,
  output logic [RAY_BITS-1:0] ray_out_data,
  input  logic                ray_out_ready,

  input  logic                record_valid,
  input  logic [HIT_BITS-1:0] record_data,
  output logic                record_space,

  output logic                ray_accepted,
  output logic                record_sent,
  output logic                busy
);

  logic                       ray_take;
  logic                       input_valid;
  logic [RAY_BITS-1:0]        input_data;
  logic                       skid_valid;
  logic [RAY_BITS-1:0]        skid_data;
  logic                       input_pop;
  logic                       input_load;
  logic                       skid_load;
  logic                       input_valid_next;
  logic                       skid_valid_next;
  logic                       clk_input;
  logic                       clk_skid;
  logic                       stage_load;
  logic                       clk_stage;

  logic [1:0][HIT_BITS-1:0]   record_entry;
  logic [1:0]                 clk_record;
  logic                       record_write_pointer;
  logic                       record_read_pointer;
  logic [1:0]                 record_count;
  logic                       record_push;
  logic                       record_pop;
  logic                       hit_load;
  logic                       clk_hit;

  // Accept a ray against the registered ready
  assign ray_take = ray_valid & ray_ready;

  // Move the head into the corridor stage
  assign stage_load = ~ray_out_valid | ray_out_ready;
  assign input_pop  = input_valid & stage_load;

  // Fill the head first and the skid entry behind it
  assign input_load = (ray_take & (~input_valid | input_pop)) | (input_pop & skid_valid);
  assign skid_load  = ray_take & input_valid & ~input_pop;

  assign input_valid_next = input_load | (input_valid & ~input_pop);
  assign skid_valid_next  = skid_load | (skid_valid & ~input_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      skid_valid    <= 1'b0;
      ray_ready     <= 1'b0;
      ray_out_valid <= 1'b0;
      ray_accepted  <= 1'b0;
    end else begin
      input_valid   <= input_valid_next;
      skid_valid    <= skid_valid_next;
      ray_ready     <= ~skid_valid_next;
      ray_accepted  <= ray_take;
      if (stage_load) begin
        ray_out_valid <= input_valid;
      end
    end
  end

  // Register the ray at the pins
  vtu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_enable),
    .clk_gated   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    input_data <= skid_valid ? skid_data : ray_data;
  end

  vtu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .clk_gated   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_data <= ray_data;
  end

  // Carry the ray along the corridor
  vtu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (input_pop),
    .test_enable (test_enable),
    .clk_gated   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    ray_out_data <= input_data;
  end

  // Queue records in the corridor stage
  // Space is offered from the registered count, so the hit merge never waits
  // on hit_ready, and two entries keep one record per cycle flowing.
  assign record_space = record_count != 2'd2;
  assign record_push  = record_valid;
  assign hit_load     = hit_ready | ~hit_valid;
  assign record_pop   = hit_load & (record_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_pointer <= 1'b0;
      record_read_pointer  <= 1'b0;
      record_count         <= '0;
    end else begin
      record_write_pointer <= record_write_pointer ^ record_push;
      record_read_pointer  <= record_read_pointer ^ record_pop;
      record_count         <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_record
    vtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push && record_write_pointer == 1'(entry)),
      .test_enable (test_enable),
      .clk_gated   (clk_record[entry])
    );

    logic [HIT_BITS-1:0] stored;

    always_ff @(posedge clk_record[entry]) begin
      stored <= record_data;
    end

    assign record_entry[entry] = stored;
  end

  // Load the hit register straight from hit_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid   <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= hit_valid & hit_ready;
      if (hit_load) begin
        hit_valid <= record_count != 2'd0;
      end
    end
  end

  vtu_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (record_pop),
    .test_enable (test_enable),
    .clk_gated   (clk_hit)
  );

  always_ff @(posedge clk_hit) begin
    hit_data <= record_entry[record_read_pointer];
  end

  // Report rays and records held here
  assign busy = input_valid | skid_valid | ray_out_valid | (record_count != 2'd0) | hit_valid;

endmodule
