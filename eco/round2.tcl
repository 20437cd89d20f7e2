# BANNU-GPM timing ECO round 2

source eco/start.tcl

# Find the port registers clocked late
# A scan chain's last register can sit at the far end of a long leaf wire and be clocked past the port registers' skew limit at the ECO period: run H's tail of scan chain 3 read 44.5 ps after the mean at SS and 44.6 ps at FF against 44.4 ps, 0.66 ps of it on the leaf wire. The flow's reading, taken here on the start's extracted wires, carries the late derate and runs above sign-off's (run H: 55.3 ps for that register), so a register moves from ECO_PORT_SKEW_MOVE_PS after the mean, a tenth under the limit.
source eco/port_registers.tcl
set arrivals [port_register_arrivals [port_registers $block {clk axi_clk scan_en}] clk]
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [llength $arrivals]}]
set leaf_moves {}
foreach entry [lsort -real -decreasing -index 1 $arrivals] {
  lassign $entry name arrival
  if {$arrival - $mean <= $::env(ECO_PORT_SKEW_MOVE_PS)} break
  lappend leaf_moves $name
  puts [format "eco: port register %s clocked %.1f ps after the mean" $name [expr {$arrival - $mean}]]
}
puts [format "eco: %d clk port registers, mean arrival %.1f ps, %d over %.1f ps after it" \
  [llength $arrivals] $mean [llength $leaf_moves] $::env(ECO_PORT_SKEW_MOVE_PS)]

# Estimate the edited nets from placement
# As in round 1: edited nets get Steiner estimates and every other net keeps its extracted parasitics.
rename ::design_is_routed ::eco_design_is_routed
proc ::design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Move those registers beside their leaf buffer
# The clock tree keeps its cells, places and sinks; each register alone moves, legalised with every other cell locked, and its nets are routed again. One that legalisation puts no nearer its buffer goes back.
set relocated [dict create]
foreach name $leaf_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name to move"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "eco: register $name has no clock net"
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: no driver on the clock net of $name"
  }
  set leaf_buffer [$driver getInst]
  $inst setOrient [$leaf_buffer getOrient]
  $inst setLocation {*}[$leaf_buffer getLocation]
  dict set relocated $name [list $inst $leaf_buffer]
}
if {[dict size $relocated]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $relocated [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name move} $relocated {
    lassign $move inst leaf_buffer
    lassign [dict get $start_cells $name] master x y
    lassign [$inst getLocation] new_x new_y
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    if {abs($new_x - $buffer_x) + abs($new_y - $buffer_y) >= abs($x - $buffer_x) + abs($y - $buffer_y)} {
      $inst setLocation $x $y
      $inst setOrient [lindex [dict get $start_cells $name] 3]
      puts "eco: legalisation put $name no nearer to [$leaf_buffer getName], left in place"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts [format "eco: moved %s from (%.3f, %.3f) to (%.3f, %.3f) um beside %s" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [$leaf_buffer getName]]
  }
}

# Keep the hold cells out of the repair
# The resizer counts BUFx4 and the hold buffer HB4xp67 as one footprint, and a first run turned 14 of the base's hold cells into BUFx4 SLVT, which lost their hold margin once routed. They are held for the repair and freed after it.
set hold_masters {}
foreach cell $::env(HOLD_CELLS) {
  lappend hold_masters [flavourless $cell]
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hold_masters [flavourless [[$inst getMaster] getName]]] < 0} continue
  if {[$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
puts "eco: [llength $held] hold cells held for the repair"

# Repair setup by sizing and buffering
# Round 1 swapped every cell that a swap could speed. The paths left run through SLVT cells over long wires into clock gate enables, and the flow bars the clock gates themselves, so the repair sizes their drivers and buffers their wires. Gate cloning, pin swaps and buffer removal change more than a timing ECO may, and are left out. The margin covers the routing of the edited nets.
repair_timing -setup -setup_margin $::env(ECO_ROUTE_SETUP_MARGIN_PS) -repair_tns $::env(ECO_REPAIR_TNS) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
report_slack "after sizing and buffering"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/edit_setup_paths.txt

# Repair hold if the edit took any, with the hold cells freed for it alone
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $::env(ECO_HOLD_MARGIN_PS)]} {
  foreach cell $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  foreach cell $::env(HOLD_CELLS) {
    set_dont_use [get_lib_cells */$cell]
  }
  report_slack "after hold repair"
}
foreach inst $held {
  if {[dict get $start_cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: hold cell [$inst getName] changed in the repair"
  }
  $inst setDoNotTouch 0
}
rename ::design_is_routed {}
rename ::eco_design_is_routed ::design_is_routed

source eco/legalise.tcl
