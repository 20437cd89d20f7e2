# BANNU-GPM detailed route from saved wires

# Once any net has wires, the router's own schedule runs its first three iterations in incremental mode, which
# routes only nets without wires and repairs nothing; on this block each such pass costs as much as a fresh one
# (run G's repair route: 1 h 30, 1 h 29 and 57 min, 9,436 to 5,354 violations). From saved wires the router is
# therefore stepped by hand: one incremental pass, which routes the nets without wires and checks the whole die,
# then the router's own schedule from its first repair iteration (3) to its end, stopping at zero violations.
# The check cannot be left out: the saved violations are not read back, and a repair pass alone sees none.

# Router costs as the router defines them
set drt_shape_cost 8
set drt_marker_cost 32

# Guide pieces, in gcells
# At 100 violations or fewer, a pass in rip-up mode 0 or 2 routes the router's guide clips: the global-route guides of the
# nets in a violation that touch it, with boxes of one direction that touch merged into their bounding box. A long guide
# makes a long clip that runs on one thread (run J, iteration 7: 122.6 min). While the router runs, each guide longer than
# this is cut at gcell lines into pieces of this length, which cover the same gcells.
set drt_guide_piece_gcells 7

# Stock schedule from iteration 3
# Columns: clip size, offset, maze iterations, shape cost, marker cost and fixed-shape cost (as multiples), marker decay,
# rip-up mode (0 nets in violations, 1 every net, 2 nets near violations, 3 incremental, as the router numbers them).
# The router's own loop also widens the clip of a repair pass when a pass gains little; the steps keep the stock size.
set drt_schedule {
  {7  0  8  1  1  2 0.950 0}  {7 -1  8  1  1  2 0.950 0}  {7 -2  8  1  1  2 0.950 0}  {7 -3  8  1  1  2 0.950 0}
  {7 -4  8  1  1  2 0.950 0}  {7 -5  8  1  1  2 0.950 0}  {7 -6  8  1  1  2 0.950 0}  {7  0  8  2  1  3 0.950 0}
  {7 -1  8  2  1  3 0.950 0}  {7 -2  8  2  1  3 0.950 0}  {7 -3  8  2  1  3 0.950 0}  {7 -4  8  2  1  3 0.950 0}
  {7 -5  8  2  1  4 0.950 0}  {7 -6  8  2  1  4 0.950 0}  {7 -3  8  1  1  4 0.950 1}  {7  0  8  4  1  4 0.950 0}
  {7 -1  8  4  1  4 0.950 0}  {7 -2  8  4  1 10 0.950 0}  {7 -3  8  4  1 10 0.950 0}  {7 -4  8  4  1 10 0.950 0}
  {7 -5  8  1  1 10 0.950 2}  {7 -6  8  4  1 10 0.950 0}  {5 -2  8  1  1 10 0.950 1}  {7  0  8  8  2 10 0.950 0}
  {7 -1  8  8  2 10 0.950 0}  {7 -2  8  8  2 10 0.950 0}  {7 -3  8  8  2 10 0.950 0}  {7 -4  8  1  1 50 0.950 2}
  {7 -5  8  8  2 50 0.950 0}  {7 -6  8  8  2 50 0.950 0}  {3 -1  8  1  1 50 0.950 1}  {7  0  8 16  4 50 0.950 0}
  {7 -1  8 16  4 50 0.950 0}  {7 -2  8 16  4 50 0.950 0}  {7 -3  8  1  1 50 0.950 2}  {7 -4  8 16  4 50 0.950 0}
  {7 -5  8 16  4 50 0.950 0}  {7 -6  8 16  4 100 0.990 0} {3 -2  8  1  1 100 0.990 1} {7  0 16 16  4 100 0.990 0}
  {7 -1 16 16  4 100 0.990 0} {7 -2 16  1  1 100 0.990 2} {7 -3 16 16  4 100 0.990 0} {7 -4 16 16  4 100 0.990 0}
  {7 -5 16 16  4 100 0.990 0} {7 -6 16 16  4 100 0.990 0} {3  0  8  1  1 100 0.990 1} {7  0 32 32  8 100 0.999 0}
  {7 -1 32  1  1 100 0.999 2} {7 -2 32 32  8 100 0.999 0} {7 -3 32 32  8 100 0.999 0} {7 -4 32 32  8 100 0.999 0}
  {7 -5 32 32  8 100 0.999 0} {7 -6 32 32  8 100 0.999 0} {3 -1  8  1  1 100 0.999 1} {7  0 64  1  1 100 0.999 2}
  {7 -1 64 64 16 100 0.999 0} {7 -2 64 64 16 100 0.999 0} {7 -3 64 64 16 100 0.999 0} {7 -4 64 64 16 100 0.999 0}
  {7 -5 64 64 16 100 0.999 0} {7 -6 64 64 16 100 0.999 0}
}

# Pick the database to route from: a saved pause of this stage, or the stage's input
# A pause is used only if it was saved from the same input database under the same stage key; any other is deleted.
proc route_resume_input {input output key_file} {
  global route_resume_iter
  set base [file rootname $output]
  set stamp "[lindex [exec md5sum $input] 0] [string trim [read [set f [open $key_file]]]][close $f]"
  set route_resume_iter 3
  if {[file exists ${base}_resume.odb] && [file exists ${base}_resume.txt]} {
    set f [open ${base}_resume.txt]
    lassign [split [string trim [read $f]] "\n"] saved_stamp saved_iter
    close $f
    if {$saved_stamp eq $stamp && [string is integer -strict $saved_iter]} {
      set route_resume_iter $saved_iter
      puts "droute: going on from ${base}_resume.odb at iteration $saved_iter"
      return [list ${base}_resume.odb $stamp]
    }
    puts "droute: ${base}_resume.odb was saved from another input or key, deleted"
  }
  file delete -force ${base}_resume.odb ${base}_resume.txt
  return [list $input $stamp]
}

# Save a pause, or the routed result and no pause
proc route_save {output stamp stopped} {
  global route_next_iter
  set base [file rootname $output]
  if {$stopped} {
    write_db ${base}_resume.odb
    set f [open ${base}_resume.txt w]
    puts $f $stamp
    puts $f $route_next_iter
    close $f
    error "droute: paused at the session time limit with [drt::detailed_route_num_drvs] violations before iteration $route_next_iter; saved ${base}_resume.odb, run the stage again to go on"
  }
  write_db $output
  file delete -force ${base}_resume.odb ${base}_resume.txt
  puts "droute: wrote $output"
}

# Clip offset for the incremental pass
# A pass can leave a wire that crosses a clip edge in two pieces that end on the edge. A whole-die pass at that offset after a
# reload takes a pin in through such an end even where all the pin's access points lie in the next clip, and stops (DRT-1231).
# The pass takes the offset with the fewest such ends on standard cell pins, the preferred one on a tie (runs/run_j.rst).
proc route_clip_offset {size preferred} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    error "droute: no gcell grid in the database, the clip edges are unknown"
  }
  set index_x [dict create]
  set i 0
  foreach c [$grid getGridX] { dict set index_x $c $i; incr i }
  set index_y [dict create]
  set i 0
  foreach c [$grid getGridY] { dict set index_y $c $i; incr i }
  set offsets {}
  for {set k 0} {$k > -$size} {incr k -1} { lappend offsets $k; set ends($k) 0 }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    # Path points on a gcell line
    set points {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      set pt [$path cget -point]
      lappend points [list [$pt getX] [$pt getY] [[$path cget -layer] getName]]
      while {[$itr getNextShape $shape]} {
        set pt [$shape cget -point]
        lappend points [list [$pt getX] [$pt getY] [[$shape cget -layer] getName]]
      }
    }
    foreach point $points {
      lassign $point x y layer
      set gi [expr {[dict exists $index_x $x] ? [dict get $index_x $x] : -1}]
      set gj [expr {[dict exists $index_y $y] ? [dict get $index_y $y] : -1}]
      if {$gi < 0 && $gj < 0} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        # Inside a pin shape on the point's layer
        lassign [$inst getLocation] lx ly
        set w [$master getWidth]
        set h [$master getHeight]
        set orient [$inst getOrient]
        set on_pin 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach g [$mpin getGeometry] {
            if {[$g getTechLayer] eq "NULL" || [[$g getTechLayer] getName] ne $layer} continue
            set x0 [$g xMin]; set x1 [$g xMax]; set y0 [$g yMin]; set y1 [$g yMax]
            if {$orient in {MY R180}} { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
            if {$orient in {MX R180}} { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
            if {$x >= $lx + $x0 && $x <= $lx + $x1 && $y >= $ly + $y0 && $y <= $ly + $y1} { set on_pin 1 }
          }
        }
        if {!$on_pin} continue
        foreach k $offsets {
          if {($gi >= 0 && ($gi - $k) % $size == 0) || ($gj >= 0 && ($gj - $k) % $size == 0)} { incr ends($k) }
        }
      }
    }
  }
  set best $preferred
  set counts {}
  foreach k $offsets {
    lappend counts "$k:$ends($k)"
    if {$ends($k) < $ends($best)} { set best $k }
  }
  puts "droute: pin wire ends on clip edges by offset [join $counts { }]; incremental pass at offset $best"
  return $best
}

# Cut long guides into pieces
# Returns the guides of each net that had a long one, in their order, for guides_restore.
proc guides_cut {piece_gcells} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [lsort -integer [$grid getGridX]]
  set lines_y [lsort -integer [$grid getGridY]]
  set saved {}
  set pieces 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    set items {}
    set new {}
    foreach guide $guides {
      set b [$guide getBox]
      set item [list [$guide getLayer] [$guide getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      lappend items $item
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
      # Cuts along the long side at every piece_gcells-th gcell line inside the box
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      lassign [expr {$horizontal ? [list $x0 $x1 $lines_x] : [list $y0 $y1 $lines_y]}] lo hi lines
      set first [expr {[lsearch -integer -sorted -bisect $lines $lo] + 1}]
      set last [lsearch -integer -sorted -bisect $lines [expr {$hi - 1}]]
      set cuts [list $lo]
      for {set j [expr {$first + $piece_gcells - 1}]} {$j <= $last} {incr j $piece_gcells} {
        lappend cuts [lindex $lines $j]
      }
      lappend cuts $hi
      foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
        lappend new [expr {$horizontal ? [list $layer $via_layer $a $y0 $b $y1 $congested $jumper $term] \
          : [list $layer $via_layer $x0 $a $x1 $b $congested $jumper $term]}]
      }
    }
    if {[llength $new] == [llength $items]} continue
    lappend saved [list $net $items]
    foreach guide $guides { odb::dbGuide_destroy $guide }
    guides_create $net $new
    incr pieces [llength $new]
  }
  puts "droute: guides of [llength $saved] nets cut into $pieces pieces of at most $piece_gcells gcells"
  return $saved
}

# Put back the guides that guides_cut replaced
proc guides_restore {saved} {
  foreach entry $saved {
    lassign $entry net items
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    guides_create $net $items
  }
  puts "droute: guides of [llength $saved] nets put back"
}

# Create guides in the order given
# A new guide goes first in its net's list, so they are made in reverse. The binding takes no corners in the constructor of
# a box, so one box is set for each guide.
proc guides_create {net items} {
  set box [odb::Rect]
  foreach item [lreverse $items] {
    lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Checksum of the block's guides, in order
proc guides_digest {file} {
  set f [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $f "[$net getName] [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}]\
        [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]"
    }
  }
  close $f
  set digest [lindex [exec md5sum $file] 0]
  file delete $file
  return $digest
}

# Route from the saved wires
# Returns 1 if the session time limit (ROUTE_STOP_MIN) ended it before the schedule did. The schedule then goes on at route_next_iter.
proc route_from_wires {drc_report end_iter {first_iter 3}} {
  global drt_shape_cost drt_marker_cost drt_schedule route_next_iter drt_guide_piece_gcells
  set start [clock seconds]
  set stop_min $::env(ROUTE_STOP_MIN)
  set guides_file [file rootname $drc_report].guides
  set guides_before [guides_digest $guides_file]
  set saved [guides_cut $drt_guide_piece_gcells]
  set next_step [lindex $drt_schedule [expr {$first_iter - 3}]]
  set offset [route_clip_offset 7 [expr {$next_step eq "" ? 0 : [lindex $next_step 1]}]]
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr 7 $offset 3 $drt_shape_cost 0 $drt_shape_cost 0.950 3 1
  puts "droute: incremental pass, [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
  set iter 3
  set stopped 0
  foreach step $drt_schedule {
    if {$iter < $first_iter} {
      incr iter
      continue
    }
    if {$iter > $end_iter || [drt::detailed_route_num_drvs] == 0} break
    if {$stop_min > 0 && [clock seconds] - $start >= $stop_min * 60} {
      set stopped 1
      break
    }
    lassign $step size offset maze shape marker fixed decay mode
    drt::step_dr $size $offset $maze [expr {$shape * $drt_shape_cost}] [expr {$marker * $drt_marker_cost}] \
      [expr {$fixed * $drt_shape_cost}] $decay $mode 0
    puts "droute: iteration $iter (rip-up mode $mode), [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
    incr iter
  }
  set route_next_iter $iter
  drt::step_end
  guides_restore $saved
  if {[guides_digest $guides_file] ne $guides_before} {
    error "droute: the guides put back differ from those before routing"
  }
  puts "droute: [drt::detailed_route_num_drvs] violations left after [expr {[clock seconds] - $start}] s"
  return $stopped
}
