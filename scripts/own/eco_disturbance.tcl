# BANNU-GPM ECO disturbance check

set check eco_disturbance
set out_dir $::env(OWN_OUT)
set start_file $::env(OWN_ECO_START)
set round_files $::env(OWN_ECO_ROUNDS)
set limit 0.04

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
  if {$file eq "" || ![file exists $file]} {
    finish 0 "database '$file' is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  puts "eco_disturbance: read $file, [llength [$block getInsts]] instances"
  return $block
}

# List the standard cells by name
# Macros, taps, fill and decaps carry no logic, and fill is placed afresh in every round, so they are not counted.
proc cells {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master isSequential]]
  }
  return $found
}

# Name a cell's function without drive strength and flavour
proc function {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  regsub {x[0-9p]+f?$} $base {} function
  return $function
}

if {$start_file eq ""} {
  finish 0 "no start database given (OWN_ECO_START)"
}
if {![llength $round_files]} {
  finish 0 "no round database given (OWN_ECO_ROUNDS)"
}
set start_block [load $start_file]
set before [cells $start_block]
set passed 1
set texts {}
set index 0
foreach file $round_files {
  incr index
  set block [load $file]
  if {[info exists ::env(OWN_FAULT)] && $::env(OWN_FAULT) ne ""} {
    puts "eco_disturbance: applying faults from $::env(OWN_FAULT)"
    source $::env(OWN_FAULT)
  }
  set after [cells $block]

  # Compare each start cell with the round's
  set resized 0
  set swapped 0
  set moved 0
  set touched 0
  set removed 0
  set flops 0
  set changed_function {}
  dict for {name start} $before {
    if {![dict exists $after $name]} {
      incr removed
      continue
    }
    lassign $start master x y orient
    lassign [dict get $after $name] end_master end_x end_y end_orient
    set is_touched 0
    if {$end_master ne $master} {
      set is_touched 1
      if {[function $end_master] ne [function $master]} {
        lappend changed_function "$name ($master to $end_master)"
      } elseif {[regsub {_ASAP7_75t_(SL|L|R)$} $end_master {}] eq [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]} {
        incr swapped
      } else {
        incr resized
      }
    }
    if {[list $end_x $end_y $end_orient] ne [list $x $y $orient]} {
      set is_touched 1
      incr moved
    }
    incr touched $is_touched
  }

  # Count the added cells and their kinds
  set added 0
  set not_buffers {}
  dict for {name end} $after {
    if {[dict exists $before $name]} continue
    incr added
    lassign $end master
    if {[lindex $end 4]} {
      incr flops
    }
    if {![regexp {^(BUF|HB[1-4]|INV)} $master]} {
      lappend not_buffers "$name ($master)"
    }
  }

  # Judge the round against its start
  set share [expr {double($touched + $added + $removed) / [dict size $before]}]
  set figures [format "round %d: %.2f%% of %d (resized %d, swapped %d, moved %d, added %d, removed %d, flops added %d)" \
    $index [expr {100.0 * $share}] [dict size $before] $resized $swapped $moved $added $removed $flops]
  puts "eco_disturbance: $figures, $file"
  if {$share > $limit || $flops || $removed || [llength $changed_function] || [llength $not_buffers]} {
    set passed 0
  }
  if {[llength $changed_function]} {
    puts "eco_disturbance: [llength $changed_function] cells changed function: [lrange $changed_function 0 9]"
    append figures ", [llength $changed_function] changed function"
  }
  if {[llength $not_buffers]} {
    puts "eco_disturbance: [llength $not_buffers] added cells are not buffers: [lrange $not_buffers 0 9]"
    append figures ", [llength $not_buffers] added non-buffers"
  }
  lappend texts $figures

  # Take this round as the next one's start
  set before $after
}
finish $passed "[join $texts {; }] (limit [format %.0f [expr {100.0 * $limit}]]%)"
