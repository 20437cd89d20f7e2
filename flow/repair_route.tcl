# BANNU-GPM post-route repair and clock fix routing

source flow/droute_steps.tcl
set output build/bannu_gpm/repair.odb
lassign [route_resume_input build/bannu_gpm/clock_fix_edit.odb $output build/bannu_gpm/keys/repair_route] design_input stamp
source flow/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set report_dir build/bannu_gpm/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route the nets that the repair and the clock fix took up
# Every other net keeps its wires, which the router checks again as it goes; one incremental pass routes the open nets, then the repair passes follow. A repair that took up no wires keeps the routes as they are, since the router would otherwise pass the whole die again.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open_nets
}
puts "repair: $open_nets nets to route"
# A pause of this stage is routed on whether or not nets are open, since its violations are not saved.
set stopped 0
if {$open_nets > 0 || $design_input ne "build/bannu_gpm/clock_fix_edit.odb"} {
  set stopped [route_from_wires $report_dir/repair_drc.rpt $::env(ROUTE_END_ITER) $route_resume_iter]
} else {
  puts "repair: no net to route, the routes kept"
}

# Save
route_save $output $stamp $stopped
