# rtl/wiq_solver.sv
# expect: with no operation behind it
s/^  assign entry_write = product_write || s_valid;$/  assign entry_write = product_write || s_valid || (state == ST_CHECK);/
