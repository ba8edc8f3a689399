s/if (!op_valid && (flight_valid == '0) && !probe_valid) begin/if (!op_valid \&\& !probe_valid) begin/
