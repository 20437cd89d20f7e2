# BANNU-GPM detailed route

# The route runs in two parts, each in a session of its own: the first iterations, then the rest from the saved wires.
set part $::env(DROUTE_PART)
if {$part eq "first"} {
  set design_input build/bannu_gpm/route.odb
  set output build/bannu_gpm/droute_first.odb
  set end_iter $::env(DROUTE_FIRST_END_ITER)
} else {
  set design_input build/bannu_gpm/droute_first.odb
  set output build/bannu_gpm/droute.odb
  set end_iter $::env(ROUTE_END_ITER)
}
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set report_dir build/bannu_gpm/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill every row before routing
# Decap cells placed after routing can break spacing to wires, so the router sees them instead.
if {$part eq "first"} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

# Route in detail
# The second part goes on from the saved wires by the stepped schedule.
if {$part eq "first"} {
  detailed_route \
    -output_drc $report_dir/route_drc_$part.rpt \
    -droute_end_iter $end_iter \
    -drc_report_iter_step 5 \
    -verbose 1
} else {
  source flow/droute_steps.tcl
  route_from_wires $report_dir/route_drc_$part.rpt $end_iter
}

# Save
write_db $output
puts "droute: wrote $output"
