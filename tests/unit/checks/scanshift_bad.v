// Eight chains of two scan flip-flops; the second flip-flop of chain 3 has its scan enable tied low.
module tianguis_ndp (core_clk, rclk0, rclk1, scan_clk, rst_n, rrst0_n, rrst1_n, test_mode, scan_en,
    scan_in, scan_out, snp_cmd, snp_valid, cmd_out, cmd_claim, res_data, res_valid, rd0_data, rd0_valid,
    rd1_data, rd1_valid, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata);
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

  wire chain0_link;
  wire chain1_link;
  wire chain2_link;
  wire chain3_link;
  wire chain4_link;
  wire chain5_link;
  wire chain6_link;
  wire chain7_link;
  SDFHx1_ASAP7_75t_R chain0_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_link));
  SDFHx1_ASAP7_75t_R chain0_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain0_link), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_link));
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain1_link), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_link));
  SDFHx1_ASAP7_75t_R chain2_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain2_link), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_link));
  SDFHx1_ASAP7_75t_R chain3_second (.CLK(scan_clk), .D(1'b0), .SE(1'b0), .SI(chain3_link), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_link));
  SDFHx1_ASAP7_75t_R chain4_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain4_link), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_link));
  SDFHx1_ASAP7_75t_R chain5_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain5_link), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_link));
  SDFHx1_ASAP7_75t_R chain6_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain6_link), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_link));
  SDFHx1_ASAP7_75t_R chain7_second (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain7_link), .QN(scan_out[7]));
endmodule
