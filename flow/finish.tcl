# BANNU-GPM finish

set design_input build/bannu_gpm/close.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set report_dir build/bannu_gpm/reports
set final_dir build/bannu_gpm/final
file mkdir $final_dir

# Name every net apart from the instances
# A Verilog module cannot hold a net and an instance of one name; run H's clock fix named each hold cell and its output net alike.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename "${name}_net"
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# Check the routed design
check_antennas -report_file $report_dir/final_antennas.txt
check_placement -verbose
global_connect

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $final_dir/bannu_gpm.odb
write_def $final_dir/bannu_gpm.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $final_dir/bannu_gpm.v
puts "finish: wrote $final_dir/bannu_gpm.odb, .def and .v"

# Extract parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/bannu_gpm.spef
puts "finish: wrote $final_dir/bannu_gpm.spef"

# Report timing at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/bannu_gpm.spef
}
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/final_hold_paths.txt
report_clock_skew > $report_dir/final_skew.txt
report_clock_latency > $report_dir/final_latency.txt
report_design_area
puts [format "finish: worst setup slack %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "finish: worst hold slack %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
