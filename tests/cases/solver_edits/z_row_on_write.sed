# rtl/wiq_buffer.sv
# expect: not accessed alike
s/^  assign entry_word\[2\] = entry_write ? entry_write_word : entry_z_word;$/  assign entry_word[2] = entry_z_word;/
