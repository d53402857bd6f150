// Empty cell exit

module vtu_cell_exit
  import vtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [RAY_ID_BITS-1:0] in_ray,
  input  ray_const_t             in_const,
  input  dda_state_t             in_state,
  input  logic [1:0]             in_level,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [RAY_ID_BITS-1:0] out_ray,
  output dda_state_t             out_state,
  output logic                   out_miss
);

  localparam logic [FIX_BITS-1:0] T_INF = '1;
  localparam int PRODUCT_BITS = 49;
  localparam int CROSS_SHIFT = POS_FRAC + INV_FRAC - T_FRAC;
  localparam int ADDEND_SHIFT = DIR_FRAC;
  localparam int AT_SHIFT = DIR_FRAC + POS_FRAC;
  localparam int AT_BITS = PRODUCT_BITS - AT_SHIFT;

  // Cell edge masks by level
  function automatic logic [COORD_BITS-1:0] cell_mask(input logic [1:0] level);
    case (level)
      2'd0:    return COORD_BITS'(7);
      2'd1:    return COORD_BITS'(63);
      default: return COORD_BITS'(1023);
    endcase
  endfunction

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

  // Clamp a product to a crossing time
  function automatic logic [FIX_BITS-1:0] crossing(input logic signed [PRODUCT_BITS-1:0] product);
    if (product[PRODUCT_BITS-1]) begin
      return '0;
    end
    if (product[PRODUCT_BITS-2:CROSS_SHIFT+FIX_BITS] != '0) begin
      return T_INF;
    end
    return product[CROSS_SHIFT+FIX_BITS-1:CROSS_SHIFT];
  endfunction

  // Second axis after the exit axis, and third
  function automatic logic [1:0] first_other(input logic [1:0] axis);
    return axis == 2'd0 ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] second_other(input logic [1:0] axis);
    return axis == 2'd2 ? 2'd1 : 2'd2;
  endfunction

  logic                              accept;
  logic                              hold;
  logic                              advance;
  logic                              shift;
  logic [1:0]                        phase;
  logic [1:0]                        face_phase;
  logic                              face_valid;
  logic                              exit_valid;
  logic                              state_valid;
  logic                              result_valid;
  logic                              result_done;

  // face stage: crossing times of the far faces
  logic                              clk_face;
  logic [RAY_ID_BITS-1:0]            face_ray;
  logic [2:0][FIX_BITS-1:0]          face_origin;
  logic [2:0][FIX_BITS-1:0]          face_inv;
  logic [2:0][FIX_BITS-1:0]          face_dir;
  logic [FIX_BITS-1:0]               face_t_end;
  logic [2:0][COORD_BITS-1:0]        face_voxel;
  logic [1:0]                        face_level;

  // exit stage: exit axis, then the coordinates on the other axes
  logic                              clk_exit;
  logic [RAY_ID_BITS-1:0]            exit_ray;
  logic [2:0][FIX_BITS-1:0]          exit_origin;
  logic [2:0][FIX_BITS-1:0]          exit_inv;
  logic [2:0][FIX_BITS-1:0]          exit_dir;
  logic [FIX_BITS-1:0]               exit_t_end;
  logic [2:0][COORD_BITS-1:0]        exit_voxel;
  logic [1:0]                        exit_level;
  logic                              clk_exit_result;
  logic [FIX_BITS-1:0]               exit_t;
  logic [1:0]                        exit_axis;
  logic                              exit_miss;
  logic [COORD_BITS-1:0]             exit_coord;
  logic [FIX_BITS-1:0]               exit_tmax;

  // state stage: crossing times at the new voxel
  logic                              clk_state;
  logic [RAY_ID_BITS-1:0]            state_ray;
  logic [1:0][FIX_BITS-1:0]          state_origin;
  logic [1:0][FIX_BITS-1:0]          state_inv;
  logic [1:0][COORD_BITS-1:0]        state_voxel;
  logic [1:0]                        state_level;
  logic [FIX_BITS-1:0]               state_t;
  logic [1:0]                        state_axis;
  logic                              state_miss;
  logic [COORD_BITS-1:0]             state_exit_coord;
  logic [FIX_BITS-1:0]               state_exit_tmax;
  logic                              clk_state_first;
  logic [COORD_BITS-1:0]             state_first_coord;
  logic                              clk_state_second;
  logic [COORD_BITS-1:0]             state_second_coord;
  logic [FIX_BITS-1:0]               state_first_tmax;

  // result stage
  logic                              clk_result;
  logic [RAY_ID_BITS-1:0]            result_ray;
  logic                              result_miss;
  logic [1:0]                        result_second_axis;
  logic                              result_second_flat;
  dda_state_t                        result_state;
  logic                              clk_result_tmax;
  logic [FIX_BITS-1:0]               result_second_tmax;

  // face multiplier
  logic                              face_load;
  logic [1:0]                        face_axis;
  logic [FIX_BITS-1:0]               face_axis_origin;
  logic [FIX_BITS-1:0]               face_axis_inv;
  logic [COORD_BITS-1:0]             face_axis_voxel;
  logic [COORD_BITS-1:0]             face_axis_mask;
  logic                              face_positive;
  logic [COORD_BITS:0]               face_plane;
  logic                              clk_cross_operand;
  logic                              cross_operand_valid;
  logic signed [FIX_BITS:0]          cross_a;
  logic [FIX_BITS-1:0]               cross_b;
  logic                              cross_product_valid;
  logic [PRODUCT_BITS-1:0]           cross_sum;
  logic [PRODUCT_BITS-1:0]           cross_carry;
  logic                              clk_cross_magnitude;
  logic                              cross_flat;
  logic [FIX_BITS-1:0]               cross_magnitude;
  logic signed [PRODUCT_BITS-1:0]    cross_product;
  logic signed [PRODUCT_BITS-1:0]    cross_beyond;
  logic                              clk_face_time;
  logic                              face_time_valid;
  logic [FIX_BITS-1:0]               face_time;
  logic [FIX_BITS-1:0]               face_next;
  logic                              clk_best;
  logic [FIX_BITS-1:0]               best_t;
  logic [1:0]                        best_axis;
  logic [FIX_BITS-1:0]               best_next;

  // exit decision
  logic [COORD_BITS-1:0]             exit_mask;
  logic                              exit_positive;
  logic [COORD_BITS:0]               exit_far;

  // walk multiplier
  logic                              walk_at_first;
  logic                              walk_at_second;
  logic                              walk_plane_first;
  logic                              walk_plane_second;
  logic                              walk_load;
  logic [1:0]                        at_axis;
  logic                              plane_role;
  logic [COORD_BITS-1:0]             walk_voxel;
  logic [COORD_BITS-1:0]             walk_mask;
  logic [FIX_BITS-1:0]               walk_origin;
  logic [FIX_BITS-1:0]               walk_inv;
  logic                              walk_positive;
  logic                              walk_negative;
  logic [COORD_BITS-1:0]             walk_corner;
  logic [COORD_BITS-1:0]             walk_last;
  logic [3:0][COORD_BITS-1:0]        walk_choices;
  logic [1:0]                        walk_choice;
  logic [COORD_BITS-1:0]             walk_coord;
  logic [3:0][FIX_BITS:0]            walk_planes;
  logic signed [FIX_BITS:0]          walk_plane;
  logic                              clk_walk_operand;
  logic                              walk_operand_valid;
  logic signed [FIX_BITS:0]          walk_a;
  logic [FIX_BITS-1:0]               walk_b;
  logic signed [FIX_BITS-1:0]        walk_addend;
  logic                              walk_product_valid;
  logic [PRODUCT_BITS-1:0]           walk_sum;
  logic [PRODUCT_BITS-1:0]           walk_carry;
  logic signed [PRODUCT_BITS-1:0]    walk_product;
  logic                              clk_at;
  logic signed [AT_BITS-1:0]         at_value;

  // Run the four stages in lockstep, one new skip every four cycles
  // A skip enters in phase 3 and every stage moves on at the end of phase 3. The
  // result stage is the only one that can refuse, so a full result stage holds
  // the whole unit in phase 3, which keeps the fixed schedule below intact.
  assign hold     = phase == 2'd3 && state_valid && result_valid;
  assign advance  = !hold;
  assign shift    = phase == 2'd3 && advance;
  assign in_ready = shift;
  assign accept   = in_valid && in_ready;

  // Count a second copy of the phase for the face multiplexers
  // The copy splits the load of several hundred select inputs between two flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= 2'd3;
      face_phase <= 2'd3;
    end else if (advance && (phase != 2'd3 || accept || face_valid || exit_valid || state_valid)) begin
      phase      <= phase + 2'd1;
      face_phase <= face_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      face_valid  <= 1'b0;
      exit_valid  <= 1'b0;
      state_valid <= 1'b0;
    end else if (shift) begin
      face_valid  <= accept;
      exit_valid  <= face_valid;
      state_valid <= exit_valid;
    end
  end

  // Offer the result once its last crossing time is in, a cycle after it enters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_done  <= 1'b0;
    end else if (shift && state_valid) begin
      result_valid <= 1'b1;
      result_done  <= 1'b0;
    end else if (out_valid && out_ready) begin
      result_valid <= 1'b0;
      result_done  <= 1'b0;
    end else if (result_valid && phase == 2'd0) begin
      result_done <= 1'b1;
    end
  end

  // Capture the skip
  vtu_clock_gate u_face_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_gated   (clk_face)
  );

  always_ff @(posedge clk_face) begin
    face_ray    <= in_ray;
    face_origin <= in_const.origin;
    face_inv    <= in_const.inv_dir;
    face_dir    <= in_const.dir;
    face_t_end  <= in_const.t_end;
    face_voxel  <= in_state.voxel;
    face_level  <= in_level;
  end

  // Pick the face of this cycle: x from the port, then y and z
  always_comb begin
    face_load        = accept || (face_valid && (face_phase == 2'd0 || face_phase == 2'd1));
    face_axis        = 2'(face_phase + 2'd1);
    face_axis_origin = face_origin[face_axis];
    face_axis_inv    = face_inv[face_axis];
    face_axis_voxel  = face_voxel[face_axis];
    face_axis_mask   = cell_mask(face_level);
    if (face_phase == 2'd3) begin
      face_axis_origin = in_const.origin[0];
      face_axis_inv    = in_const.inv_dir[0];
      face_axis_voxel  = in_state.voxel[0];
      face_axis_mask   = cell_mask(in_level);
    end
    face_positive = !face_axis_inv[FIX_BITS-1];
    face_plane    = {1'b0, face_axis_voxel & ~face_axis_mask};
    if (face_positive) begin
      face_plane = {1'b0, face_axis_voxel | face_axis_mask};
    end
  end

  // Multiply for the face crossings
  vtu_clock_gate u_cross_operand_gate (
    .clk         (clk),
    .enable      (advance && face_load),
    .test_enable (test_enable),
    .clk_gated   (clk_cross_operand)
  );

  always_ff @(posedge clk_cross_operand) begin
    cross_a <= plane_operand(face_plane, face_positive, face_axis_origin);
    cross_b <= face_axis_inv;
  end

  vtu_multiplier u_cross_multiplier (
    .clk           (clk),
    .test_enable   (test_enable),
    .enable        (advance && cross_operand_valid),
    .multiplicand  (cross_a),
    .multiplier    (cross_b),
    .addend        ('0),
    .product_sum   (cross_sum),
    .product_carry (cross_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_operand_valid <= 1'b0;
      cross_product_valid <= 1'b0;
      face_time_valid     <= 1'b0;
    end else if (advance) begin
      cross_operand_valid <= face_load;
      cross_product_valid <= cross_operand_valid;
      face_time_valid     <= cross_product_valid;
    end
  end

  // Add the face product, and the product one voxel beyond the face
  // One voxel past the face adds |inv| << 10 to the product, which gives the exit
  // axis its new crossing time without a third multiply.
  vtu_clock_gate u_cross_magnitude_gate (
    .clk         (clk),
    .enable      (advance && cross_operand_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_cross_magnitude)
  );

  always_ff @(posedge clk_cross_magnitude) begin
    cross_flat      <= cross_b == '0;
    cross_magnitude <= cross_b[FIX_BITS-1] ? -cross_b : cross_b;
  end

  always_comb begin
    cross_product = cross_sum + cross_carry;
    cross_beyond  = cross_sum + cross_carry + PRODUCT_BITS'({cross_magnitude, {POS_FRAC{1'b0}}});
  end

  vtu_clock_gate u_face_time_gate (
    .clk         (clk),
    .enable      (advance && cross_product_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_face_time)
  );

  always_ff @(posedge clk_face_time) begin
    face_time <= cross_flat ? T_INF : crossing(cross_product);
    face_next <= crossing(cross_beyond);
  end

  // Keep the earliest face, ties to the lower axis
  vtu_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (advance && face_time_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_best)
  );

  always_ff @(posedge clk_best) begin
    if (face_phase == 2'd2 || face_time < best_t) begin
      best_t    <= face_time;
      best_axis <= 2'(face_phase - 2'd2);
      best_next <= face_next;
    end
  end

  // Move the skip into the exit stage
  vtu_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (shift && face_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_exit)
  );

  always_ff @(posedge clk_exit) begin
    exit_ray    <= face_ray;
    exit_origin <= face_origin;
    exit_inv    <= face_inv;
    exit_dir    <= face_dir;
    exit_t_end  <= face_t_end;
    exit_voxel  <= face_voxel;
    exit_level  <= face_level;
  end

  // Step over the exit face and test the end of the ray
  always_comb begin
    exit_mask     = cell_mask(exit_level);
    exit_positive = !exit_inv[best_axis][FIX_BITS-1];
    exit_far      = {1'b0, exit_voxel[best_axis] & ~exit_mask} - (COORD_BITS+1)'(1);
    if (exit_positive) begin
      exit_far = {1'b0, exit_voxel[best_axis] | exit_mask} + (COORD_BITS+1)'(1);
    end
  end

  vtu_clock_gate u_exit_result_gate (
    .clk         (clk),
    .enable      (advance && exit_valid && phase == 2'd1),
    .test_enable (test_enable),
    .clk_gated   (clk_exit_result)
  );

  always_ff @(posedge clk_exit_result) begin
    exit_t     <= best_t;
    exit_axis  <= best_axis;
    exit_miss  <= best_t >= exit_t_end || exit_far[COORD_BITS];
    exit_coord <= exit_far[COORD_BITS-1:0];
    exit_tmax  <= best_next;
  end

  // Pick the walk operation of this cycle
  always_comb begin
    walk_at_first     = exit_valid && phase == 2'd1;
    walk_at_second    = exit_valid && phase == 2'd3;
    walk_plane_first  = state_valid && phase == 2'd0;
    walk_plane_second = state_valid && phase == 2'd2;
    walk_load         = walk_at_first || walk_at_second || walk_plane_first || walk_plane_second;
    at_axis           = walk_at_first ? first_other(best_axis) : second_other(exit_axis);
    plane_role        = phase[1];
  end

  // Clamp the coordinate to the cell, then keep it from going back
  // Every candidate gets its plane operand in parallel with the comparisons.
  always_comb begin
    walk_voxel    = state_voxel[plane_role];
    walk_mask     = cell_mask(state_level);
    walk_origin   = state_origin[plane_role];
    walk_inv      = state_inv[plane_role];
    walk_positive = !walk_inv[FIX_BITS-1] && walk_inv != '0;
    walk_negative = walk_inv[FIX_BITS-1];
    walk_corner   = walk_voxel & ~walk_mask;
    walk_last     = walk_voxel | walk_mask;
    walk_choices  = {walk_last, walk_corner, walk_voxel, at_value[COORD_BITS-1:0]};
    walk_choice   = 2'd0;
    if (walk_positive && at_value < $signed({{(AT_BITS-COORD_BITS){1'b0}}, walk_voxel})) begin
      walk_choice = 2'd1;
    end else if (walk_negative && at_value > $signed({{(AT_BITS-COORD_BITS){1'b0}}, walk_voxel})) begin
      walk_choice = 2'd1;
    end else if (at_value < $signed({{(AT_BITS-COORD_BITS){1'b0}}, walk_corner})) begin
      walk_choice = 2'd2;
    end else if (at_value > $signed({{(AT_BITS-COORD_BITS){1'b0}}, walk_last})) begin
      walk_choice = 2'd3;
    end
    for (int c = 0; c < 4; c++) begin
      walk_planes[c] = plane_operand({1'b0, walk_choices[c]}, walk_positive, walk_origin);
    end
    walk_coord = walk_choices[walk_choice];
    walk_plane = walk_planes[walk_choice];
  end

  // Multiply for the coordinates and the new crossing times
  vtu_clock_gate u_walk_operand_gate (
    .clk         (clk),
    .enable      (advance && walk_load),
    .test_enable (test_enable),
    .clk_gated   (clk_walk_operand)
  );

  always_ff @(posedge clk_walk_operand) begin
    if (walk_at_first || walk_at_second) begin
      walk_a      <= {1'b0, walk_at_first ? best_t : exit_t};
      walk_b      <= exit_dir[at_axis];
      walk_addend <= exit_origin[at_axis];
    end else begin
      walk_a      <= walk_plane;
      walk_b      <= walk_inv;
      walk_addend <= '0;
    end
  end

  vtu_multiplier u_walk_multiplier (
    .clk           (clk),
    .test_enable   (test_enable),
    .enable        (advance && walk_operand_valid),
    .multiplicand  (walk_a),
    .multiplier    (walk_b),
    .addend        (PRODUCT_BITS'(walk_addend) <<< ADDEND_SHIFT),
    .product_sum   (walk_sum),
    .product_carry (walk_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_operand_valid <= 1'b0;
      walk_product_valid <= 1'b0;
    end else if (advance) begin
      walk_operand_valid <= walk_load;
      walk_product_valid <= walk_operand_valid;
    end
  end

  assign walk_product = walk_sum + walk_carry;

  // Keep the coordinate products for the plane operations
  vtu_clock_gate u_at_gate (
    .clk         (clk),
    .enable      (advance && walk_product_valid && (phase == 2'd3 || phase == 2'd1)),
    .test_enable (test_enable),
    .clk_gated   (clk_at)
  );

  always_ff @(posedge clk_at) begin
    at_value <= walk_product[PRODUCT_BITS-1:AT_SHIFT];
  end

  // Move the skip into the state stage
  vtu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (shift && exit_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_state)
  );

  // Keep only the two other axes, in order
  always_ff @(posedge clk_state) begin
    state_ray        <= exit_ray;
    state_origin[0]  <= exit_origin[first_other(exit_axis)];
    state_origin[1]  <= exit_origin[second_other(exit_axis)];
    state_inv[0]     <= exit_inv[first_other(exit_axis)];
    state_inv[1]     <= exit_inv[second_other(exit_axis)];
    state_voxel[0]   <= exit_voxel[first_other(exit_axis)];
    state_voxel[1]   <= exit_voxel[second_other(exit_axis)];
    state_level      <= exit_level;
    state_t          <= exit_t;
    state_axis       <= exit_axis;
    state_miss       <= exit_miss;
    state_exit_coord <= exit_coord;
    state_exit_tmax  <= exit_tmax;
  end

  // Keep the new coordinates and the first new crossing time
  vtu_clock_gate u_state_first_gate (
    .clk         (clk),
    .enable      (advance && walk_plane_first),
    .test_enable (test_enable),
    .clk_gated   (clk_state_first)
  );

  always_ff @(posedge clk_state_first) begin
    state_first_coord <= walk_coord;
  end

  vtu_clock_gate u_state_second_gate (
    .clk         (clk),
    .enable      (advance && walk_plane_second),
    .test_enable (test_enable),
    .clk_gated   (clk_state_second)
  );

  always_ff @(posedge clk_state_second) begin
    state_second_coord <= walk_coord;
    state_first_tmax   <= state_inv[0] == '0 ? T_INF : crossing(walk_product);
  end

  // Assemble the new voxel and its crossing times
  vtu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (shift && state_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result_ray                                      <= state_ray;
    result_miss                                     <= state_miss;
    result_second_axis                              <= second_other(state_axis);
    result_second_flat                              <= state_inv[1] == '0;
    result_state.t                                  <= state_t;
    result_state.voxel[state_axis]                  <= state_exit_coord;
    result_state.voxel[first_other(state_axis)]     <= state_first_coord;
    result_state.voxel[second_other(state_axis)]    <= state_second_coord;
    result_state.tmax[state_axis]                   <= state_exit_tmax;
    result_state.tmax[first_other(state_axis)]      <= state_first_tmax;
  end

  // Take the last crossing time as the result stage starts
  vtu_clock_gate u_result_tmax_gate (
    .clk         (clk),
    .enable      (advance && walk_product_valid && phase == 2'd0),
    .test_enable (test_enable),
    .clk_gated   (clk_result_tmax)
  );

  always_ff @(posedge clk_result_tmax) begin
    result_second_tmax <= result_second_flat ? T_INF : crossing(walk_product);
  end

  always_comb begin
    out_state                          = result_state;
    out_state.tmax[result_second_axis] = result_second_tmax;
  end

  assign out_valid = result_valid && result_done;
  assign out_ray   = result_ray;
  assign out_miss  = result_miss;

endmodule
