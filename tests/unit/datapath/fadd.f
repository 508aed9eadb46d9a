+incdir+tests/unit/datapath
rtl/ndp_fadd.sv
tests/unit/datapath/tb_ndp_fadd.sv
