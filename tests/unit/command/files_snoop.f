../../../rtl/ndp_snoop.sv
../../../rtl/ndp_bank_table.sv
command_words.sv
tb_snoop_decode.sv
