# BANNU-GPM timing ECO round 3

# Flavour swaps on round 2's routed and extracted database
# Round 2 met its margin on estimates for the nets that it rerouted; the swaps close what their routed wires took.
source eco/swaps.tcl

# Close hold by flavour swaps
# Round 2's routed database reads hold short at FF on scan-input paths from registers that round 2 swapped to SLVT. An SLVT cell on the worst hold path, or else the SLVT buffer that clocks its launching register, goes back to LVT, which slows the path by a few picoseconds and keeps every wire. A swap stays only if that endpoint's hold slack gains and setup keeps the round's margin, or its slack before the swap if that was lower.
set hold_target [sta::time_ui_sta $::env(ECO_HOLD_MARGIN_PS)]
set setup_margin [sta::time_ui_sta $::env(ECO_SETUP_MARGIN_PS)]
set hold_steps 100
set hold_swaps 0
set tried [dict create]

# Swap one cell to LVT and keep it only if it helps
proc try_lvt {cell endpoint} {
  global setup_margin
  set master [get_property $cell ref_name]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [get_property $endpoint slack_min]
  replace_cell $cell [regsub {_SL$} $master _L]
  set setup_floor [expr {min($setup_before, $setup_margin)}]
  if {[get_property $endpoint slack_min] > $hold_before && [sta::worst_slack_cmd max] >= $setup_floor} {
    return 1
  }
  replace_cell $cell $master
  return 0
}

for {set step 0} {$step < $hold_steps} {incr step} {
  if {[sta::worst_slack_cmd min] >= $hold_target} break
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_property $path endpoint]

  # SLVT cells on the data path, the launching register included
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {_SL$} [get_property $cell ref_name]] && ![dict exists $tried [get_full_name $cell]]} {
      lappend candidates $cell
    }
  }

  # Else the SLVT buffer that clocks the launching register
  if {![llength $candidates]} {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
    if {[llength $clock_pin] == 1} {
      set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
      if {[llength $buffer] == 1 && [regexp {^BUF.*_SL$} [get_property $buffer ref_name]] && ![dict exists $tried [get_full_name $buffer]]} {
        lappend candidates $buffer
      }
    }
  }
  if {![llength $candidates]} {
    puts "eco: the hold path to [get_full_name $endpoint] has no SLVT cell left to swap"
    break
  }

  # Take the first candidate that helps
  set kept 0
  foreach cell $candidates {
    dict set tried [get_full_name $cell] 1
    if {[try_lvt $cell $endpoint]} {
      incr hold_swaps
      set kept 1
      puts "eco: [get_full_name $cell] swapped to LVT for the hold path to [get_full_name $endpoint]"
      break
    }
  }
  if {!$kept} {
    puts "eco: no swap on the hold path to [get_full_name $endpoint] gains hold with setup kept"
  }
}

# Time the round on the start's extraction again, since a swap keeps the wires
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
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
