# rtl/wiq_buffer.sv
# expect: writes at the ports
s/^  assign entry_access = entry_mode & (entry_read | entry_write);$/  assign entry_access = entry_mode \& entry_read;/
