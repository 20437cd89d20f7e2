# BANNU-GPM post-route repair

set design_input build/bannu_gpm/repair_named.odb
source flow/load.tcl
set block [ord::get_db_block]
set report_dir build/bannu_gpm/reports

# Time the routed wires at each corner
foreach corner {slow fast} {
  read_spef -corner $corner build/bannu_gpm/repair_named.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
proc report_slack {stage} {
  puts [format "repair: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "routed"
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/repair_setup_before.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/repair_hold_before.txt
report_clock_latency > $report_dir/repair_latency_before.txt

# Record every cell as the repair finds it
proc is_physical {master} {
  expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take out the fill and open the global route
remove_fillers
foreach pattern $::env(REPAIR_DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Estimate the edited nets from placement
# On a routed design repair_timing takes changed nets from the incremental global route, which stopped a trial on a resized driver (RSZ-0074). The routed test is set aside for the repair, so edited nets get Steiner estimates and every other net keeps its extracted parasitics.
rename ::design_is_routed ::repair_design_is_routed
proc ::design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Repair setup by flavour swaps first
# An LVT cell and its SLVT twin differ only in the implant layers, so a swap keeps every wire. When swaps close setup and hold is met, the stage adds and moves nothing and the routing session keeps the routes.
for {set pass 1} {$pass <= $::env(POST_ROUTE_SWAP_PASSES)} {incr pass} {
  set before [sta::worst_slack_cmd max]
  if {$before >= [sta::time_ui_sta $::env(POST_ROUTE_SWAP_MARGIN_PS)]} break
  repair_timing -setup -setup_margin $::env(POST_ROUTE_SWAP_MARGIN_PS) -repair_tns 100 \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp
  # A swap keeps the wires, so the extraction still holds for every net; the repair had put estimates on the swapped cells' nets.
  foreach corner {slow fast} {
    read_spef -corner $corner build/bannu_gpm/repair_named.spef
  }
  report_slack "after swap pass $pass"
  if {[sta::worst_slack_cmd max] <= $before} break
}

# Repair slew and capacitance
# Run G's sign-off found a placement buffer driving 55 loads at 460 ps of slew, against 320 ps. Case analysis hides scan_en from repair, so it is freed for this step as at global route.
# The margin is placement's: without it, run G's repaired database read up to 329.8 ps on the scan enable's clock-gate pins in sign-off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
report_slack "after slew repair"

# Repair what setup is left by sizing, flavour swap and buffering
# Pin swaps, gate clones and buffer removal would move loads between routed nets, whose old wires would then short, so they are barred.
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN_PS) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_slack "after setup repair"

# Repair hold with delay cells
foreach cell $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN_PS) -max_buffer_percent 5
foreach cell $::env(HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
report_slack "after hold repair"
rename ::design_is_routed {}
rename ::repair_design_is_routed ::design_is_routed

# Sort the cells by what the repair did to them
set added [dict create]
set resized [dict create]
set swapped 0
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    dict set added $name $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    regsub {_ASAP7_75t_(SL|L|R)$} [lindex [dict get $start_cells $name] 0] {} before
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} after
    if {$before eq $after} {
      incr swapped
    } else {
      dict set resized $name $inst
    }
  }
}
puts "repair: [dict size $added] cells added, [dict size $resized] resized, $swapped swapped in flavour"

# Legalise only the added and resized cells
# Every other placed cell is locked for the step, so the placer cannot shift routed neighbours.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $added $name] || [dict exists $resized $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take up the wires of every net on an added or resized cell
# Their pins are new or have moved, so the old wires no longer end on them. A flavour swap keeps the footprint, and the repair already dropped its nets' wires.
set rerouted [dict create]
foreach inst [concat [dict values $added] [dict values $resized]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: wires of [dict size $rerouted] nets taken up"
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt

# Fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save for the routing session
# Detailed routing runs in a session of its own, since the router alone takes most of the machine's memory.
write_db build/bannu_gpm/repair_edit.odb
puts "repair: wrote build/bannu_gpm/repair_edit.odb"
