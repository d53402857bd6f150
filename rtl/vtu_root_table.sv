// Root table

module vtu_root_table
  import vtu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,

  input  logic                                     write,
  input  logic [3:0]                               write_entry,
  input  logic [1:0]                               write_field,
  input  logic [31:0]                              write_data,
  output logic [UPPER_SLOTS-1:0]                   entry_written,

  input  logic [3:0]                               read_entry,
  output logic                                     read_valid,
  output logic [ROOT_KEY_BITS-1:0]                 read_key,
  output logic [NODE_ADDR_BITS-1:0]                read_address,

  input  logic [SLICES-1:0][ROOT_KEY_BITS-1:0]     match_key,
  output logic [SLICES-1:0]                        match_hit,
  output logic [SLICES-1:0][3:0]                   match_entry,

  input  logic [3:0]                               fill_entry,
  output logic [NODE_ADDR_BITS-1:0]                fill_address
);

  localparam logic [1:0] FIELD_KEY = 2'd0;
  localparam logic [1:0] FIELD_ADDRESS_LOW = 2'd1;

  logic [UPPER_SLOTS-1:0]                          valid;
  logic [UPPER_SLOTS-1:0][ROOT_KEY_BITS-1:0]       key;
  logic [UPPER_SLOTS-1:0][NODE_ADDR_BITS-1:0]      address;
  logic [UPPER_SLOTS-1:0]                          clk_entry;

  // Decode the written entry
  for (genvar entry = 0; entry < UPPER_SLOTS; entry++) begin : g_entry
    assign entry_written[entry] = write && write_entry == 4'(entry);

    // Write one field of the entry
    // The gate opens during reset so that the entry clears.
    vtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_written[entry] | ~rst_n),
      .test_enable (test_enable),
      .clk_gated   (clk_entry[entry])
    );

    logic                      stored_valid;
    logic [ROOT_KEY_BITS-1:0]  stored_key;
    logic [NODE_ADDR_BITS-1:0] stored_address;

    always_ff @(posedge clk_entry[entry]) begin
      if (!rst_n) begin
        stored_valid   <= 1'b0;
        stored_key     <= '0;
        stored_address <= '0;
      end else if (write_field == FIELD_KEY) begin
        stored_valid <= write_data[31];
        stored_key   <= write_data[ROOT_KEY_BITS-1:0];
      end else if (write_field == FIELD_ADDRESS_LOW) begin
        stored_address[31:0] <= write_data;
      end else begin
        stored_address[NODE_ADDR_BITS-1:32] <= write_data[NODE_ADDR_BITS-33:0];
      end
    end

    assign valid[entry]   = stored_valid;
    assign key[entry]     = stored_key;
    assign address[entry] = stored_address;
  end

  // Read one entry
  assign read_valid   = valid[read_entry];
  assign read_key     = key[read_entry];
  assign read_address = address[read_entry];

  // Match each slice's key, lowest entry first
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_match
    always_comb begin
      match_hit[slice]   = 1'b0;
      match_entry[slice] = '0;
      for (int entry = UPPER_SLOTS - 1; entry >= 0; entry--) begin
        if (valid[entry] && key[entry] == match_key[slice]) begin
          match_hit[slice]   = 1'b1;
          match_entry[slice] = 4'(entry);
        end
      end
    end
  end

  // Look up the upper-node address of a fill
  assign fill_address = address[fill_entry];

endmodule
