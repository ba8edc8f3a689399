# rtl/wiq_buffer.sv
# expect: SRAM 3 enabled during the solve
s/^          enable_q\[ram\] <= entry_access & (ram < 3);$/          enable_q[ram] <= entry_access;/
