# BANNU-GPM timing ECO round 2

source eco/start.tcl

# Estimate the edited nets from placement
# As in round 1: edited nets get Steiner estimates and every other net keeps its extracted parasitics.
rename ::design_is_routed ::eco_design_is_routed
proc ::design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Repair setup by sizing and buffering
# Round 1 swapped every cell that a swap could speed. The paths left run through SLVT cells over long wires into clock gate enables, and the flow bars the clock gates themselves, so the repair sizes their drivers and buffers their wires. Gate cloning, pin swaps and buffer removal change more than a timing ECO may, and are left out. The margin covers the routing of the edited nets.
repair_timing -setup -setup_margin $::env(ECO_ROUTE_SETUP_MARGIN_PS) -repair_tns $::env(ECO_REPAIR_TNS) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
report_slack "after sizing and buffering"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/edit_setup_paths.txt

# Repair hold if the edit took any, with the hold cells freed for it alone
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $::env(ECO_HOLD_MARGIN_PS)]} {
  foreach cell $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  foreach cell $::env(HOLD_CELLS) {
    set_dont_use [get_lib_cells */$cell]
  }
  report_slack "after hold repair"
}
rename ::design_is_routed {}
rename ::eco_design_is_routed ::design_is_routed

source eco/legalise.tcl
