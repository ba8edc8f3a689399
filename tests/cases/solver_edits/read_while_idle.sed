# rtl/wiq_solver.sv
# expect: entry request while the solver is idle
s/^      entry_read <= issue_fire && x_used;$/      entry_read <= (issue_fire \&\& x_used) || (state == ST_IDLE);/
