# BANNU-GPM timing ECO round 1

source eco/start.tcl

# Estimate the edited nets from placement
# On a routed design repair_timing takes changed nets from the incremental global route, which stopped the first trial on a resized driver (RSZ-0074). The routed test is set aside for the repair, so edited nets get Steiner estimates and every other net keeps its extracted parasitics.
rename ::design_is_routed ::eco_design_is_routed
proc ::design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Repair setup by sizing, flavour swap and buffering
# Pin swaps, gate clones and buffer removal are barred, since a round only resizes, swaps flavour or adds buffers.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(ECO_REPAIR_TNS) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
report_slack "after setup repair"

# Repair hold with delay cells
foreach cell $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 2 -verbose
foreach cell $::env(HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
report_slack "after hold repair"
rename ::design_is_routed {}
rename ::eco_design_is_routed ::design_is_routed

source eco/legalise.tcl
