# rtl/wiq_solver.sv
# expect: never seen at the earliest cycle
s/^  assign pending_now = pending & ~pending_clear;$/  assign pending_now = pending;/
