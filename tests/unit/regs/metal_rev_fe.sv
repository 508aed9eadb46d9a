// Register bench with every metal revision tie on the other value than at revision 01.
module tb_ndp_regs_rev_fe;

  defparam tb_ndp_regs.u_dut.u_metal_rev.REVISION = 8'hFE;

endmodule
