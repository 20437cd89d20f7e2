# BANNU-GPM utilisation and outline check

set check utilization_aspect
set out_dir $::env(OWN_OUT)
set floorplan_file $::env(OWN_FLOORPLAN_ODB)
set final_file $::env(OWN_FINAL_ODB)
set start_target 0.52
set start_tolerance 0.01
set aspect_target 1.4
set aspect_tolerance 0.05
set failures {}
set figures {}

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

# Read one database into its own session object
proc load {file} {
  if {![file exists $file]} {
    finish 0 "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  puts "utilization: read $file, [llength [$block getInsts]] instances"
  return $block
}

# Sum areas in square microns
# Flops count at their scan twin's size, because scan replaces every flop after the floorplan. Taps, fill and decaps are physical cells, not logic, and are left out.
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set db [[$block getChip] getDb]
  set cells 0.0
  set macros 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return [list $cells $macros $physical $core_area $rows]
}

# Measure the floorplan
set floorplan [load $floorplan_file]
if {[info exists ::env(OWN_FAULT)] && $::env(OWN_FAULT) ne ""} {
  puts "utilization: applying faults from $::env(OWN_FAULT)"
  set block $floorplan
  source $::env(OWN_FAULT)
}
lassign [areas $floorplan] cells macros physical core_area rows
set start [expr {($cells + $macros) / $core_area}]
puts [format "utilization: floorplan cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $macros $core_area]
puts [format "utilization: cells over the free rows %.1f%% (%.0f um2 of rows outside macros and halos)" [expr {100.0 * $cells / $rows}] $rows]
lappend figures [format "start %.1f%% (limit %.0f +- %.0f%%)" [expr {100.0 * $start}] [expr {100.0 * $start_target}] [expr {100.0 * $start_tolerance}]]
if {abs($start - $start_target) > $start_tolerance} {
  lappend failures "starting utilisation"
}

# Measure the outline
set dbu [$floorplan getDbUnitsPerMicron]
set die [$floorplan getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
puts [format "utilization: die %.1f x %.1f um" $die_width $die_height]
lappend figures [format "aspect %.3f (limit %.2f +- %.2f)" $aspect $aspect_target $aspect_tolerance]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend failures "aspect ratio"
}

# Measure the final database and hold its outline to the floorplan's
set final [load $final_file]
lassign [areas $final] cells macros physical core_area rows
set end [expr {($cells + $macros) / $core_area}]
puts [format "utilization: final cells %.0f um2, macros %.0f um2, physical cells %.0f um2" $cells $macros $physical]
lappend figures [format "final %.1f%% (no limit)" [expr {100.0 * $end}]]
foreach kind {Die Core} {
  set before [$floorplan get${kind}Area]
  set after [$final get${kind}Area]
  if {[$before xMin] != [$after xMin] || [$before yMin] != [$after yMin] || [$before xMax] != [$after xMax] || [$before yMax] != [$after yMax]} {
    lappend failures "[string tolower $kind] differs from the floorplan's"
  }
}

# Judge
set text "[join $figures {, }], $final_file"
if {[llength $failures]} {
  finish 0 "failed on [join $failures {, }]: $text"
}
finish 1 $text
