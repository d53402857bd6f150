// Hit record unit test

module vtu_hit_unit_tb;
  import vtu_pkg::*;
  import vtu_math_model::*;

  typedef struct {
    logic [RAY_ID_BITS-1:0]  ray;
    bit                      miss;
    logic [TAG_BITS-1:0]     tag;
    logic [FIX_BITS-1:0]     distance;
    logic [3*COORD_BITS-1:0] voxel;
    logic [511:0]            mask;
    logic [VALUE_BITS-1:0]   value_base;
  } hit_t;

  typedef struct {
    logic [RAY_ID_BITS-1:0] ray;
    logic [HIT_BITS-1:0]    record;
  } expected_t;

  logic                    clk;
  logic                    rst_n;
  logic                    in_valid;
  logic                    in_ready;
  logic [RAY_ID_BITS-1:0]  in_ray;
  logic                    in_miss;
  logic [TAG_BITS-1:0]     in_tag;
  logic [FIX_BITS-1:0]     in_distance;
  logic [3*COORD_BITS-1:0] in_voxel;
  logic [511:0]            in_mask;
  logic [VALUE_BITS-1:0]   in_value_base;
  logic                    out_valid;
  logic                    out_ready;
  logic [RAY_ID_BITS-1:0]  out_ray;
  logic [HIT_BITS-1:0]     out_record;

  hit_t                    hits [$];
  expected_t               expected [$];
  logic                    taken;
  int                      checked;
  int                      errors;
  int                      wraps;
  bit                      pressure;
  bit                      streaming;
  longint                  cycle;
  longint                  first_accept;
  longint                  last_accept;
  int                      streamed;

  vtu_hit_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_ray        (in_ray),
    .in_miss       (in_miss),
    .in_tag        (in_tag),
    .in_distance   (in_distance),
    .in_voxel      (in_voxel),
    .in_mask       (in_mask),
    .in_value_base (in_value_base),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_ray       (out_ray),
    .out_record    (out_record)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Draw a leaf mask: sparse, dense, full, empty or random
  function automatic logic [511:0] random_mask();
    logic [511:0] mask;
    int           density;
    density = $urandom_range(0, 4);
    for (int i = 0; i < 16; i++) begin
      mask[32*i +: 32] = $urandom();
    end
    case (density)
      0:       return '0;
      1:       return '1;
      2:       return mask & {16{$urandom()}} & {16{$urandom()}};
      3:       return mask | {16{$urandom()}};
      default: return mask;
    endcase
  endfunction

  // Queue a record
  task automatic add(input bit miss, input int x, input int y, input int z, input logic [511:0] mask,
                     input int value_base);
    hit_t item;
    item.ray        = RAY_ID_BITS'($urandom());
    item.miss       = miss;
    item.tag        = TAG_BITS'($urandom());
    item.distance   = FIX_BITS'($urandom());
    item.voxel      = {COORD_BITS'(z), COORD_BITS'(y), COORD_BITS'(x)};
    item.mask       = mask;
    item.value_base = VALUE_BITS'(value_base);
    hits.push_back(item);
  endtask

  // Cases chosen by hand
  task automatic directed();
    // first and last bit of the leaf, each chunk edge
    add(0, 0, 0, 0, '1, 5);
    add(0, 7, 7, 7, '1, 5);
    add(0, 4095, 4095, 4095, '1, 0);
    for (int m = 0; m < 512; m += 31) begin
      add(0, 8 + m % 8, 16 + (m / 8) % 8, 24 + m / 64, '1, 100);
    end
    for (int m = 0; m < 512; m++) begin
      add(0, m % 8, (m / 8) % 8, m / 64, random_mask(), $urandom());
    end

    // value index wrapping at 2^20 and reaching 0xFFFFE
    add(0, 7, 7, 7, '1, (1 << 20) - 1);
    add(0, 7, 7, 7, '1, (1 << 20) - 511);
    add(0, 6, 7, 7, '1, (1 << 20) - 511);
    add(0, 5, 7, 7, '1, (1 << 20) - 511);
    add(0, 3, 0, 0, '1, (1 << 20) - 5);

    // misses keep the distance and clear the voxel
    add(1, 4095, 4095, 4095, '1, 12345);
    add(1, 0, 0, 0, '0, 0);
  endtask

  // Drive the records with random gaps
  always @(posedge clk) begin
    taken <= in_valid && in_ready;
  end

  initial begin
    int   gap;
    hit_t item;
    in_valid = 1'b0;
    gap      = 0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (!in_valid || taken) begin
        in_valid = 1'b0;
        if (gap > 0) begin
          gap--;
        end else if (hits.size() != 0) begin
          item          = hits.pop_front();
          in_valid      = 1'b1;
          in_ray        = item.ray;
          in_miss       = item.miss;
          in_tag        = item.tag;
          in_distance   = item.distance;
          in_voxel      = item.voxel;
          in_mask       = item.mask;
          in_value_base = item.value_base;
          gap           = streaming ? 0 : $urandom_range(0, 3) == 0 ? $urandom_range(1, 5) : 0;
        end
      end
    end
  end

  // Predict each record and time the stream
  always @(posedge clk) begin
    expected_t item;
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      item.ray    = in_ray;
      item.record = record(in_miss, in_tag, in_distance, in_voxel, in_mask, in_value_base);
      expected.push_back(item);
      if (!in_miss && item.record[HIT_VALUE_LSB +: VALUE_BITS] < in_value_base) begin
        wraps++;
      end
      if (streaming) begin
        if (first_accept < 0) begin
          first_accept <= cycle;
        end
        last_accept <= cycle;
        streamed++;
      end
    end
  end

  // Take records, with back pressure when asked for
  always @(negedge clk) begin
    out_ready <= pressure ? $urandom_range(0, 2) == 0 : 1'b1;
  end

  always @(posedge clk) begin
    expected_t item;
    if (rst_n && out_valid && out_ready) begin
      checked++;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL hit: record without an input");
      end else begin
        item = expected.pop_front();
        if (out_ray != item.ray || out_record != item.record) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL hit: record %h ray %0d, expected %h ray %0d", out_record, out_ray, item.record,
                     item.ray);
          end
        end
      end
    end
  end

  // Wait until every record has come out
  task automatic drain();
    int timeout;
    timeout = 0;
    while ((hits.size() != 0 || expected.size() != 0 || in_valid) && timeout < 1000000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 1000000) begin
      errors++;
      $display("FAIL hit: timed out with %0d records left", hits.size() + expected.size());
    end
  endtask

  initial begin
    int count;
    rst_n        = 1'b0;
    checked      = 0;
    errors       = 0;
    wraps        = 0;
    pressure     = 1'b0;
    streaming    = 1'b0;
    cycle        = 0;
    first_accept = -1;
    last_accept  = -1;
    streamed     = 0;
    if (!$value$plusargs("records=%d", count)) begin
      count = 50000;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("hit: directed cases");
    directed();
    drain();

    $display("hit: %0d random records with gaps and back pressure", count);
    pressure = 1'b1;
    for (int i = 0; i < count; i++) begin
      add($urandom_range(0, 7) == 0, $urandom_range(0, 4095), $urandom_range(0, 4095), $urandom_range(0, 4095),
          random_mask(), $urandom_range(0, 3) == 0 ? (1 << 20) - $urandom_range(1, 600) : $urandom());
    end
    drain();

    $display("hit: 1000 records back to back");
    pressure  = 1'b0;
    streaming = 1'b1;
    for (int i = 0; i < 1000; i++) begin
      add(0, $urandom_range(0, 4095), $urandom_range(0, 4095), $urandom_range(0, 4095), random_mask(), $urandom());
    end
    drain();
    streaming = 1'b0;

    $display("hit: %0d records checked, %0d wrapped at 2^20, %0d errors, %0d records in %0d cycles", checked,
             wraps, errors, streamed, last_accept - first_accept + 1);
    if (last_accept - first_accept + 1 != streamed) begin
      errors++;
      $display("FAIL hit: less than one record per cycle");
    end
    if (errors == 0) begin
      $display("TEST PASS vtu_hit_unit");
    end else begin
      $display("TEST FAIL vtu_hit_unit");
    end
    $finish;
  end

endmodule
