tb/ndp_tb_pkg.sv
tb/ndp_tb_regport.sv
tb/ndp_tb_host.sv
tb/ndp_tb_ddr_check.sv
tb/ndp_tb_dram.sv
tb/ndp_tb_result.sv
tb/tianguis_ndp_tb.sv
