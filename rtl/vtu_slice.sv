// Traversal slice
module vtu_slice
  import vtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  input  logic                      ray_in_valid,
  input  logic [RAY_BITS-1:0]       ray_in_data,
  output logic                      ray_in_credit,

  output logic                      hit_out_valid,
  output logic [HIT_BITS-1:0]       hit_out_data,
  input  logic                      hit_out_credit,

  output logic                      desc_req_valid,
  output logic [RAY_ID_BITS-1:0]    desc_req_ray,
  output logic [3*COORD_BITS-1:0]   desc_req_voxel,
  input  logic                      desc_rsp_valid,
  input  logic [RAY_ID_BITS-1:0]    desc_rsp_ray,
  input  logic                      desc_rsp_empty,
  input  logic                      desc_rsp_level,
  input  logic [NODE_ADDR_BITS-1:0] desc_rsp_node,

  output logic                      miss_req_valid,
  output logic                      miss_req_leaf,
  output logic [SLOT_BITS-1:0]      miss_req_slot,
  output logic [NODE_ADDR_BITS-1:0] miss_req_node,
  input  logic                      miss_req_credit,

  input  logic                      fill_valid,
  input  logic                      fill_leaf,
  input  logic [SLOT_BITS-1:0]      fill_slot,
  input  logic [2:0]                fill_word,
  input  logic [WORD_BITS-1:0]      fill_data,
  output logic                      fill_credit,

  input  logic                      flush,
  output logic                      busy,
  output logic [2:0]                steps
);

endmodule
