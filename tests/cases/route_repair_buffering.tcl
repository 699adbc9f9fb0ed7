# Bad input for scripts/route_repair_test.sh: the setup repair with every move,
# buffering among them, which the route repair test must see stop.
proc repair_setup_on_routes {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal
}
