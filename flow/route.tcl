# BANNU-GPM global route

set design_input build/bannu_gpm/cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set report_dir build/bannu_gpm/reports

foreach pattern $::env(REPAIR_DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: before repair, worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair slew and capacitance on routed wires
# Case analysis hides scan_en from repair, so it is freed for this step as at placement.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup, then hold
# Buffering is allowed here, within a bound, because the clock gate copies sit among their flops and their enable nets then span several tap regions, which sizing alone cannot drive.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_buffer_percent $::env(ROUTE_SETUP_BUFFER_PERCENT)
set before [llength [$block getInsts]]
foreach cell $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
# The repair keeps the margins of the estimate's measured error, and the SRAM clock pins a further margin by their own hold uncertainty.
# A pin's uncertainty replaces its clock's, so the pins take the constraints' figure for clk plus the extra margin.
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} [read [open constraints/func.sdc]] -> clock_hold]} {
  error "route: no hold uncertainty for clk in constraints/func.sdc"
}
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
puts "route: [llength $sram_clock_pins] SRAM clock pins at [expr {$clock_hold + $::env(ROUTE_SRAM_HOLD_EXTRA_PS)}] ps of hold uncertainty for repair"
set_clock_uncertainty -hold [expr {$clock_hold + $::env(ROUTE_SRAM_HOLD_EXTRA_PS)}] $sram_clock_pins
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -max_buffer_percent 30
unset_clock_uncertainty -hold $sram_clock_pins
foreach cell $::env(HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
puts "route: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Check antennas
# The kit's technology LEF states no antenna rules, so repair has nothing to act on. The check still runs and is reported.
repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
check_antennas -report_file $report_dir/route_antennas.txt
check_placement -verbose
global_connect

# Save
write_db build/bannu_gpm/route.odb
puts "route: wrote build/bannu_gpm/route.odb"

# Report timing
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/route_hold_paths.txt
report_clock_skew > $report_dir/route_skew.txt
puts [format "route: worst setup slack %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "route: worst hold slack %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
