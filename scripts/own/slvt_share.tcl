# BANNU-GPM SLVT share check

set check slvt_share
set out_dir $::env(OWN_OUT)
set design $::env(OWN_FINAL_ODB)
set limit 0.35

# Write the summary line and stop
proc finish {passed text} {
  global check out_dir
  set line [format "%-19s %s  %s" $check [expr {$passed ? "PASS" : "FAIL"}] $text]
  file mkdir $out_dir/results
  set handle [open $out_dir/results/$check.txt w]
  puts $handle $line
  close $handle
  puts $line
  exit [expr {$passed ? 0 : 1}]
}

# Read the database
if {![file exists $design]} {
  finish 0 "$design is missing"
}
set db [odb::dbDatabase_create]
odb::read_db $db $design
set block [[$db getChip] getBlock]
puts "slvt_share: read $design, [llength [$block getInsts]] instances"
if {[info exists ::env(OWN_FAULT)] && $::env(OWN_FAULT) ne ""} {
  puts "slvt_share: applying faults from $::env(OWN_FAULT)"
  source $::env(OWN_FAULT)
}

# Count standard cells by flavour
# Macros and the physical cells (taps, fill, decaps) carry no logic and are not counted.
set counts [dict create SLVT 0 LVT 0 other 0 physical 0 macro 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_SL$} $name]} {
    dict incr counts SLVT
  } elseif {[regexp {_ASAP7_75t_L$} $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
    dict set others $name 1
  }
}
puts "slvt_share: $counts"
if {[dict size $others]} {
  puts "slvt_share: cells of neither flavour: [lrange [dict keys $others] 0 9]"
}

# Judge
set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts other]}]
if {$cells == 0} {
  finish 0 "no standard cells in $design"
}
set share [expr {double([dict get $counts SLVT]) / $cells}]
set text [format "%.2f%% SLVT, %d of %d standard cells (limit %.0f%%), %s" [expr {100.0 * $share}] [dict get $counts SLVT] $cells [expr {100.0 * $limit}] $design]
finish [expr {$share <= $limit}] $text
