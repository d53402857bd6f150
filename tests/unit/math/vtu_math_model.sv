// Traversal arithmetic reference

package vtu_math_model;
  import vtu_pkg::*;

  localparam longint T_INF = (longint'(1) << 24) - 1;
  localparam longint DIR_LIMIT = (longint'(1) << 23) - 1;

  // Field of a ray as a signed or unsigned integer
  function automatic longint signed_field(input logic [FIX_BITS-1:0] bits);
    return longint'($signed(bits));
  endfunction

  function automatic longint unsigned_field(input logic [FIX_BITS-1:0] bits);
    return longint'({40'b0, bits});
  endfunction

  function automatic longint clamp(input longint x, input longint lo, input longint hi);
    if (x < lo) begin
      return lo;
    end
    if (x > hi) begin
      return hi;
    end
    return x;
  endfunction

  // cross_time(P, a) for inv not 0
  function automatic longint cross_time(input longint plane, input longint origin, input longint inv);
    return clamp((((plane << 10) - origin) * inv) >>> 12, 0, T_INF);
  endfunction

  // d[a]
  function automatic longint direction(input longint inv);
    longint magnitude;
    longint quotient;
    if (inv == 0) begin
      return 0;
    end
    magnitude = inv < 0 ? -inv : inv;
    quotient  = (longint'(1) << 32) / magnitude;
    if (quotient > DIR_LIMIT) begin
      quotient = DIR_LIMIT;
    end
    return inv < 0 ? -quotient : quotient;
  endfunction

  // at(t, a)
  function automatic longint at(input longint t, input longint dir, input longint origin);
    return (origin + ((t * dir) >>> 20)) >>> 10;
  endfunction

  // tmax[a] of the DDA state at coordinate v
  function automatic longint tmax_at(input longint v, input longint origin, input longint inv);
    if (inv > 0) begin
      return cross_time(v + 1, origin, inv);
    end
    if (inv < 0) begin
      return cross_time(v, origin, inv);
    end
    return T_INF;
  endfunction

  // Setup of a ray
  function automatic void setup(input logic [RAY_BITS-1:0] data, output ray_const_t ray_const,
                                output dda_state_t state, output bit miss);
    longint origin [3];
    longint inv [3];
    longint dir [3];
    longint t_in;
    longint t_end;
    int     entry;
    longint near;
    longint far;
    longint v;

    for (int a = 0; a < 3; a++) begin
      origin[a] = signed_field(data[RAY_ORIGIN_LSB + a*FIX_BITS +: FIX_BITS]);
      inv[a]    = signed_field(data[RAY_INV_DIR_LSB + a*FIX_BITS +: FIX_BITS]);
      dir[a]    = direction(inv[a]);
    end
    t_in  = unsigned_field(data[RAY_TMIN_LSB +: FIX_BITS]);
    t_end = unsigned_field(data[RAY_TMAX_LSB +: FIX_BITS]);
    entry = -1;
    miss  = 0;

    for (int a = 0; a < 3; a++) begin
      if (inv[a] == 0) begin
        if (origin[a] < 0 || origin[a] >= (longint'(4096) << 10)) begin
          miss = 1;
        end
      end else begin
        near = inv[a] > 0 ? 0 : 4096;
        far  = inv[a] > 0 ? 4096 : 0;
        if (cross_time(near, origin[a], inv[a]) > t_in) begin
          t_in  = cross_time(near, origin[a], inv[a]);
          entry = a;
        end
        if (cross_time(far, origin[a], inv[a]) < t_end) begin
          t_end = cross_time(far, origin[a], inv[a]);
        end
      end
    end
    if (t_in >= t_end) begin
      miss = 1;
    end

    ray_const.t_max   = data[RAY_TMAX_LSB +: FIX_BITS];
    ray_const.t_end   = FIX_BITS'(t_end);
    ray_const.inv_dir = data[RAY_INV_DIR_LSB +: 3*FIX_BITS];
    ray_const.origin  = data[RAY_ORIGIN_LSB +: 3*FIX_BITS];
    ray_const.tag     = data[RAY_TAG_LSB +: TAG_BITS];
    state.t           = FIX_BITS'(t_in);
    for (int a = 0; a < 3; a++) begin
      ray_const.dir[a] = FIX_BITS'(dir[a]);
      if (a == entry) begin
        v = inv[a] > 0 ? 0 : 4095;
      end else begin
        v = clamp(at(t_in, dir[a], origin[a]), 0, 4095);
      end
      state.voxel[a] = COORD_BITS'(v);
      state.tmax[a]  = FIX_BITS'(tmax_at(v, origin[a], inv[a]));
    end
  endfunction

  // Empty cell skip; level 0, 1 and 2 are cells of 8, 64 and 1024
  function automatic void skip(input ray_const_t ray_const, input dda_state_t state_in,
                               input logic [1:0] level, output dda_state_t state_out,
                               output bit miss);
    longint side;
    longint origin [3];
    longint inv [3];
    longint dir [3];
    longint v [3];
    longint corner [3];
    longint face [3];
    longint te [3];
    longint fresh [3];
    longint t_new;
    int     e;

    side = level == 0 ? 8 : level == 1 ? 64 : 1024;
    for (int a = 0; a < 3; a++) begin
      origin[a] = signed_field(ray_const.origin[a]);
      inv[a]    = signed_field(ray_const.inv_dir[a]);
      dir[a]    = signed_field(ray_const.dir[a]);
      v[a]      = longint'(state_in.voxel[a]);
      corner[a] = v[a] - (v[a] % side);
      if (inv[a] != 0) begin
        face[a] = inv[a] > 0 ? corner[a] + side : corner[a];
        te[a]   = cross_time(face[a], origin[a], inv[a]);
      end else begin
        te[a] = T_INF;
      end
    end

    e = 0;
    for (int a = 1; a < 3; a++) begin
      if (te[a] < te[e]) begin
        e = a;
      end
    end
    t_new     = te[e];
    miss      = t_new >= unsigned_field(ray_const.t_end);
    state_out = '0;
    if (miss) begin
      return;
    end

    fresh[e] = inv[e] > 0 ? corner[e] + side : corner[e] - 1;
    if (fresh[e] < 0 || fresh[e] > 4095) begin
      miss = 1;
      return;
    end
    for (int a = 0; a < 3; a++) begin
      if (a != e) begin
        fresh[a] = clamp(at(t_new, dir[a], origin[a]), corner[a], corner[a] + side - 1);
        if (inv[a] > 0 && fresh[a] < v[a]) begin
          fresh[a] = v[a];
        end
        if (inv[a] < 0 && fresh[a] > v[a]) begin
          fresh[a] = v[a];
        end
      end
    end

    state_out.t = FIX_BITS'(t_new);
    for (int a = 0; a < 3; a++) begin
      state_out.voxel[a] = COORD_BITS'(fresh[a]);
      state_out.tmax[a]  = FIX_BITS'(tmax_at(fresh[a], origin[a], inv[a]));
    end
  endfunction

  // Hit or miss record
  function automatic logic [HIT_BITS-1:0] record(input bit miss, input logic [TAG_BITS-1:0] tag,
                                                 input logic [FIX_BITS-1:0] distance,
                                                 input logic [3*COORD_BITS-1:0] voxel,
                                                 input logic [511:0] mask,
                                                 input logic [VALUE_BITS-1:0] value_base);
    logic [HIT_BITS-1:0] result;
    int                  m;
    longint              count;
    result                                    = '0;
    result[HIT_TAG_LSB +: TAG_BITS]           = tag;
    result[HIT_DIST_LSB +: FIX_BITS]          = distance;
    if (miss) begin
      result[HIT_VALUE_LSB +: VALUE_BITS] = '1;
      return result;
    end
    m     = int'({voxel[2*COORD_BITS +: 3], voxel[COORD_BITS +: 3], voxel[0 +: 3]});
    count = 0;
    for (int i = 0; i < m; i++) begin
      count += longint'(mask[i]);
    end
    result[HIT_VOXEL_LSB +: 3*COORD_BITS] = voxel;
    result[HIT_VALUE_LSB +: VALUE_BITS]   = VALUE_BITS'((longint'(value_base) + count) % (longint'(1) << 20));
    return result;
  endfunction

endpackage
