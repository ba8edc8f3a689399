# rtl/wiq_solver.sv
# expect: no done after
s/^            done <= 1'b1;$/            done <= 1'b0;/
