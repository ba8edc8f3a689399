package estimator_bench_pkg;

  // solver answers, taken in order; an empty plan commits
  int solver_delay = 200;
  int solver_plan[$];
  int solver_starts = 0;

endpackage
