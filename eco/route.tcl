# BANNU-GPM ECO round routing

set edit_def $::env(ECO_EDIT_DEF)
set output $::env(ECO_ROUTE_DEF)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read the edited layout from its DEF
# Held nets are rebuilt as special wiring below, which crashed on a session read from the database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $edit_def
set block [ord::get_db_block]
puts "eco: read $edit_def, [llength [$block getInsts]] instances"

# Find the round's nets, whose wires were destroyed
set dbu [$block getDbUnitsPerMicron]
set round_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend round_nets $net
}
puts "eco: [llength $round_nets] nets to route"

# Mark the tiles around the round's nets
# The session keeps only these tiles, because a plain detailed route of the edited block passed 25 GB a tenth of the way into its first iteration.
set tile [expr {int($::env(ECO_TILE_UM) * $dbu)}]
set margin [expr {int($::env(ECO_MARGIN_UM) * $dbu)}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $tile + 1}]
set rows [expr {[$die yMax] / $tile + 1}]
set marked [dict create]
proc mark {x1 y1 x2 y2} {
  global tile columns rows marked
  for {set i [expr {max(0, $x1 / $tile)}]} {$i <= min($columns - 1, $x2 / $tile)} {incr i} {
    for {set j [expr {max(0, $y1 / $tile)}]} {$j <= min($rows - 1, $y2 / $tile)} {incr j} {
      dict set marked $i,$j 1
    }
  }
}
proc touches {x1 y1 x2 y2} {
  global tile marked
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      if {[dict exists $marked $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
set kept_insts [dict create]
foreach net $round_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set kept_insts [$inst getName] 1
    lappend boxes [$inst getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  mark [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
puts "eco: [dict size $marked] of [expr {$columns * $rows}] tiles of $::env(ECO_TILE_UM) um kept"

# Hold every other routed signal net as special wiring inside the tiles
# The router leaves special wiring alone, so it routes only the round's nets.
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![touches [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes inside the tiles"

# Remove the cells outside the tiles
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $kept_insts [$inst getName]]} continue
  set box [$inst getBBox]
  if {[touches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $removed cells outside the tiles removed, [llength [$block getInsts]] left"

# Block every routing layer outside the tiles
# Routes then stay where the held wires are seen, and cannot cross the removed ones.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set blocked 0
for {set j 0} {$j < $rows} {incr j} {
  set first -1
  for {set i 0} {$i <= $columns} {incr i} {
    set free [expr {$i < $columns && ![dict exists $marked $i,$j]}]
    if {$free && $first < 0} {
      set first $i
    } elseif {!$free && $first >= 0} {
      set x1 [expr {$first * $tile}]
      set x2 [expr {min([$die xMax], $i * $tile)}]
      set y1 [expr {$j * $tile}]
      set y2 [expr {min([$die yMax], ($j + 1) * $tile)}]
      foreach layer $layers {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      }
      incr blocked
      set first -1
    }
  }
}
puts "eco: $blocked runs of free tiles blocked on [llength $layers] layers"

# Route the round's nets
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion_route.rpt -verbose
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER) \
  -drc_report_iter_step 5 \
  -verbose 1

# Save the routed nets
write_def $output
puts "eco: wrote $output"
