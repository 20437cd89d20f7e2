# BANNU-GPM timing ECO round 3

# Flavour swaps on round 2's routed and extracted database
# Round 2 met its margin on estimates for the nets that it rerouted; the swaps close what their routed wires took.
source eco/swaps.tcl

# Close hold by flavour swaps
# Round 2's routed database reads hold short at FF on scan-input paths from registers that round 2 swapped to SLVT. Each pass takes every path with hold short of the target, swaps the first SLVT cell on it (the launching register, when it is SLVT) back to LVT, which slows the path by a few picoseconds and keeps every wire, and times the round again on the start's extraction. A swap's nets get estimates until then, so a pass is judged only after that reading. A pass that leaves setup short of the round's margin, or of its slack before the pass if that was lower, holds its swaps and runs setup swap passes elsewhere; it is undone, with those setup swaps, if setup then stays under 1 ps or hold gains nothing, and that ends the loop.
set hold_target [sta::time_ui_sta $::env(ECO_HOLD_MARGIN_PS)]
set setup_margin [sta::time_ui_sta $::env(ECO_SETUP_MARGIN_PS)]
set hold_passes 4
set hold_swaps 0
proc read_start_spef {} {
  global start_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
  }
}
# Each standard cell's master, to undo a pass
proc masters {} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} continue
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}
proc restore_masters {saved} {
  global block
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $saved $name] || [dict get $saved $name] eq [[$inst getMaster] getName]} continue
    replace_cell [get_cells $name] [dict get $saved $name]
    incr restored
  }
  return $restored
}

# Win back setup by flavour swaps, with the hold swaps held
# As in the swap round: each pass is timed on the start's extraction, and a swap across cells is set back to the start cell's twin.
proc setup_swap_passes {stage} {
  global block start_cells
  for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES)} {incr pass} {
    set before [sta::worst_slack_cmd max]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(ECO_REPAIR_TNS) \
      -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
      -skip_size_down -skip_last_gasp
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $start_cells $name]} continue
      set start_master [lindex [dict get $start_cells $name] 0]
      set master [[$inst getMaster] getName]
      if {[flavourless $master] eq [flavourless $start_master]} continue
      regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
      replace_cell [get_cells $name] "[flavourless $start_master]_ASAP7_75t_$flavour"
    }
    read_start_spef
    report_slack "$stage, setup swap pass $pass"
    set after [sta::worst_slack_cmd max]
    if {$after >= [sta::time_ui_sta $::env(ECO_SETUP_MARGIN_PS)] || $after <= $before} break
  }
}

# A hold pass may leave setup above this floor, or its slack before the pass if lower
# The flow's timer and sign-off's agreed within 0.1 ps on setup and hold on the first round 3 database, so a hold fix that costs setup needs 1 ps kept, not the swap rounds' 5 ps.
set hold_setup_floor [sta::time_ui_sta 1]
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  if {[sta::worst_slack_cmd min] >= $hold_target} break
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  set saved [masters]
  set swaps [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {_SL$} $master] && ![dict exists $swaps [get_full_name $cell]]} {
        dict set swaps [get_full_name $cell] [list $cell $master]
        break
      }
    }
  }
  if {![dict size $swaps]} {
    puts "eco: hold pass $pass finds no SLVT cell on the paths short of hold"
    break
  }
  dict for {name entry} $swaps {
    lassign $entry cell master
    replace_cell $cell [regsub {_SL$} $master _L]
  }
  read_start_spef
  report_slack "after hold pass $pass, [dict size $swaps] cells to LVT"
  set setup_floor [expr {min($setup_before, $setup_margin)}]
  # A swap that costs setup is held while setup swaps elsewhere win it back
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    set held {}
    dict for {name entry} $swaps {
      set inst [sta::sta_to_db_inst [lindex $entry 0]]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    # As in the swap round, the repair takes edited nets' estimates from placement, not from the global route
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {
      return 0
    }
    est::set_parasitics_src placement
    setup_swap_passes "after hold pass $pass"
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    set setup_floor [expr {min($setup_before, $hold_setup_floor)}]
  }
  if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] <= $hold_before} {
    puts "eco: hold pass $pass undone, [restore_masters $saved] cells set back"
    read_start_spef
    report_slack "hold pass $pass undone"
    break
  }
  incr hold_swaps [dict size $swaps]
  dict for {name entry} $swaps {
    puts "eco: $name swapped to LVT for hold"
  }
}
report_slack "after $hold_swaps hold swaps"
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/edit_hold_paths.txt

# Check and save the round again
set swapped 0
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name] || [flavourless [lindex [dict get $start_cells $name] 0]] ne [flavourless $master]} {
    error "eco: round 3 changed $name beyond its flavour"
  }
  if {[lindex [dict get $start_cells $name] 0] ne $master} {
    incr swapped
  }
}
puts [format "eco: round 3 swapped %d cells, %.2f%% of the start's standard cells" $swapped \
  [expr {100.0 * $swapped / [dict size $start_cells]}]]
write_db $edit_output
puts "eco: wrote $edit_output"
