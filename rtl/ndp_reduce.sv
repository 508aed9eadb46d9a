// Reduction lanes, one gated adder per lane with its tag carried alongside.
module ndp_reduce #(
  parameter int NUM_LANES = 8,
  parameter int TAG_WIDTH = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [NUM_LANES-1:0]          add_valid,
  input  logic [NUM_LANES*16-1:0]       add_element,
  input  logic [NUM_LANES*32-1:0]       add_operand,
  input  logic [NUM_LANES*TAG_WIDTH-1:0] add_tag,

  output logic [NUM_LANES-1:0]          sum_valid,
  output logic [NUM_LANES*32-1:0]       sum,
  output logic [NUM_LANES*TAG_WIDTH-1:0] sum_tag
);

  localparam int STAGES = 3;   // ndp_fadd latency

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clk;
    logic active;

    ndp_clk_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || add_valid[lane] || active),
      .test_enable (test_enable),
      .gclk        (lane_clk)
    );

    ndp_fadd u_fadd (
      .clk       (lane_clk),
      .rst_n     (rst_n),
      .in_valid  (add_valid[lane]),
      .in_bf16   (add_element[lane*16 +: 16]),
      .in_fp32   (add_operand[lane*32 +: 32]),
      .out_valid (sum_valid[lane]),
      .out_sum   (sum[lane*32 +: 32]),
      .active    (active)
    );

    // TAG DELAY
    logic [TAG_WIDTH-1:0] tag_pipe [STAGES];

    always_ff @(posedge lane_clk) begin
      tag_pipe[0] <= add_tag[lane*TAG_WIDTH +: TAG_WIDTH];
      for (int stage = 1; stage < STAGES; stage++) begin
        tag_pipe[stage] <= tag_pipe[stage-1];
      end
    end

    assign sum_tag[lane*TAG_WIDTH +: TAG_WIDTH] = tag_pipe[STAGES-1];
  end

endmodule
