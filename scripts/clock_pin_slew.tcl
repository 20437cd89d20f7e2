# BANNU-GPM clock pin slew at the typical corner

# Read the typical views, the database and its SPEF
# A diagnostic, not a check: sign-off's clocks check is the judge. The typical views are the slow list with the corner's name changed.
set_thread_count 4
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    error "clock_pin_slew: no typical view $typical"
  }
  read_liberty $typical
}
read_db $::env(SLEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set block [ord::get_db_block]
set limit $::env(SLEW_LIMIT_PS)

# Take the slew at every input pin on a clock net
set sinks 0
set tree 0
set over_sinks 0
set over_tree 0
set worst_sink 0.0
set by_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      error "clock_pin_slew: no timing pin for [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    set master [[$iterm getInst] getMaster]
    set is_tree [regexp {^(BUF|HB)} [$master getName]]
    if {$is_tree} {
      incr tree
    } else {
      incr sinks
      set worst_sink [expr {max($worst_sink, $slew)}]
    }
    if {$slew <= $limit} continue
    if {$is_tree} {
      incr over_tree
    } else {
      incr over_sinks
    }
    set name [$net getName]
    if {![dict exists $by_net $name] || $slew > [lindex [dict get $by_net $name] 0]} {
      dict set by_net $name [list $slew [[$iterm getInst] getName]]
    }
  }
}
puts [format "clock_pin_slew: %d register and macro clock pins, worst %.1f ps, %d over %.0f ps" $sinks $worst_sink $over_sinks $limit]
puts [format "clock_pin_slew: %d clock tree buffer inputs, %d over %.0f ps on %d nets" $tree $over_tree $limit [dict size $by_net]]
foreach {name entry} [lsort -stride 2 -index {1 0} -real -decreasing [dict get $by_net]] {
  puts [format "clock_pin_slew: %6.1f ps  %s  at %s" [lindex $entry 0] $name [lindex $entry 1]]
}
