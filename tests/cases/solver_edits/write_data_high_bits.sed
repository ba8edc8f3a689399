# rtl/wiq_solver.sv
# expect: has bits 63:59 set
s/^  assign entry_write_data = 64'(s_valid ? s_value : product_value);$/  assign entry_write_data = {5'h10, 59'(s_valid ? s_value : product_value)};/
