# rtl/wiq_solver.sv
# expect: entry_read and entry_write in one cycle
s/^  assign issue_fire = op_valid && issue_phase && !stall;$/  assign issue_fire = op_valid \&\& (issue_phase || (op.tag.kind == KIND_PROBE)) \&\& !stall;/
