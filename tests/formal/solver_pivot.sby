[tasks]
pdr
induction
reach_first reach
reach_last reach
reach_later reach
bad

[options]
pdr: mode prove
induction: mode prove
induction: depth 2
reach: mode bmc
reach: depth 220
bad: mode prove
timeout 1200

# each reach task keeps one of the three swap claims. At T = 3 the swaps lie
# 126 to 174 steps from reset, which bmc3 reaches in under two minutes and a
# cover search on yices did not, at half a minute a step past step 120
[engines]
pdr: abc pdr
induction: smtbmc z3
reach: abc bmc3
bad: abc --keep-going pdr

[script]
~reach: read_slang --top wiq_solver_pivot_harness --blackboxed-module wiq_float_mul --blackboxed-module wiq_float_add --blackboxed-module wiq_reciprocal wiq_pkg.sv wiq_float_pkg.sv wiq_float_norm.sv wiq_float_mul.sv wiq_float_add.sv wiq_reciprocal.sv wiq_solver.sv wiq_solver_pivot_harness.sv wiq_solver_pivot_props.sv
reach: read_slang -D REACH --top wiq_solver_pivot_harness --blackboxed-module wiq_float_mul --blackboxed-module wiq_float_add --blackboxed-module wiq_reciprocal wiq_pkg.sv wiq_float_pkg.sv wiq_float_norm.sv wiq_float_mul.sv wiq_float_add.sv wiq_reciprocal.sv wiq_solver.sv wiq_solver_pivot_harness.sv wiq_solver_pivot_props.sv
prep -top wiq_solver_pivot_harness

# float units become free values, so every pipeline timing is allowed; the
# entries come from the harness's model of the three SRAMs, with free content
cutpoint -blackbox
reach_first: chformal -remove c:*swap_last_column c:*swap_later_row
reach_last: chformal -remove c:*swap_first_column c:*swap_later_row
reach_later: chformal -remove c:*swap_first_column c:*swap_last_column

[files]
src/wiq_pkg.sv
src/wiq_float_pkg.sv
src/wiq_float_norm.sv
src/wiq_float_mul.sv
src/wiq_float_add.sv
src/wiq_reciprocal.sv
src/wiq_solver.sv
src/wiq_solver_pivot_harness.sv
src/wiq_solver_pivot_props.sv
