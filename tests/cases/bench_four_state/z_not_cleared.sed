# rtl/wiq_solver.sv and rtl/wiq_float_add.sv: the first term of a sum takes the unread word as z
s/^          && !operand.tag.z_zero) begin$/          ) begin/
s/^  assign z_is_zero = z_zero || ((z.re == '0) \&\& (z.im == '0));$/  assign z_is_zero = (z.re == '0) \&\& (z.im == '0);/
