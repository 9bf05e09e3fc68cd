read_db $::env(STAGE_INPUT)
write_verilog $::env(STAGE_OUTPUT)
