module ndp_rdlane (rclk, phy_data, lw_valid, scan_in, scan_out, scan_en);
  input rclk;
  input [0:0] phy_data;
  output lw_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input scan_en;
  wire capture_net;
  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(rclk), .D(phy_data[0]), .QN(capture_net));
  DFFHQNx1_ASAP7_75t_R word_q (.CLK(rclk), .D(capture_net), .QN(lw_valid));
endmodule
