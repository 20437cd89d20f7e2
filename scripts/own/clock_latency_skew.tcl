# BANNU-GPM clock insertion and skew at one corner

set corner $::env(OWN_CORNER)
set design $::env(OWN_FINAL_ODB)
set parasitics $::env(OWN_SPEF)
set work $::env(OWN_OUT)/clock_latency_skew
set insertion_limit $::env(OWN_CLOCK_INSERTION_PS)
set skew_limit $::env(OWN_CLOCK_SKEW_PS)
set balance_limit $::env(OWN_CLOCK_BALANCE_PS)
file mkdir $work
file delete -force $work/$corner.txt

# Check the inputs
set libs $::env(OWN_LIBS_$corner)
foreach file [concat $design $parasitics $libs] {
  if {![file exists $file]} {
    puts "clock: $corner: $file is missing"
    exit 1
  }
}

# Read the corner's libraries and the database
puts "clock: $corner: reading [llength $libs] libraries"
foreach lib $libs {
  read_liberty $lib
}
read_db $design
puts "clock: $corner: read $design"

# Read the extraction, which serves every corner
read_spef $parasitics
puts "clock: $corner: read $parasitics"

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
foreach file $::env(OWN_SDC) {
  source $file
}

# Remove the derates, since the targets are nominal insertion and skew at the corner
unset_timing_derate

# Apply injected faults
if {[info exists ::env(OWN_FAULT)] && $::env(OWN_FAULT) ne ""} {
  puts "clock: $corner: applying faults from $::env(OWN_FAULT)"
  source $::env(OWN_FAULT)
}

# Collect rising arrivals at every register and macro clock pin of one clock
proc arrivals {clock} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    puts "clock: $clock is not propagated"
    exit 1
  }
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "clock: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  if {![llength $values]} {
    puts "clock: $clock reaches no register"
    exit 1
  }
  return [lsort -real -index 0 $values]
}

# Measure both clocks
set figures [dict create corner $corner]
foreach clock {clk axi_clk} {
  set values [arrivals $clock]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  lassign [lindex $values 0] earliest earliest_pin
  lassign [lindex $values end] latest latest_pin
  dict set figures ${clock}_sinks [llength $values]
  dict set figures ${clock}_insertion [format %.1f $latest]
  dict set figures ${clock}_skew [format %.1f [expr {$latest - $earliest}]]
  dict set figures ${clock}_mean [format %.1f [expr {$sum / [llength $values]}]]
  puts [format "clock: %s: %s %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $corner $clock [llength $values] $earliest $latest [dict get $figures ${clock}_mean]]
  puts "clock: $corner: $clock earliest $earliest_pin, latest $latest_pin"
}
dict set figures balance [format %.1f [expr {abs([dict get $figures axi_clk_mean] - [dict get $figures clk_mean])}]]

# Judge the corner
set passed [expr {[dict get $figures clk_insertion] <= $insertion_limit && [dict get $figures axi_clk_insertion] <= $insertion_limit && \
  [dict get $figures clk_skew] <= $skew_limit && [dict get $figures balance] <= $balance_limit}]
dict set figures verdict [expr {$passed ? "PASS" : "FAIL"}]
set handle [open $work/$corner.txt w]
puts $handle $figures
close $handle
puts [format "clock: %s: %s insertion clk %.1f, axi_clk %.1f ps (limit %s), clk skew %.1f ps (limit %s), balance %.1f ps (limit %s)" \
  $corner [dict get $figures verdict] [dict get $figures clk_insertion] [dict get $figures axi_clk_insertion] $insertion_limit \
  [dict get $figures clk_skew] $skew_limit [dict get $figures balance] $balance_limit]
exit [expr {$passed ? 0 : 1}]
