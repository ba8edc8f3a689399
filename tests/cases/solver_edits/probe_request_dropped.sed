# rtl/wiq_solver.sv
# expect: operation issued with no request
# expect: read data taken with no request
s/^      entry_read <= issue_fire && x_used;$/      entry_read <= issue_fire \&\& x_used \&\& (op.tag.kind != KIND_PROBE);/
