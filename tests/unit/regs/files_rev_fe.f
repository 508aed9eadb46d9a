$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
rtl/ndp_clk_gate.sv
rtl/ndp_sync.sv
rtl/ndp_rst_sync.sv
tb/models/fakeram_256x64.sv
rtl/ndp_desc_ram.sv
rtl/ndp_metal_rev.sv
rtl/ndp_regs.sv
tests/unit/regs/tb_ndp_regs.sv
tests/unit/regs/metal_rev_fe.sv
