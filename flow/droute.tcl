# BANNU-GPM detailed route

set design_input build/bannu_gpm/route.odb
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set report_dir build/bannu_gpm/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill every row before routing
# Decap cells placed after routing can break spacing to wires, so the router sees them instead.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -drc_report_iter_step 5 \
  -verbose 1

# Save
write_db build/bannu_gpm/droute.odb
puts "droute: wrote build/bannu_gpm/droute.odb"
