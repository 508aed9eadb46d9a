// Top with a result valid register that rst_n never clears.
module tianguis_ndp (
  input  logic         core_clk,
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         rrst0_n,
  input  logic         rrst1_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [63:0]  snp_cmd,
  input  logic         snp_valid,
  output logic [63:0]  cmd_out,
  output logic         cmd_claim,
  output logic [255:0] res_data,
  output logic         res_valid,
  input  logic [159:0] rd0_data,
  input  logic         rd0_valid,
  input  logic [159:0] rd1_data,
  input  logic         rd1_valid,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic result_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_claim <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      cmd_claim <= snp_valid & ~cmd_claim;
      reg_ack <= reg_req;
    end
    result_q <= result_q | snp_valid;
  end

  assign res_valid = result_q;
  assign res_data = '0;
  assign cmd_out = '1;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
