// Ray port, dispatch and hit merge test

`timescale 1ns/1ps

module tb_ray_path;
  import vtu_pkg::*;

  localparam int RAYS = 3000;
  localparam int FAST_RAYS = 1500;

  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;

  logic                             ray_valid = 1'b0;
  logic                             ray_ready;
  logic [RAY_BITS-1:0]              ray_data = '0;
  logic                             hit_valid;
  logic                             hit_ready = 1'b0;
  logic [HIT_BITS-1:0]              hit_data;

  logic                             stage_valid;
  logic [RAY_BITS-1:0]              stage_data;
  logic                             stage_ready;
  logic                             record_valid;
  logic [HIT_BITS-1:0]              record_data;
  logic                             record_space;
  logic                             ray_accepted;
  logic                             record_sent;
  logic                             port_busy;
  logic                             dispatch_busy;
  logic                             merge_busy;

  logic [SLICES-1:0]                ray_in_valid;
  logic [RAY_BITS-1:0]              ray_in_data;
  logic [SLICES-1:0]                ray_in_credit = '0;
  logic [SLICES-1:0]                hit_out_valid = '0;
  logic [SLICES-1:0][HIT_BITS-1:0]  hit_out_data = '0;
  logic [SLICES-1:0]                hit_out_credit;

  int errors = 0;
  int cycle = 0;
  int release_cycle = 0;

  always #0.588 clk = ~clk;

  vtu_ray_port u_ray_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray_data      (ray_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .ray_out_valid (stage_valid),
    .ray_out_data  (stage_data),
    .ray_out_ready (stage_ready),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_space  (record_space),
    .ray_accepted  (ray_accepted),
    .record_sent   (record_sent),
    .busy          (port_busy)
  );

  vtu_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .ray_valid        (stage_valid),
    .ray_data         (stage_data),
    .ray_ready        (stage_ready),
    .slice_ray_valid  (ray_in_valid),
    .slice_ray_data   (ray_in_data),
    .slice_ray_credit (ray_in_credit),
    .busy             (dispatch_busy)
  );

  vtu_hit_merge u_hit_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .slice_hit_valid  (hit_out_valid),
    .slice_hit_data   (hit_out_data),
    .slice_hit_credit (hit_out_credit),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_space     (record_space),
    .busy             (merge_busy)
  );

  // Record made for a ray: its tag and a hash of the rest
  function automatic logic [HIT_BITS-1:0] record_of(input logic [RAY_BITS-1:0] ray);
    logic [79:0] folded;
    folded = ray[95:16] ^ ray[175:96] ^ {48'd0, ray[207:176]};
    return {folded, ray[15:0]};
  endfunction

  function automatic logic [RAY_BITS-1:0] make_ray(input int number);
    logic [RAY_BITS-1:0] ray;
    for (int word = 0; word < 7; word++) ray[32*word +: 32] = $urandom;
    ray[15:0] = 16'(number);
    return ray;
  endfunction

  // Source, sink and slices act at the falling edge
  int                  rays_sent = 0;
  int                  rays_accepted = 0;
  int                  records_received = 0;
  int                  accepted_pulses = 0;
  int                  sent_pulses = 0;
  logic [RAYS-1:0]     answered = '0;
  logic [RAY_BITS-1:0] ray_table [RAYS];
  logic                hit_pending = 1'b0;
  logic                ray_taken = 1'b0;
  logic [HIT_BITS-1:0] hit_seen;
  int                  slice_of_ray [RAYS];
  int                  slice_rays [SLICES];
  int                  hit_credits [SLICES];
  logic [RAY_BITS-1:0] slice_held [SLICES][$];
  int                  slice_due [SLICES][$];
  int                  first_dispatch = -1;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (ray_ready || hit_valid || |ray_in_valid) begin
        errors++;
        $display("ERROR port active in reset");
      end
    end else begin

      // Offer rays; hold each until it is taken at a rising edge
      if (ray_taken) begin
        ray_table[int'(ray_data[15:0])] = ray_data;
        rays_accepted++;
      end
      if (!ray_valid || ray_taken) begin
        ray_valid = rays_sent < RAYS && $urandom_range(3) != 0;
        if (ray_valid) begin
          ray_data = make_ray(rays_sent);
          rays_sent++;
        end
      end
      ray_taken = ray_valid & ray_ready;
      #0.01;

      // Take records under random back-pressure and check each once
      if (hit_pending && !(hit_valid && hit_data == hit_seen)) begin
        errors++;
        $display("ERROR hit record changed before it was taken");
      end
      hit_ready = $urandom_range(99) < 70;
      hit_pending = hit_valid & ~hit_ready;
      hit_seen = hit_data;
      if (hit_valid && hit_ready) begin
        int number;
        number = int'(hit_data[15:0]);
        records_received++;
        if (number >= RAYS || answered[number] || hit_data != record_of(ray_table[number])) begin
          errors++;
          $display("ERROR record for tag %0d wrong or repeated", number);
        end else begin
          answered[number] = 1'b1;
        end
      end

      // Slices: take rays, answer later against hit credits, free the ray
      for (int slice = 0; slice < SLICES; slice++) begin
        hit_out_valid[slice] = 1'b0;
        ray_in_credit[slice] = 1'b0;
        if (hit_out_credit[slice]) hit_credits[slice]++;
        if (ray_in_valid[slice]) begin
          int number;
          number = int'(ray_in_data[15:0]);
          if (first_dispatch < 0) first_dispatch = cycle - release_cycle;
          slice_of_ray[number] = slice;
          slice_held[slice].push_back(ray_in_data);
          slice_due[slice].push_back(cycle + (number < FAST_RAYS ? $urandom_range(4, 80) : $urandom_range(100, 400)));
          slice_rays[slice]++;
          if (slice_held[slice].size() > RAY_CREDITS) begin
            errors++;
            $display("ERROR slice %0d holds %0d rays", slice, slice_held[slice].size());
          end
        end
        if (slice_held[slice].size() != 0 && slice_due[slice][0] <= cycle && hit_credits[slice] != 0) begin
          hit_out_valid[slice] = 1'b1;
          hit_out_data[slice]  = record_of(slice_held[slice].pop_front());
          void'(slice_due[slice].pop_front());
          hit_credits[slice]--;
          ray_in_credit[slice] = 1'b1;
        end
      end
    end
  end

  // Count the pulses for the counters
  always @(posedge clk) begin
    if (ray_accepted) accepted_pulses++;
    if (record_sent) sent_pulses++;
  end

  initial begin
    int run_length;
    int short_runs;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_credits[slice] = HIT_CREDITS;
      slice_rays[slice]  = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    $display("ray path: %0d rays, slow slices after ray %0d, random back-pressure", RAYS, FAST_RAYS);
    while (records_received < RAYS && cycle < 200000) begin
      @(negedge clk);
      if (cycle % 2000 == 0) $display("ray path: cycle %0d, %0d records", cycle, records_received);
    end
    repeat (20) @(negedge clk);

    // Check groups of eight consecutive rays while slices have credits to spare
    run_length = 1;
    short_runs = 0;
    for (int number = 1; number < FAST_RAYS - 100; number++) begin
      if (slice_of_ray[number] == slice_of_ray[number-1]) begin
        run_length++;
      end else begin
        if (run_length != 8) short_runs++;
        run_length = 1;
      end
    end

    $display("ray path: %0d records, first dispatch %0d cycles after reset, rays per slice %0d %0d %0d %0d",
             records_received, first_dispatch, slice_rays[0], slice_rays[1], slice_rays[2], slice_rays[3]);
    if (rays_accepted != RAYS || records_received != RAYS || answered != '1) begin
      errors++;
      $display("ERROR %0d records for %0d rays", records_received, RAYS);
    end
    if (short_runs != 0) begin
      errors++;
      $display("ERROR %0d groups of other than 8 rays", short_runs);
    end
    if (first_dispatch <= 4) begin
      errors++;
      $display("ERROR ray sent %0d cycles after reset", first_dispatch);
    end
    if (accepted_pulses != RAYS || sent_pulses != RAYS) begin
      errors++;
      $display("ERROR counter pulses: %0d rays, %0d records", accepted_pulses, sent_pulses);
    end
    if (port_busy || dispatch_busy || merge_busy) begin
      errors++;
      $display("ERROR busy at the end: port %b dispatch %b merge %b", port_busy, dispatch_busy, merge_busy);
    end
    if (errors == 0) begin
      $display("PASS tb_ray_path");
    end else begin
      $display("FAIL tb_ray_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
