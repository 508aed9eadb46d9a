$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/ndp_clk_gate.sv
rtl/ndp_sync.sv
rtl/ndp_rst_sync.sv
rtl/ndp_secded_dec.sv
rtl/ndp_rdlane_fifo.sv
rtl/ndp_rdlane.sv
tests/unit/lane/tb_ndp_secded_dec.sv
tests/unit/lane/tb_ndp_rdlane.sv
