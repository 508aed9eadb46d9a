// Top whose data outputs follow the output synchronizer alone, with rst_n reaching the qualifiers over a long wire.
module tianguis_ndp (core_clk, rclk0, rclk1, scan_clk, rst_n, rrst0_n, rrst1_n, test_mode, scan_en, scan_in,
    scan_out, snp_cmd, snp_valid, cmd_out, cmd_claim, res_data, res_valid, rd0_data, rd0_valid, rd1_data,
    rd1_valid, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata);
  input core_clk;
  input rclk0;
  input rclk1;
  input scan_clk;
  input rst_n;
  input rrst0_n;
  input rrst1_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [63:0] snp_cmd;
  input snp_valid;
  output [63:0] cmd_out;
  output cmd_claim;
  output [255:0] res_data;
  output res_valid;
  input [159:0] rd0_data;
  input rd0_valid;
  input [159:0] rd1_data;
  input rd1_valid;
  input reg_req;
  input reg_we;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;

  wire meta_n;
  wire sync_q;
  wire test_n;
  wire bypass_rst_n;
  wire synced_rst_n;
  wire out_rst_n;
  wire rst_n_far;
  wire qualifiers_on;
  wire outputs_off;
  wire command_q;
  wire claim_q;
  wire result_q;
  wire valid_q;

  // OUTPUT SYNCHRONIZER
  DFFHQNx1_ASAP7_75t_R meta (.CLK(core_clk), .D(rst_n), .QN(meta_n));
  DFFHQNx1_ASAP7_75t_R sync (.CLK(core_clk), .D(meta_n), .QN(sync_q));
  INVx1_ASAP7_75t_R test_inv (.A(test_mode), .Y(test_n));
  AND2x2_ASAP7_75t_R bypass (.A(rst_n), .B(test_mode), .Y(bypass_rst_n));
  AND2x2_ASAP7_75t_R synced (.A(sync_q), .B(test_n), .Y(synced_rst_n));
  OR2x2_ASAP7_75t_R select (.A(bypass_rst_n), .B(synced_rst_n), .Y(out_rst_n));

  // OUTPUT CLEAR
  BUFx2_ASAP7_75t_R far (.A(rst_n), .Y(rst_n_far));
  AND2x2_ASAP7_75t_R clear_on (.A(out_rst_n), .B(rst_n_far), .Y(qualifiers_on));
  INVx1_ASAP7_75t_R clear_inv (.A(out_rst_n), .Y(outputs_off));

  // OUTPUT REGISTERS
  DFFHQNx1_ASAP7_75t_R command (.CLK(core_clk), .D(snp_cmd[0]), .QN(command_q));
  DFFHQNx1_ASAP7_75t_R claim (.CLK(core_clk), .D(snp_valid), .QN(claim_q));
  DFFHQNx1_ASAP7_75t_R result (.CLK(core_clk), .D(rd0_data[0]), .QN(result_q));
  DFFHQNx1_ASAP7_75t_R valid (.CLK(core_clk), .D(rd0_valid), .QN(valid_q));
  OR2x2_ASAP7_75t_R command_out (.A(command_q), .B(outputs_off), .Y(cmd_out[0]));
  AND2x2_ASAP7_75t_R claim_out (.A(claim_q), .B(qualifiers_on), .Y(cmd_claim));
  AND2x2_ASAP7_75t_R result_out (.A(result_q), .B(out_rst_n), .Y(res_data[0]));
  AND2x2_ASAP7_75t_R valid_out (.A(valid_q), .B(qualifiers_on), .Y(res_valid));
endmodule
