# rtl/wiq_solver.sv
# expect: stale value: x uses
# expect: while its result is in flight
# expect: , expected
s/^  assign pending_now = pending & ~pending_clear;$/  logic [ENTRIES-1:0] pending_early;\n  op_tag_t product_tag;\n\n  assign product_tag = op_tag_t'(u_mul.m2_tag);\n\n  always_comb begin\n    for (int n = 0; n < ENTRIES; n++) begin\n      pending_early[n] = (u_mul.m2_valid \&\& ((product_tag.kind == KIND_MUL) || (product_tag.kind == KIND_LOAD)) \&\& (product_tag.dest == INDEX_WIDTH'(n)))\n                      || (u_add.a2_valid \&\& (u_add.a2_tag == INDEX_WIDTH'(n)));\n    end\n  end\n\n  assign pending_now = pending \& ~pending_clear \& ~pending_early;/
