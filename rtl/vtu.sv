// Psyllidon-VTU tile
module vtu
  import vtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       s_axi_aresetn,
  input  logic                       clk_axi_phase,

  input  logic                       ray_valid,
  output logic                       ray_ready,
  input  logic [RAY_BITS-1:0]        ray_data,

  output logic                       hit_valid,
  input  logic                       hit_ready,
  output logic [HIT_BITS-1:0]        hit_data,

  output logic                       fetch_req_valid,
  input  logic                       fetch_req_ready,
  output logic [FETCH_ADDR_BITS-1:0] fetch_req_addr,
  input  logic                       fetch_rsp_valid,
  input  logic [WORD_BITS-1:0]       fetch_rsp_data,
  output logic                       fetch_rsp_credit,

  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
