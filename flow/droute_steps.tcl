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

# Repair clip, in gcells
set drt_clip_gcells 7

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

# Set aside the guides of long nets
# At 100 violations or fewer the router's own flow routes "guides tiles": clips of the merged global-route guides of the
# nets in violation. Boxes of one direction that touch are merged into their bounding box, so one net with a long guide
# makes a clip of many such boxes, which runs on one thread (run J, iteration 7: 122.6 min). The router reads guides
# once, when it loads the design, and routes from saved wires without following them. The guides of each net with a box
# longer than one repair clip are therefore taken out of the database while the router loads, and put back, unchanged,
# before the database is written, since the incremental global route of later stages reads them.
proc guides_set_aside {clip_gcells} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set limit [expr {$clip_gcells * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set saved {}
  set kept 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    set long 0
    foreach guide $guides {
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > $limit} {
        set long 1
        break
      }
    }
    if {!$long} {
      incr kept [llength $guides]
      continue
    }
    foreach guide $guides {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
  puts "droute: guides of nets longer than $clip_gcells gcells set aside: [llength $saved] guides; $kept kept"
  return $saved
}

# Put back the guides set aside, in their order
proc guides_restore {saved} {
  # The Tcl binding takes no corners in the constructor of a box, so one box is set for each guide.
  # A new guide goes first in its net's list, so they go back in reverse.
  set box [odb::Rect]
  foreach item [lreverse $saved] {
    lassign $item net layer via_layer x0 y0 x1 y1 congested jumper term
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  puts "droute: [llength $saved] guides put back"
}

# Guide count of the block
proc guides_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}

# Route from the saved wires
# Returns 1 if the session time limit (ROUTE_STOP_MIN) ended it before the schedule did. The schedule then goes on at route_next_iter.
proc route_from_wires {drc_report end_iter {first_iter 3}} {
  global drt_shape_cost drt_marker_cost drt_schedule route_next_iter drt_clip_gcells
  set start [clock seconds]
  set stop_min $::env(ROUTE_STOP_MIN)
  set guides_before [guides_count]
  set saved [guides_set_aside $drt_clip_gcells]
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr 7 0 3 $drt_shape_cost 0 $drt_shape_cost 0.950 3 1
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
    puts "droute: iteration $iter, [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
    incr iter
  }
  set route_next_iter $iter
  drt::step_end
  guides_restore $saved
  if {[guides_count] != $guides_before} {
    error "droute: [guides_count] guides after routing, $guides_before before"
  }
  puts "droute: [drt::detailed_route_num_drvs] violations left after [expr {[clock seconds] - $start}] s"
  return $stopped
}
