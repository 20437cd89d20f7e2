# BANNU-GPM ECO round finish

set routed_def $::env(ECO_SPLICED_DEF)
set final_dir $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORTS)
file mkdir $final_dir $report_dir
set_thread_count $::env(THREADS)

# Read the spliced layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $routed_def
set block [ord::get_db_block]
puts "eco: read $routed_def, [llength [$block getInsts]] instances"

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
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/bannu_gpm.spef
puts "eco: wrote $final_dir/bannu_gpm.spef"
