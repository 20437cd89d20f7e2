# BANNU-GPM ECO round timing report

set design_input $::env(ECO_FINAL)
set mode $::env(ECO_MODE)
set report_dir $::env(ECO_REPORTS)
source flow/load.tcl

# Read the parasitics, then the mode's constraints
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $design_input].spef
}
set ::clock_tree_built 1
# The shift constraints set their period at file level and read it as a global, so they are read at global level.
if {$mode eq "shift"} {
  puts "load: reading $::env(ECO_SDC)"
  uplevel #0 [list source $::env(ECO_SDC)]
} else {
  read_constraints $::env(ECO_SDC)
}

# Report the worst paths and slack
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/${mode}_hold_paths.txt
puts [format "eco: %s mode, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
