[tasks]
pdr
induction
cover
bad

[options]
pdr: mode prove
induction: mode prove
induction: depth 2
cover: mode cover
cover: depth 100
bad: mode prove
timeout 1200

# cover runs on yices, which reached depth 100 in 7 minutes where z3 had not passed 48 in 20
[engines]
pdr: abc pdr
induction: smtbmc z3
cover: smtbmc yices
bad: abc --keep-going pdr

[script]
read_slang --top wiq_solver --blackboxed-module wiq_float_mul --blackboxed-module wiq_float_add --blackboxed-module wiq_reciprocal \
  wiq_pkg.sv wiq_float_pkg.sv wiq_float_norm.sv wiq_float_mul.sv wiq_float_add.sv wiq_reciprocal.sv wiq_solver.sv wiq_solver_pivot_props.sv
prep -top wiq_solver

# float units and register file reads become free values, so every pipeline timing and datum is allowed
cutpoint -blackbox
cutpoint w:x_entry w:y_entry w:z_entry

[files]
src/wiq_pkg.sv
src/wiq_float_pkg.sv
src/wiq_float_norm.sv
src/wiq_float_mul.sv
src/wiq_float_add.sv
src/wiq_reciprocal.sv
src/wiq_solver.sv
src/wiq_solver_pivot_props.sv
