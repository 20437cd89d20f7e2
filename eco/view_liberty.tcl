# BANNU-GPM Liberty view

set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DB)
set output $::env(VIEW_OUTPUT)
set_thread_count $::env(THREADS)
file mkdir [file dirname $output]

# Read one corner only
# With several corners loaded, every view took the slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $database
read_spef [file rootname $database].spef
puts "view: $corner corner, $database"

# Read the functional constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model, so the command is set aside while the SDC is read.
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell

# Write the timing model
write_timing_model -library_name bannu_gpm_$corner -cell_name bannu_gpm $output
puts "view: wrote $output"
