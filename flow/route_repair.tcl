# Setup repair on a detailed-routed database, between global_route
# -start_incremental and -end_incremental.
# On a routed database repair_timing builds a buffering move's tree from the
# global routes that the incremental router holds, which it restores from the
# detailed route's guides. Where such a route misses a load, the whole repair
# stops with RSZ-0074 ("found route to 1 pins, expected 2"). Sizing,
# threshold-voltage swaps and pin swaps build no tree, so this repair makes
# only those moves and removes no buffer. The balance stage and the ECO use it.
proc repair_setup_on_routes {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
