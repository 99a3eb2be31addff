// Label loop monitor on the top's nets to and from the partitions' ports

// Only scripts/bench.sh builds this file into the bench. The sign-off bench
// may not reach inside the design, so it stays out of design.json. The
// monitor prints its figures when the bench raises run_finished, ahead of
// the verdict line.
bind garonne_gcd label_loop_monitor u_label_loop (
  .rst_n(core_rst_n),
  .finished(garonne_gcd_tb.run_finished),
  .*
);
