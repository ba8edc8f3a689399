# rtl/wiq_solver.sv
# expect: done with the result for word
/^          if (take && (l == 3'(TAPS)) && (i == 3'(TAPS - 1))) begin$/{
n
s/state <= ST_PIVOT;/state <= ST_DRAIN;/
}
s/^  assign quiet = !op_valid && (flight_valid == '0) && !mul_active && !add_active && !divider_busy$/  assign quiet = !op_valid \&\& !divider_busy/
