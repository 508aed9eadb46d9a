+incdir+tests/unit/datapath
rtl/ndp_fadd.sv
rtl/ndp_reduce.sv
rtl/ndp_psum.sv
rtl/ndp_psum_ram.sv
rtl/ndp_merge.sv
rtl/ndp_rdbuf.sv
rtl/ndp_result.sv
rtl/ndp_clk_gate.sv
tb/models/fakeregfile_128x64.sv
tests/unit/datapath/tb_ndp_datapath.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
