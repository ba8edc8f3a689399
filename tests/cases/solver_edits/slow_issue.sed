# rtl/wiq_solver.sv
# expect: over the budget
s/^  logic                    issue_phase;$/  logic                    issue_phase;\n  logic [6:0]              slow_count;\n\n  always_ff @(posedge clk) begin\n    if (!srst_n) begin\n      slow_count <= '0;\n    end else begin\n      slow_count <= slow_count + 7'd1;\n    end\n  end/
s/^  assign issue_fire = op_valid && issue_phase && !stall;$/  assign issue_fire = op_valid \&\& issue_phase \&\& !stall \&\& (slow_count[6:1] == 6'd0);/
