// Traversal arithmetic stimulus

package vtu_math_stimulus;
  import vtu_pkg::*;
  import vtu_math_model::*;

  localparam int FACE = 1 << 22;
  localparam int UNIT = 1 << 12;

  // Pack a ray record
  function automatic logic [RAY_BITS-1:0] pack(input int ox, input int oy, input int oz, input int ix,
                                                input int iy, input int iz, input int t_min,
                                                input int t_max);
    logic [RAY_BITS-1:0] data;
    data                                           = '0;
    data[RAY_TAG_LSB +: TAG_BITS]                  = TAG_BITS'($urandom());
    data[RAY_ORIGIN_LSB + 0*FIX_BITS +: FIX_BITS]  = FIX_BITS'(ox);
    data[RAY_ORIGIN_LSB + 1*FIX_BITS +: FIX_BITS]  = FIX_BITS'(oy);
    data[RAY_ORIGIN_LSB + 2*FIX_BITS +: FIX_BITS]  = FIX_BITS'(oz);
    data[RAY_INV_DIR_LSB + 0*FIX_BITS +: FIX_BITS] = FIX_BITS'(ix);
    data[RAY_INV_DIR_LSB + 1*FIX_BITS +: FIX_BITS] = FIX_BITS'(iy);
    data[RAY_INV_DIR_LSB + 2*FIX_BITS +: FIX_BITS] = FIX_BITS'(iz);
    data[RAY_TMIN_LSB +: FIX_BITS]                 = FIX_BITS'(t_min);
    data[RAY_TMAX_LSB +: FIX_BITS]                 = FIX_BITS'(t_max);
    return data;
  endfunction

  // Draw a component of each kind
  function automatic int random_origin();
    int exact [8] = '{0, -1, FACE - 1, FACE, FACE + 1, -(1 << 23), (1 << 23) - 1, FACE / 2};
    case ($urandom_range(0, 4))
      0:       return $urandom_range(0, FACE - 1);
      1:       return ($urandom_range(0, 1) ? FACE : 0) + $urandom_range(0, 6000) - 3000;
      2:       return $signed(FIX_BITS'($urandom()));
      3:       return exact[$urandom_range(0, 7)];
      default: return $urandom_range(0, 1) ? FACE + $urandom_range(0, FACE - 1) : -$urandom_range(1, 1 << 23);
    endcase
  endfunction

  function automatic int random_inv();
    int exact [11] = '{1, -1, 512, -512, 513, -513, (1 << 23) - 1, -(1 << 23), -(1 << 23) + 1, UNIT, -UNIT};
    int magnitude;
    case ($urandom_range(0, 6))
      0:       return 0;
      1:       magnitude = $urandom_range(1, 600);
      2:       magnitude = $urandom_range(600, 1 << 16);
      3:       magnitude = $urandom_range(1 << 16, (1 << 23) - 1);
      4:       return exact[$urandom_range(0, 10)];
      5:       return $signed(FIX_BITS'($urandom()));
      default: magnitude = $urandom_range(UNIT / 4, UNIT * 4);
    endcase
    return $urandom_range(0, 1) ? magnitude : -magnitude;
  endfunction

  function automatic int random_time(input bit upper);
    case ($urandom_range(0, 3))
      0:       return upper ? int'(T_INF) : 0;
      1:       return $urandom_range(0, 1 << 14);
      2:       return $urandom_range(0, int'(T_INF));
      default: return upper ? int'(T_INF) - $urandom_range(0, 1 << 16) : $urandom_range(0, 1 << 10);
    endcase
  endfunction

  // Aim a ray from anywhere near the volume at a point inside it
  function automatic logic [RAY_BITS-1:0] aimed();
    real from [3];
    real to [3];
    real span;
    int  origin [3];
    int  inv [3];
    span = real'($urandom_range(64, 8192));
    for (int a = 0; a < 3; a++) begin
      from[a]   = real'($urandom_range(0, 12288)) - 4096.0;
      to[a]     = real'($urandom_range(0, 4095)) + 0.5;
      origin[a] = int'(from[a] * 1024.0);
      inv[a]    = 0;
      if ($urandom_range(0, 7) != 0 && to[a] != from[a]) begin
        inv[a] = int'(4096.0 * span / (to[a] - from[a]));
      end
      if (inv[a] > (1 << 23) - 1 || inv[a] < -(1 << 23)) begin
        inv[a] = 0;
      end
    end
    return pack(origin[0], origin[1], origin[2], inv[0], inv[1], inv[2], random_time(0) >> 4,
                $urandom_range(0, 3) == 0 ? random_time(1) : int'(T_INF));
  endfunction

  // A ray of random components
  function automatic logic [RAY_BITS-1:0] scattered();
    return pack(random_origin(), random_origin(), random_origin(), random_inv(), random_inv(), random_inv(),
                random_time(0), random_time(1));
  endfunction

  // A coordinate at a cell or volume face, or anywhere
  function automatic logic [COORD_BITS-1:0] random_coord();
    int faces [12] = '{0, 1, 7, 8, 63, 64, 1023, 1024, 3072, 4032, 4088, 4095};
    if ($urandom_range(0, 2) == 0) begin
      return COORD_BITS'(faces[$urandom_range(0, 11)]);
    end
    return COORD_BITS'($urandom());
  endfunction

endpackage
