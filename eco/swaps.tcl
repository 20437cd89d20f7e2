# BANNU-GPM timing ECO swap round

set eco_kind swap
source eco/start.tcl

# Estimate the edited nets from placement
# On a routed design repair_timing takes changed nets from the incremental global route, which stopped the first trial on a resized driver (RSZ-0074). The routed test is set aside for the repair, so edited nets get Steiner estimates and every other net keeps its extracted parasitics.
rename ::design_is_routed ::eco_design_is_routed
proc ::design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Repair setup by flavour swaps alone
# An LVT cell and its SLVT twin differ only in the implant layers, so a swap keeps every wire and the round needs no routing. Each pass starts from the last one's slack and the round stops at zero slack or when a pass gains nothing.
for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES)} {incr pass} {
  set before [sta::worst_slack_cmd max]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(ECO_REPAIR_TNS) \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -verbose
  # Keep each swap within its own cell
  # The resizer counts BUFx4 and the hold buffer HB4xp67 as flavours of one footprint, but their pins differ, so such a swap is turned into the start cell's own twin of the chosen flavour.
  set twins 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set start_master [lindex [dict get $start_cells $name] 0]
    set master [[$inst getMaster] getName]
    if {[flavourless $master] eq [flavourless $start_master]} continue
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "eco: no single cell $name to set back"
    }
    replace_cell $cell "[flavourless $start_master]_ASAP7_75t_$flavour"
    incr twins
  }
  puts "eco: swap pass $pass, $twins swaps across cells set back to the start cell's twin"
  # A swap keeps the wires, so the start's extraction still holds for every net; the repair had put estimates on the swapped cells' nets.
  foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
  }
  report_slack "after swap pass $pass"
  set after [sta::worst_slack_cmd max]
  if {$after >= [sta::time_ui_sta $::env(ECO_SETUP_MARGIN_PS)] || $after <= $before} break
}

# Hold is reported, not repaired: a swap round adds no cell
rename ::design_is_routed {}
rename ::eco_design_is_routed ::design_is_routed

source eco/legalise.tcl
