# BANNU-GPM detailed route, second part

# The rest of the route from the first part's saved wires, by the stepped schedule. It may pause at the session time limit and go on from its pause (flow/droute_steps.tcl).
source flow/droute_steps.tcl
set output build/bannu_gpm/droute.odb
lassign [route_resume_input build/bannu_gpm/droute_first.odb $output build/bannu_gpm/keys/droute] design_input stamp
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set report_dir build/bannu_gpm/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_placement -verbose

# Route in detail
set stopped [route_from_wires $report_dir/route_drc_rest.rpt $::env(ROUTE_END_ITER) $route_resume_iter]

# Save
route_save $output $stamp $stopped
