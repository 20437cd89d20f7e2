# BANNU-GPM detailed route

# The route runs in two parts, each in a session of its own: the first iterations here, then the rest from the saved
# wires (flow/droute_rest.tcl).
set design_input build/bannu_gpm/route.odb
set output build/bannu_gpm/droute_first.odb
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set report_dir build/bannu_gpm/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill every row before routing
# Decap cells placed after routing can break spacing to wires, so the router sees them instead.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail
detailed_route \
  -output_drc $report_dir/route_drc_first.rpt \
  -droute_end_iter $::env(DROUTE_FIRST_END_ITER) \
  -drc_report_iter_step 5 \
  -verbose 1

# Save
write_db $output
puts "droute: wrote $output"
