../../../rtl/ndp_snoop.sv
command_words.sv
tb_snoop_decode.sv
