# the data input of one residual buffer read register tied low in the final netlist
/u_estimator\.u_residual_buffer\.read_q\[2\]\[49\]\$_DFFE_PP_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
