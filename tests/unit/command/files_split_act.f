$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
../../../rtl/ndp_clk_gate.sv
../../../rtl/ndp_snoop.sv
../../../rtl/ndp_bank_table.sv
../../../rtl/ndp_slot_pred.sv
../../../rtl/ndp_opq.sv
../../../rtl/ndp_issue.sv
command_words.sv
command_harness.sv
command_checker.sv
tb_split_act.sv
