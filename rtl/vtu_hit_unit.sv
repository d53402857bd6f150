// Hit record unit

module vtu_hit_unit
  import vtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [RAY_ID_BITS-1:0]  in_ray,
  input  logic                    in_miss,
  input  logic [TAG_BITS-1:0]     in_tag,
  input  logic [FIX_BITS-1:0]     in_distance,
  input  logic [3*COORD_BITS-1:0] in_voxel,
  input  logic [511:0]            in_mask,
  input  logic [VALUE_BITS-1:0]   in_value_base,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [RAY_ID_BITS-1:0]  out_ray,
  output logic [HIT_BITS-1:0]     out_record
);

  localparam int CHUNKS = 16;
  localparam int CHUNK_BITS = 32;

  // Count the set bits of a chunk as a balanced tree
  function automatic logic [5:0] count_ones(input logic [CHUNK_BITS-1:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  logic                          advance;
  logic                          accept;
  logic [8:0]                    bit_index;
  logic [CHUNKS-1:0][CHUNK_BITS-1:0] below;

  logic                          count_valid;
  logic                          clk_count;
  logic [RAY_ID_BITS-1:0]        count_ray;
  logic                          count_miss;
  logic [TAG_BITS-1:0]           count_tag;
  logic [FIX_BITS-1:0]           count_distance;
  logic [3*COORD_BITS-1:0]       count_voxel;
  logic [VALUE_BITS-1:0]         count_base;
  logic [CHUNKS-1:0][5:0]        chunk_count;

  logic [7:0][6:0]               pair_sum;
  logic [3:0][7:0]               quad_sum;
  logic [9:0]                    total;
  logic [VALUE_BITS-1:0]         value_index;

  logic                          record_valid;
  logic                          clk_record;

  // Move both stages together while the record leaves or the output is empty
  assign advance  = !record_valid || out_ready;
  assign in_ready = advance;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid  <= 1'b0;
      record_valid <= 1'b0;
    end else if (advance) begin
      count_valid  <= in_valid;
      record_valid <= count_valid;
    end
  end

  // Select the leaf bits below the voxel's bit
  assign bit_index = {in_voxel[2*COORD_BITS +: 3], in_voxel[COORD_BITS +: 3], in_voxel[0 +: 3]};

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      below[c] = '0;
      if (4'(c) < bit_index[8:5]) begin
        below[c] = '1;
      end else if (4'(c) == bit_index[8:5]) begin
        below[c] = (CHUNK_BITS'(1) << bit_index[4:0]) - CHUNK_BITS'(1);
      end
    end
  end

  // Count each chunk of the masked leaf
  vtu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_gated   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    count_ray      <= in_ray;
    count_miss     <= in_miss;
    count_tag      <= in_tag;
    count_distance <= in_distance;
    count_voxel    <= in_miss ? '0 : in_voxel;
    count_base     <= in_value_base;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_count[c] <= count_ones(in_mask[c*CHUNK_BITS +: CHUNK_BITS] & below[c]);
    end
  end

  // Add the chunk counts to the value base
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_sum[i] = {1'b0, chunk_count[2*i]} + {1'b0, chunk_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
    total       = {2'b0, quad_sum[0]} + {2'b0, quad_sum[1]} + {2'b0, quad_sum[2]} + {2'b0, quad_sum[3]};
    value_index = count_miss ? VALUE_MISS : count_base + VALUE_BITS'(total);
  end

  // Register the record
  vtu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (advance && count_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_record)
  );

  always_ff @(posedge clk_record) begin
    out_ray                                      <= count_ray;
    out_record[HIT_TAG_LSB +: TAG_BITS]          <= count_tag;
    out_record[HIT_DIST_LSB +: FIX_BITS]         <= count_distance;
    out_record[HIT_VOXEL_LSB +: 3*COORD_BITS]    <= count_voxel;
    out_record[HIT_VALUE_LSB +: VALUE_BITS]      <= value_index;
  end

  assign out_valid = record_valid;

endmodule
