s/^  logic \[31:0\] transport_q;$/  logic [31:0] transport_q;\n  logic [31:0] late_data_q;\n  logic [1:0]  late_antenna_q;\n  logic        late_valid_q;/
s/^    out_data <= transport_q;$/    late_data_q <= transport_q;\n    out_data <= late_data_q;/
s/^      out_antenna <= antenna_q\[ISSUE_TO_OUT-2\];$/      late_antenna_q <= antenna_q[ISSUE_TO_OUT-2];\n      out_antenna <= late_antenna_q;/
s/^  assign out_valid = valid_q\[ISSUE_TO_OUT-1\];$/  always_ff @(posedge clk) late_valid_q <= valid_q[ISSUE_TO_OUT-1];\n  assign out_valid = late_valid_q;/
