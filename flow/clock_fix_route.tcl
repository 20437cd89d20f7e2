# BANNU-GPM clock pin slew fix routing

set design_input build/bannu_gpm/clock_fix_edit.odb
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set report_dir build/bannu_gpm/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route the clock nets that the fix took up
# Every other net keeps its wires; the router is stepped from them as in the repair's routing.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open_nets
}
puts "clock_fix: $open_nets nets to route"
if {$open_nets > 0} {
  source flow/droute_steps.tcl
  route_from_wires $report_dir/clock_fix_drc.rpt $::env(ROUTE_END_ITER)
} else {
  puts "clock_fix: no net to route, the routes kept"
}

# Save
write_db build/bannu_gpm/clock_fix.odb
puts "clock_fix: wrote build/bannu_gpm/clock_fix.odb"
