// Register bench with the metal revision's ties set to revision 01.
module tb_ndp_regs_rev01;

  defparam tb_ndp_regs.u_dut.u_metal_rev.REVISION = 8'h01;

endmodule
