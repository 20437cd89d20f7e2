# BANNU-GPM constraints view

set database $::env(VIEW_DB)
set output $::env(VIEW_OUTPUT)
set_thread_count $::env(THREADS)
file mkdir [file dirname $output]

# Read the typical corner, the database and its parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $database
read_spef [file rootname $database].spef

# Write the mode's constraints as the timer holds them
# The port budgets then stand as plain delays against this layout's clock arrivals, and the SDC needs none of the project's scripts.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc $output
puts "view: wrote $output from $::env(VIEW_SDC)"
