# BANNU-GPM ECO round legalisation

# Sort the cells by what the round did to them
# A change of flavour alone keeps the footprint and pin shapes, so such a cell stays where it is. The repair still drops its nets' wires, and the routing session routes every net without wires.
set added [dict create]
set resized [dict create]
set swapped [dict create]
set end_count 0
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  incr end_count
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    dict set added $name $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    if {[flavourless [lindex [dict get $start_cells $name] 0]] eq [flavourless $master]} {
      dict set swapped $name $inst
    } else {
      dict set resized $name $inst
    }
  }
}
set removed [expr {[dict size $start_cells] + [dict size $added] - $end_count}]
puts "eco: [dict size $added] cells added, [dict size $resized] resized, [dict size $swapped] swapped, $removed removed"

# A swap round ends here: no cell moved or changed shape, so every wire stays
if {$eco_kind eq "swap"} {
  if {[dict size $added] || [dict size $resized] || $removed} {
    error "eco: a swap round added, resized or removed cells"
  }
  report_slack "swapped"
  set share [expr {100.0 * [dict size $swapped] / [dict size $start_cells]}]
  puts [format "eco: %.2f%% of the start's standard cells added, resized or swapped" $share]
  puts "eco: 0 resized cells moved by legalisation"
  puts "eco: wires of 0 nets destroyed"
  write_db $edit_output
  puts "eco: wrote $edit_output"
  return
}

# Legalise only the added and resized cells
# Every other placed cell is locked for the step and placed again after it, so the placer cannot shift neighbours.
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
check_placement -verbose

# Count the resized cells that moved
set moved 0
dict for {name inst} $resized {
  lassign [dict get $start_cells $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
puts "eco: $moved resized cells moved by legalisation"

# Destroy the wires of every net on an added or resized cell
# Their pins are new or have changed shape, so the old wires no longer end on them. The incremental global route then gives these nets new guides.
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
puts "eco: wires of [dict size $rerouted] nets destroyed"

# Close the global route
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
global_connect

# Report the legalised edit
# Unchanged nets keep their extracted parasitics and edited ones their Steiner estimates, because a global route estimate of every net read hold 34 ps worse than the extraction on the first trial.
report_slack "legalised"
set share [expr {100.0 * ([dict size $added] + [dict size $resized] + [dict size $swapped]) / [dict size $start_cells]}]
puts [format "eco: %.2f%% of the start's standard cells added, resized or swapped" $share]

# Fill every row
# As in the main flow, decaps placed after routing can break spacing to wires, so the router sees them instead.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database for the routing session
write_db $edit_output
puts "eco: wrote $edit_output"
