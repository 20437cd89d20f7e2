# BANNU-GPM ECO round start

set design_input $::env(ECO_INPUT)
set edit_output $::env(ECO_EDIT)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir [file dirname $edit_output]
source flow/load.tcl
set block [ord::get_db_block]

# Read the start's parasitics at each corner
# They come ahead of the constraints, whose port budgets count from the clock arrivals on these wires.
set start_spef [file rootname $design_input].spef
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
puts "eco: read $start_spef at both corners"

# Read the ECO constraints
set ::clock_tree_built 1
read_constraints eco/func.sdc

# Report the start at the ECO period
proc report_slack {stage} {
  puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "start"

# Record every cell as the round finds it
proc is_physical {master} {
  expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
# A cell's name without its flavour
proc flavourless {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} base
  return $base
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] standard cells at the start"

# Take out the fill and open the global route
# A swap round changes flavours only, whose cells keep their footprint and pin shapes, so it keeps the fill and every wire.
if {![info exists eco_kind]} {
  set eco_kind route
}
if {$eco_kind eq "route"} {
  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
} elseif {$eco_kind ne "swap"} {
  error "eco: unknown round kind $eco_kind"
}
puts "eco: a $eco_kind round"

# Bar the cells that the flow bars
foreach pattern $::env(REPAIR_DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
