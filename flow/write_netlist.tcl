read_db $::env(DB_IN)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_OUT)
