s/assign coef_locked = select_d\[SEL_COEF\] & (run_q | est_status\.busy);/assign coef_locked = select_d[SEL_COEF] \& run_q;/
