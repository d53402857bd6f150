// Register block and clock divider test

`timescale 1ns/1ps

module tb_registers;
  import vtu_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        clk_axi;
  logic        axi_tick;
  logic        clk_axi_phase = 1'b0;
  logic        test_mode = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        axi_reset_n = 1'b0;
  logic        busy = 1'b0;
  logic        ray_accepted = 1'b0;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic                             idle;
  logic                             root_write;
  logic [3:0]                       root_write_entry;
  logic [1:0]                       root_write_field;
  logic [31:0]                      root_write_data;
  logic [UPPER_SLOTS-1:0]           entry_written;
  logic [3:0]                       root_read_entry;
  logic                             root_read_valid;
  logic [ROOT_KEY_BITS-1:0]         root_read_key;
  logic [NODE_ADDR_BITS-1:0]        root_read_address;
  logic [SLICES-1:0]                match_hit;
  logic [SLICES-1:0][3:0]           match_entry;
  logic [NODE_ADDR_BITS-1:0]        fill_address;
  logic                             flush;
  logic                             snapshot;
  logic [2:0]                       counter_select;
  logic [47:0]                      counter_value;

  int          errors = 0;
  int          cycle = 0;
  int          flush_count = 0;
  int          snapshot_count = 0;
  int          written_count = 0;
  int          edge_checks = 0;
  logic [7:0]  phase_history = '0;
  logic        check_divider = 1'b0;
  int          phase_mode = 0;

  always #0.588 clk = ~clk;

  vtu_clock_divider u_clock_divider (
    .clk           (clk),
    .clk_axi_phase (clk_axi_phase),
    .test_mode     (test_mode),
    .clk_axi       (clk_axi),
    .axi_tick      (axi_tick)
  );

  vtu_registers u_registers (
    .clk_axi           (clk_axi),
    .rst_n             (axi_reset_n),
    .test_enable       (test_mode),
    .axi_tick          (axi_tick),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_awaddr      (awaddr),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_bresp       (bresp),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_araddr      (araddr),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .core_reset        (~core_reset_n),
    .idle              (idle),
    .root_write        (root_write),
    .root_write_entry  (root_write_entry),
    .root_write_field  (root_write_field),
    .root_write_data   (root_write_data),
    .root_read_entry   (root_read_entry),
    .root_read_valid   (root_read_valid),
    .root_read_key     (root_read_key),
    .root_read_address (root_read_address),
    .flush             (flush),
    .snapshot          (snapshot),
    .counter_select    (counter_select),
    .counter_value     (counter_value)
  );

  vtu_root_table u_root_table (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_mode),
    .write         (root_write),
    .write_entry   (root_write_entry),
    .write_field   (root_write_field),
    .write_data    (root_write_data),
    .entry_written (entry_written),
    .read_entry    (root_read_entry),
    .read_valid    (root_read_valid),
    .read_key      (root_read_key),
    .read_address  (root_read_address),
    .match_key     ('0),
    .match_hit     (match_hit),
    .match_entry   (match_entry),
    .fill_entry    ('0),
    .fill_address  (fill_address)
  );

  vtu_counters u_counters (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_mode),
    .ray_accepted  (ray_accepted),
    .record_sent   (1'b0),
    .fetch_sent    (1'b0),
    .slice_steps   ('0),
    .slice_busy    ('0),
    .ray_port_busy (busy),
    .dispatch_busy (1'b0),
    .hit_busy      (1'b0),
    .fetch_busy    (1'b0),
    .snapshot      (snapshot),
    .select        (counter_select),
    .value         (counter_value),
    .idle          (idle)
  );

  // Drive the phase: alternate, drop a pulse, or hold it high
  always @(negedge clk) begin
    cycle <= cycle + 1;
    case (phase_mode)
      1:       clk_axi_phase <= (cycle % 16 == 5) ? 1'b0 : cycle[0];
      2:       clk_axi_phase <= (cycle % 16 >= 5 && cycle % 16 <= 9) ? 1'b1 : cycle[0];
      3:       clk_axi_phase <= $urandom_range(1);
      default: clk_axi_phase <= cycle[0];
    endcase
  end

  // Check each clk_axi edge against the sampled phase
  // clk_axi rises at the second clk edge after one that samples the phase high
  // when the edge before sampled it low.
  always @(posedge clk) begin
    phase_history <= {phase_history[6:0], clk_axi_phase};
    #0.1;
    if (check_divider) begin
      edge_checks++;
      if (clk_axi !== (phase_history[2] & ~phase_history[3])) begin
        errors++;
        $display("ERROR divider: cycle %0d clk_axi %b, phase history %b", cycle, clk_axi, phase_history);
      end
    end
  end

  // Count the core-side pulses
  always @(posedge clk) begin
    if (flush) flush_count++;
    if (snapshot) snapshot_count++;
    if (|entry_written) written_count++;
  end

  // Write with the address first (0), the data first (1) or both at once (2)
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    fork
      begin
        if (order == 1) begin
          repeat (2) @(negedge clk_axi);
        end
        @(negedge clk_axi);
        awvalid = 1'b1;
        awaddr  = address;
        while (!awready) @(negedge clk_axi);
        @(negedge clk_axi);
        awvalid = 1'b0;
      end
      begin
        if (order == 0) begin
          repeat (2) @(negedge clk_axi);
        end
        @(negedge clk_axi);
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strobe;
        while (!wready) @(negedge clk_axi);
        @(negedge clk_axi);
        wvalid = 1'b0;
      end
    join
    forever begin
      bready = $urandom_range(1);
      if (bvalid && bready) begin
        response = bresp;
        @(negedge clk_axi);
        bready = 1'b0;
        break;
      end
      @(negedge clk_axi);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_axi);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready) @(negedge clk_axi);
    @(negedge clk_axi);
    arvalid = 1'b0;
    forever begin
      rready = $urandom_range(1);
      if (rvalid && rready) begin
        data     = rdata;
        response = rresp;
        @(negedge clk_axi);
        rready = 1'b0;
        break;
      end
      @(negedge clk_axi);
    end
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] value,
                             input logic [1:0] response_expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== value || response !== response_expected) begin
      errors++;
      $display("ERROR %s: read 0x%03x gave 0x%08x resp %0d, expected 0x%08x resp %0d",
               name, address, data, response, value, response_expected);
    end
  endtask

  task automatic expect_write(input string name, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] response_expected);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(2), response);
    if (response !== response_expected) begin
      errors++;
      $display("ERROR %s: write 0x%03x resp %0d, expected %0d", name, address, response, response_expected);
    end
  endtask

  task automatic expect_count(input string name, input int got, input int expected);
    if (got != expected) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d", name, got, expected);
    end
  endtask

  initial begin
    logic [31:0] first_cycles;
    logic [31:0] second_cycles;
    logic [1:0]  response;

    // Release both resets with the phase running
    repeat (12) @(negedge clk);
    check_divider = 1'b1;
    core_reset_n  = 1'b1;
    axi_reset_n   = 1'b1;
    repeat (4) @(negedge clk_axi);

    $display("registers: identity and status");
    expect_read("ID", 12'h000, 32'h5654_5531, OKAY);
    expect_read("CONFIG", 12'h004, {8'd0, 8'd16, 8'd64, 4'd4, 4'(ENGINES)}, OKAY);
    expect_read("STATUS", 12'h008, 32'h1, OKAY);
    expect_read("CONTROL", 12'h00C, 32'h0, OKAY);
    expect_read("unmapped", 12'h038, 32'h0, SLVERR);
    expect_read("root field 3", 12'h13C, 32'h0, SLVERR);
    expect_read("beyond root", 12'h200, 32'h0, SLVERR);

    $display("registers: root table in every write order");
    for (int order = 0; order < 3; order++) begin
      axi_write(12'h130, 32'h8000_002A, 4'hF, order, response);
      expect_count("root key response", response, OKAY);
      axi_write(12'h134, 32'hDEAD_BEEF, 4'hF, order, response);
      expect_count("root low response", response, OKAY);
      axi_write(12'h138, 32'hFFFF_FFF5, 4'hF, order, response);
      expect_count("root high response", response, OKAY);
    end
    expect_read("ROOT_KEY[3]", 12'h130, 32'h8000_002A, OKAY);
    expect_read("ROOT_ADDR_LO[3]", 12'h134, 32'hDEAD_BEEF, OKAY);
    expect_read("ROOT_ADDR_HI[3]", 12'h138, 32'h0000_0005, OKAY);
    expect_count("slot clears", written_count, 9);

    $display("registers: refused writes");
    expect_write("partial strobe", 12'h134, 32'h1234_5678, 4'h7, SLVERR);
    expect_write("read-only", 12'h000, 32'h0, 4'hF, SLVERR);
    expect_write("unmapped", 12'h040, 32'h0, 4'hF, SLVERR);
    expect_read("ROOT_ADDR_LO[3] kept", 12'h134, 32'hDEAD_BEEF, OKAY);
    expect_count("slot clears after refusals", written_count, 9);

    $display("registers: idle-only writes while busy");
    @(negedge clk);
    busy = 1'b1;
    repeat (4) @(negedge clk);
    expect_read("STATUS busy", 12'h008, 32'h0, OKAY);
    expect_write("root while busy", 12'h134, 32'h0, 4'hF, SLVERR);
    expect_write("flush while busy", 12'h00C, 32'h3, 4'hF, SLVERR);
    expect_count("flush refused", flush_count, 0);
    expect_count("snapshot refused with flush", snapshot_count, 0);
    expect_write("snapshot while busy", 12'h00C, 32'h2, 4'hF, OKAY);
    expect_count("snapshot once", snapshot_count, 1);
    @(negedge clk);
    busy = 1'b0;
    repeat (4) @(negedge clk);
    expect_write("flush when idle", 12'h00C, 32'h1, 4'hF, OKAY);
    expect_count("flush once", flush_count, 1);
    expect_read("ROOT_ADDR_LO[3] after refusal", 12'h134, 32'hDEAD_BEEF, OKAY);

    $display("registers: counters and snapshots");
    for (int ray = 0; ray < 5; ray++) begin
      @(negedge clk);
      ray_accepted = 1'b1;
      @(negedge clk);
      ray_accepted = 1'b0;
    end
    expect_write("snapshot", 12'h00C, 32'h2, 4'hF, OKAY);
    expect_read("RAYS_LO", 12'h020, 32'd5, OKAY);
    expect_read("RAYS_HI", 12'h024, 32'd0, OKAY);
    begin
      logic [31:0] data;
      axi_read(12'h010, first_cycles, response);
      expect_write("second snapshot", 12'h00C, 32'h2, 4'hF, OKAY);
      axi_read(12'h010, second_cycles, response);
      if (second_cycles <= first_cycles) begin
        errors++;
        $display("ERROR cycles did not advance: %0d then %0d", first_cycles, second_cycles);
      end
      axi_read(12'h014, data, response);
      expect_count("CYCLES_HI", data, 0);
    end

    $display("registers: core reset");
    @(negedge clk);
    core_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    expect_read("STATUS in core reset", 12'h008, 32'h3, OKAY);
    expect_read("ID in core reset", 12'h000, 32'h5654_5531, OKAY);
    expect_read("counter in core reset", 12'h020, 32'h0, SLVERR);
    expect_read("root in core reset", 12'h134, 32'h0, SLVERR);
    expect_write("root write in core reset", 12'h134, 32'h1, 4'hF, SLVERR);
    expect_write("snapshot in core reset", 12'h00C, 32'h2, 4'hF, SLVERR);
    @(negedge clk);
    core_reset_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_read("root cleared by core reset", 12'h134, 32'h0, OKAY);
    expect_read("RAYS cleared by core reset", 12'h020, 32'h0, OKAY);

    $display("registers: AXI4-Lite reset drops the transaction");
    @(negedge clk_axi);
    awvalid = 1'b1;
    awaddr  = 12'h104;
    @(negedge clk_axi);
    @(negedge clk_axi);
    awvalid = 1'b0;
    axi_reset_n = 1'b0;
    repeat (3) @(negedge clk_axi);
    if (awready || wready || arready || bvalid || rvalid) begin
      errors++;
      $display("ERROR AXI4-Lite outputs active in reset");
    end
    axi_reset_n = 1'b1;
    repeat (2) @(negedge clk_axi);
    expect_write("write after AXI4-Lite reset", 12'h104, 32'h77, 4'hF, OKAY);
    expect_read("read after AXI4-Lite reset", 12'h104, 32'h77, OKAY);

    $display("divider: dropped pulse and phase held high, with traffic");
    for (int mode = 1; mode <= 3; mode++) begin
      phase_mode = mode;
      for (int access = 0; access < 6; access++) begin
        expect_write("root under phase mode", 12'h114, 32'(access), 4'hF, OKAY);
        expect_read("root under phase mode", 12'h114, 32'(access), OKAY);
      end
    end
    phase_mode = 0;
    repeat (8) @(negedge clk);

    $display("divider: test mode passes clk");
    check_divider = 1'b0;
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      @(posedge clk);
      #0.1;
      if (clk_axi !== 1'b1) begin
        errors++;
        $display("ERROR clk_axi does not follow clk in test mode");
      end
    end
    test_mode = 1'b0;

    $display("divider: %0d edges checked", edge_checks);
    if (errors == 0) begin
      $display("PASS tb_registers");
    end else begin
      $display("FAIL tb_registers: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL tb_registers: timeout");
    $finish;
  end

endmodule
