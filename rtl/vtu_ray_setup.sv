// Ray setup

module vtu_ray_setup
  import vtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [RAY_ID_BITS-1:0] in_ray,
  input  logic [RAY_BITS-1:0]    in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [RAY_ID_BITS-1:0] out_ray,
  output ray_const_t             out_const,
  output dda_state_t             out_state,
  output logic                   out_miss
);

  localparam logic [FIX_BITS-1:0]   T_INF = '1;
  localparam logic [COORD_BITS-1:0] COORD_LAST = '1;
  localparam int PRODUCT_BITS = 49;
  localparam int CROSS_SHIFT = POS_FRAC + INV_FRAC - T_FRAC;
  localparam int ADDEND_SHIFT = DIR_FRAC;
  localparam int AT_SHIFT = DIR_FRAC + POS_FRAC;
  localparam int AT_BITS = PRODUCT_BITS - AT_SHIFT;

  // schedule, in cycles after the ray is taken
  localparam logic [4:0] STEP_CLIP = 5'd0;
  localparam logic [4:0] STEP_CLIP_RESULT = 5'd2;
  localparam logic [4:0] STEP_CLIP_UPDATE = 5'd3;
  localparam logic [4:0] STEP_MISS = 5'd9;
  localparam logic [4:0] STEP_WALK = 5'd12;
  localparam logic [4:0] STEP_WALK_RESULT = 5'd14;
  localparam logic [4:0] STEP_PLANE = 5'd15;
  localparam logic [4:0] STEP_PLANE_RESULT = 5'd17;
  localparam logic [4:0] STEP_DONE = 5'd20;

  // Plane in index space less the origin
  // Only the bits above the fraction are added; the fraction is the origin's negated.
  function automatic logic signed [FIX_BITS:0] plane_operand(input logic [COORD_BITS:0] plane,
                                                             input logic carry,
                                                             input logic [FIX_BITS-1:0] origin);
    logic [FIX_BITS-POS_FRAC:0] high;
    high = {2'b00, plane} + ~{origin[FIX_BITS-1], origin[FIX_BITS-1:POS_FRAC]}
         + (FIX_BITS-POS_FRAC+1)'(carry) + (FIX_BITS-POS_FRAC+1)'(origin[POS_FRAC-1:0] == '0);
    return {high, -origin[POS_FRAC-1:0]};
  endfunction

  logic                            accept;
  logic                            busy;
  logic [4:0]                      step;
  logic [4:0]                      next_step;
  logic                            walk_window;
  logic                            near_plane;
  logic [2:0]                      divider_busy;
  logic [2:0][FIX_BITS-1:0]        dir;

  logic                            clk_ray;
  logic [RAY_ID_BITS-1:0]          ray;
  logic [TAG_BITS-1:0]             tag;
  logic [2:0][FIX_BITS-1:0]        origin;
  logic [2:0][FIX_BITS-1:0]        inv_dir;
  logic [FIX_BITS-1:0]             t_max;
  logic [2:0]                      positive;
  logic [2:0]                      flat;
  logic [2:0]                      outside;

  logic                            clip_step;
  logic                            walk_step;
  logic                            plane_step;
  logic                            operand_load;
  logic [1:0]                      operand_axis;
  logic [COORD_BITS:0]             plane;
  logic                            plane_carry;
  logic signed [FIX_BITS:0]        next_a;
  logic signed [FIX_BITS-1:0]      next_b;
  logic signed [FIX_BITS-1:0]      next_addend;

  logic                            clk_operand;
  logic                            operand_valid;
  logic signed [FIX_BITS:0]        operand_a;
  logic signed [FIX_BITS-1:0]      operand_b;
  logic signed [FIX_BITS-1:0]      operand_addend;
  logic [PRODUCT_BITS-1:0]         product_sum;
  logic [PRODUCT_BITS-1:0]         product_carry;
  logic signed [PRODUCT_BITS-1:0]  product;
  logic [FIX_BITS-1:0]             cross_value;
  logic signed [AT_BITS-1:0]       at_value;
  logic [COORD_BITS-1:0]           voxel_value;

  logic                            clip_result;
  logic                            clip_update;
  logic                            far_plane;
  logic [1:0]                      update_axis;
  logic                            clk_clip_time;
  logic [FIX_BITS-1:0]             clip_time;
  logic                            walk_result;
  logic                            plane_result;
  logic [1:0]                      result_axis;
  logic                            clk_clip;
  logic [FIX_BITS-1:0]             t_in;
  logic [FIX_BITS-1:0]             t_end;
  logic [2:0]                      entry_axis;
  logic                            miss;
  logic                            clk_voxel;
  logic [2:0][COORD_BITS-1:0]      voxel;
  logic                            clk_tmax;
  logic [2:0][FIX_BITS-1:0]        tmax;

  // Hold one ray from its transfer to its result
  assign in_ready = !busy;
  assign accept   = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (out_valid && out_ready) begin
      busy <= 1'b0;
    end
  end

  // Count the schedule, waiting at the walk for the directions
  always_comb begin
    next_step = step;
    if (accept) begin
      next_step = STEP_CLIP;
    end else if (busy && step != STEP_DONE && !(step == STEP_WALK && divider_busy != '0)) begin
      next_step = step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= next_step;
    end
  end

  // Decode the next operation a cycle ahead
  // The operand multiplexers and the plane adder fill the cycle, so they take
  // registered selects rather than a decode of the step count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_step    <= 1'b0;
      walk_window  <= 1'b0;
      plane_step   <= 1'b0;
      operand_axis <= 2'd0;
      near_plane   <= 1'b0;
    end else begin
      clip_step    <= (accept || busy) && next_step < STEP_CLIP + 5'd6;
      walk_window  <= busy && next_step >= STEP_WALK && next_step < STEP_WALK + 5'd3;
      plane_step   <= busy && next_step >= STEP_PLANE && next_step < STEP_PLANE + 5'd3;
      operand_axis <= 2'd0;
      near_plane   <= !next_step[0];
      if (next_step < STEP_CLIP + 5'd6) begin
        operand_axis <= next_step[2:1];
      end else if (next_step < STEP_WALK + 5'd3) begin
        operand_axis <= 2'(next_step - STEP_WALK);
      end else begin
        operand_axis <= 2'(next_step - STEP_PLANE);
      end
    end
  end

  assign out_valid = busy && step == STEP_DONE;

  // Capture the ray
  vtu_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_gated   (clk_ray)
  );

  always_ff @(posedge clk_ray) begin
    ray     <= in_ray;
    tag     <= in_data[RAY_TAG_LSB +: TAG_BITS];
    origin  <= in_data[RAY_ORIGIN_LSB +: 3*FIX_BITS];
    inv_dir <= in_data[RAY_INV_DIR_LSB +: 3*FIX_BITS];
    t_max   <= in_data[RAY_TMAX_LSB +: FIX_BITS];
  end

  // Classify each axis
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      flat[a]     = inv_dir[a] == '0;
      positive[a] = !inv_dir[a][FIX_BITS-1] && !flat[a];
      outside[a]  = flat[a] && (origin[a][FIX_BITS-1] || origin[a] >= FIX_BITS'(1 << (COORD_BITS + POS_FRAC)));
    end
  end

  // Recover the directions
  for (genvar a = 0; a < 3; a++) begin : g_divider
    vtu_divider u_divider (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .start       (accept),
      .inv_dir     (in_data[RAY_INV_DIR_LSB + a*FIX_BITS +: FIX_BITS]),
      .busy        (divider_busy[a]),
      .dir         (dir[a])
    );
  end

  // Pick the operation of this cycle
  assign walk_step    = walk_window && divider_busy == '0;
  assign operand_load = clip_step || walk_step || plane_step;

  // Form the operands: a crossing, a voxel coordinate or a plane after the voxel
  always_comb begin
    plane       = {1'b0, voxel[operand_axis]};
    plane_carry = positive[operand_axis];
    next_a      = '0;
    next_b      = inv_dir[operand_axis];
    next_addend = '0;
    if (clip_step) begin
      plane       = (near_plane != positive[operand_axis]) ? (COORD_BITS+1)'(1 << COORD_BITS) : '0;
      plane_carry = 1'b0;
    end
    if (walk_step) begin
      next_a      = {1'b0, t_in};
      next_b      = dir[operand_axis];
      next_addend = origin[operand_axis];
    end else begin
      next_a = plane_operand(plane, plane_carry, origin[operand_axis]);
    end
  end

  // Multiply to carry-save rows, then add them in the cycle that uses the product
  vtu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .clk_gated   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_a      <= next_a;
    operand_b      <= next_b;
    operand_addend <= next_addend;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
    end
  end

  vtu_multiplier u_multiplier (
    .clk           (clk),
    .test_enable   (test_enable),
    .enable        (operand_valid),
    .multiplicand  (operand_a),
    .multiplier    (operand_b),
    .addend        (PRODUCT_BITS'(operand_addend) <<< ADDEND_SHIFT),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  assign product = product_sum + product_carry;

  // Clamp the crossing time and the voxel coordinate
  always_comb begin
    at_value = product[PRODUCT_BITS-1:AT_SHIFT];
    if (product[PRODUCT_BITS-1]) begin
      cross_value = '0;
    end else if (product[PRODUCT_BITS-2:CROSS_SHIFT+FIX_BITS] != '0) begin
      cross_value = T_INF;
    end else begin
      cross_value = product[CROSS_SHIFT+FIX_BITS-1:CROSS_SHIFT];
    end
    if (at_value[AT_BITS-1]) begin
      voxel_value = '0;
    end else if (at_value[AT_BITS-2:COORD_BITS] != '0) begin
      voxel_value = COORD_LAST;
    end else begin
      voxel_value = at_value[COORD_BITS-1:0];
    end
  end

  // Route the product of this cycle
  always_comb begin
    clip_result  = busy && step >= STEP_CLIP_RESULT && step < STEP_CLIP_RESULT + 5'd6;
    clip_update  = busy && step >= STEP_CLIP_UPDATE && step < STEP_CLIP_UPDATE + 5'd6;
    walk_result  = busy && step >= STEP_WALK_RESULT && step < STEP_WALK_RESULT + 5'd3;
    plane_result = busy && step >= STEP_PLANE_RESULT && step < STEP_PLANE_RESULT + 5'd3;
    update_axis  = 2'((step - STEP_CLIP_UPDATE) >> 1);
    far_plane    = !step[0];
    result_axis  = 2'd0;
    if (walk_result) begin
      result_axis = 2'(step - STEP_WALK_RESULT);
    end else if (plane_result) begin
      result_axis = 2'(step - STEP_PLANE_RESULT);
    end
  end

  // Register each crossing of the volume's faces
  vtu_clock_gate u_clip_time_gate (
    .clk         (clk),
    .enable      (clip_result),
    .test_enable (test_enable),
    .clk_gated   (clk_clip_time)
  );

  always_ff @(posedge clk_clip_time) begin
    clip_time <= cross_value;
  end

  // Clip the t range to the volume, axis by axis
  vtu_clock_gate u_clip_gate (
    .clk         (clk),
    .enable      (accept || clip_update),
    .test_enable (test_enable),
    .clk_gated   (clk_clip)
  );

  always_ff @(posedge clk_clip) begin
    if (accept) begin
      t_in       <= in_data[RAY_TMIN_LSB +: FIX_BITS];
      t_end      <= in_data[RAY_TMAX_LSB +: FIX_BITS];
      entry_axis <= '0;
    end else if (!flat[update_axis]) begin
      if (!far_plane && clip_time > t_in) begin
        t_in       <= clip_time;
        entry_axis <= 3'(1 << update_axis);
      end
      if (far_plane && clip_time < t_end) begin
        t_end <= clip_time;
      end
    end
  end

  // Decide the miss once the range is final
  always_ff @(posedge clk) begin
    if (busy && step == STEP_MISS) begin
      miss <= outside != '0 || t_in >= t_end;
    end
  end

  // Place the first voxel
  vtu_clock_gate u_voxel_gate (
    .clk         (clk),
    .enable      (walk_result),
    .test_enable (test_enable),
    .clk_gated   (clk_voxel)
  );

  always_ff @(posedge clk_voxel) begin
    if (entry_axis[result_axis]) begin
      voxel[result_axis] <= positive[result_axis] ? '0 : COORD_LAST;
    end else begin
      voxel[result_axis] <= voxel_value;
    end
  end

  // Set the crossing times after the first voxel
  vtu_clock_gate u_tmax_gate (
    .clk         (clk),
    .enable      (plane_result),
    .test_enable (test_enable),
    .clk_gated   (clk_tmax)
  );

  always_ff @(posedge clk_tmax) begin
    tmax[result_axis] <= flat[result_axis] ? T_INF : cross_value;
  end

  // Drive the record
  assign out_ray           = ray;
  assign out_miss          = miss;
  assign out_const.t_max   = t_max;
  assign out_const.t_end   = t_end;
  assign out_const.dir     = dir;
  assign out_const.inv_dir = inv_dir;
  assign out_const.origin  = origin;
  assign out_const.tag     = tag;
  assign out_state.t       = t_in;
  assign out_state.tmax    = tmax;
  assign out_state.voxel   = voxel;

endmodule
