# BANNU-GPM detailed route

# The route runs in two parts, each in a session of its own: the first iterations, then the rest from the saved wires.
# The second part may pause at the session time limit and go on from its pause (flow/droute_steps.tcl).
set part $::env(DROUTE_PART)
if {$part eq "first"} {
  set design_input build/bannu_gpm/route.odb
  set output build/bannu_gpm/droute_first.odb
  set end_iter $::env(DROUTE_FIRST_END_ITER)
} else {
  source flow/droute_steps.tcl
  set output build/bannu_gpm/droute.odb
  lassign [route_resume_input build/bannu_gpm/droute_first.odb $output build/bannu_gpm/keys/droute] design_input stamp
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
  set stopped [route_from_wires $report_dir/route_drc_$part.rpt $end_iter $route_resume_iter]
}

# Save
if {$part eq "first"} {
  write_db $output
  puts "droute: wrote $output"
} else {
  route_save $output $stamp $stopped
}
