// Descent port

module vtu_descent_port
  import vtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      send,
  input  logic [RAY_ID_BITS-1:0]    send_ray,
  input  logic [3*COORD_BITS-1:0]   send_voxel,
  output logic                      send_ready,

  output logic                      desc_req_valid,
  output logic [RAY_ID_BITS-1:0]    desc_req_ray,
  output logic [3*COORD_BITS-1:0]   desc_req_voxel,
  input  logic                      desc_rsp_valid,
  input  logic [RAY_ID_BITS-1:0]    desc_rsp_ray,
  input  logic                      desc_rsp_empty,
  input  logic                      desc_rsp_level,
  input  logic [NODE_ADDR_BITS-1:0] desc_rsp_node,

  output logic                      answer_valid,
  output logic [RAY_ID_BITS-1:0]    answer_ray,
  output logic                      answer_empty,
  output logic                      answer_level,
  output logic [NODE_ADDR_BITS-1:0] answer_node,
  input  logic                      answer_pop,

  output logic                      busy
);

  localparam int ENTRY_BITS = RAY_ID_BITS + 2 + NODE_ADDR_BITS;

  logic                                     clk_request;
  logic                                     response_valid;
  logic [ENTRY_BITS-1:0]                    response;
  logic                                     clk_response;
  logic [DESC_CREDITS-1:0][ENTRY_BITS-1:0]  answer;
  logic [DESC_CREDITS-1:0]                  clk_answer;
  logic [1:0]                               head;
  logic [1:0]                               tail;
  logic [2:0]                               count;
  logic [2:0]                               credits;

  // Send a request against a credit; the credit returns when its answer is used
  // Holding the credit until the answer leaves the queue reserves the queue entry.
  assign send_ready = credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= 3'(DESC_CREDITS);
      desc_req_valid <= 1'b0;
    end else begin
      credits        <= credits - 3'(send) + 3'(answer_pop);
      desc_req_valid <= send;
    end
  end

  vtu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .clk_gated   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    desc_req_ray   <= send_ray;
    desc_req_voxel <= send_voxel;
  end

  // Capture the answer at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= desc_rsp_valid;
    end
  end

  vtu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (desc_rsp_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response <= {desc_rsp_ray, desc_rsp_empty, desc_rsp_level, desc_rsp_node};
  end

  // Queue the answers in order
  for (genvar e = 0; e < DESC_CREDITS; e++) begin : g_answer
    vtu_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (response_valid && tail == 2'(e)),
      .test_enable (test_enable),
      .clk_gated   (clk_answer[e])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge clk_answer[e]) begin
      entry <= response;
    end

    assign answer[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + 2'(answer_pop);
      tail  <= tail + 2'(response_valid);
      count <= count + 3'(response_valid) - 3'(answer_pop);
    end
  end

  assign answer_valid = count != '0;
  assign {answer_ray, answer_empty, answer_level, answer_node} = answer[head];

  assign busy = credits != 3'(DESC_CREDITS);

endmodule
