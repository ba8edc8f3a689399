# rtl/wiq_float_mul.sv
# expect: expected
s/^      r_b_high <= -(HIGH+1)'(\$signed(y_im\[MANT_WIDTH:LOW+MIDDLE\]));$/      r_b_high <= (HIGH+1)'($signed(y_im[MANT_WIDTH:LOW+MIDDLE]));/
