rtl/ndp_sync.sv
rtl/ndp_rst_sync.sv
tb/models/fakeram_256x64.sv
rtl/ndp_desc_ram.sv
rtl/ndp_regs.sv
tests/unit/regs/tb_ndp_regs.sv
