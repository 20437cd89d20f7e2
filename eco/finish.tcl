# BANNU-GPM ECO round finish

set design_input $::env(ECO_ROUTED)
set final_dir $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORTS)
file mkdir $final_dir $report_dir
source flow/load.tcl
set block [ord::get_db_block]

# Check and connect
check_antennas -report_file $report_dir/antennas.txt
check_placement -verbose
global_connect

# Write the database, DEF and netlist
write_db $final_dir/bannu_gpm.odb
write_def $final_dir/bannu_gpm.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $final_dir/bannu_gpm.v
puts "eco: wrote $final_dir/bannu_gpm.odb, .def and .v"

# Extract parasitics
# Extraction drops the router's patches from the wires in memory, so the database is written first.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/bannu_gpm.spef
puts "eco: wrote $final_dir/bannu_gpm.spef"
