# rtl/wiq_solver.sv
# expect: the accumulator register holds an unknown
s/^      if (operand_valid && ((operand.tag.kind == KIND_MUL_ADD) || (operand.tag.kind == KIND_MUL_SUB))$/      if (1'b1/
