s/if (probe_valid && ((probe_row == k) || probe_larger)) begin/if (probe_valid \&\& probe_larger) begin/
