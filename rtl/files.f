rtl/ndp_clk_mux.sv
rtl/ndp_clk_gate.sv
rtl/ndp_sync.sv
rtl/ndp_rst_sync.sv
rtl/ndp_secded_dec.sv
rtl/ndp_rdlane_fifo.sv
rtl/ndp_rdlane.sv
rtl/ndp_desc_ram.sv
rtl/ndp_metal_rev.sv
rtl/ndp_regs.sv
rtl/ndp_snoop.sv
rtl/ndp_bank_table.sv
rtl/ndp_slot_pred.sv
rtl/ndp_opq.sv
rtl/ndp_issue.sv
rtl/ndp_rdbuf.sv
rtl/ndp_merge.sv
rtl/ndp_fadd.sv
rtl/ndp_reduce.sv
rtl/ndp_psum_ram.sv
rtl/ndp_psum.sv
rtl/ndp_result.sv
rtl/tianguis_ndp.sv
