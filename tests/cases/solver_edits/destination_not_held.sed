# rtl/wiq_solver.sv
# expect: issued again while its result is in flight
s/^              || (dest_used && pending_of(pending_now, op.tag.dest))$/              || 1'b0/
