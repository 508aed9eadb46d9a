// Two registers on one clock net with two HB4 cells between them, far more delay than hold needs.
module tianguis_ndp (core_clk, scan_clk, d_in, q_out);
  input core_clk;
  input scan_clk;
  input d_in;
  output q_out;
  wire launch_q;
  wire delay_1;
  wire delay_2;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(d_in), .QN(launch_q));
  HB4xp67_ASAP7_75t_R hold_delay_1 (.A(launch_q), .Y(delay_1));
  HB4xp67_ASAP7_75t_R hold_delay_2 (.A(delay_1), .Y(delay_2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(delay_2), .QN(q_out));
endmodule
