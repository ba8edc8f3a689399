/^endmodule/i\
  // bad input: strobe 3 of the first write to EST_DISCARDS is inverted after\
  // the request is raised and before its access edge, and held so to the end\
  // of the access\
  bit         strobe_changed = 1'b0;\
  logic [3:0] strobe_forced;\
\
  always @(negedge core_clk) begin\
    if (core_srst_n && req && !ack && req_write && {req_addr, 2'b00} == REG_EST_DISCARDS && !strobe_changed) begin\
      strobe_changed = 1'b1;\
      #0.05ns;\
      strobe_forced = {~req_wstrb[3], req_wstrb[2:0]};\
      force req_wstrb = strobe_forced;\
      $display("%t strobes of the write to %03h changed from %04b to %04b", $realtime, REG_EST_DISCARDS,\
               req_wstrb ^ 4'b1000, strobe_forced);\
      wait (!req);\
      release req_wstrb;\
    end\
  end\

