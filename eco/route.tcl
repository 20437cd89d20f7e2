# BANNU-GPM ECO round routing

set output $::env(ECO_ROUTED)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source flow/droute_steps.tcl
# A round's route may pause at the session time limit, as the main flow's may.
set round_dir [file dirname $output]
lassign [route_resume_input $::env(ECO_EDIT) $output [file dirname $round_dir]/keys/[file tail $round_dir]_route] design_input stamp
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Count the round's nets, whose wires the edit took up
set round_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr round_nets
}
puts "eco: $round_nets nets to route"

# Route the round's nets in detail
# Every other net keeps its wires. The router is stepped as in the main flow: one incremental pass routes the open nets and checks the whole die, then its repair passes run. The router needs most of the machine's memory, so a round routes alone. A round that took up no wires keeps its routes as they are.
set stopped 0
if {$round_nets > 0 || $design_input ne $::env(ECO_EDIT)} {
  set stopped [route_from_wires $report_dir/route_drc.rpt $::env(ECO_ROUTE_END_ITER) $route_resume_iter]
} else {
  puts "eco: no net to route, the routes kept"
}

# Save
route_save $output $stamp $stopped
