# rtl/wiq_buffer.sv
# expect: not accessed alike
s/^      row_q\[ram\] <= entry_mode ? entry_word\[ram\] : access_word\[7:0\];$/      row_q[ram] <= entry_mode ? (entry_word[ram] ^ ((ram == 2) ? 8'd2 : 8'd0)) : access_word[7:0];/
