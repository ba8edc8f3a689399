# rtl/wiq_solver.sv
# expect: which no sum in flight waits for
s/^    entry_z_word <= 8'(op.tag.dest);$/    entry_z_word <= 8'(op.y_index);/
