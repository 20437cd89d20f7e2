# Floorplan check faults

set block [ord::get_db_block]
set seen 0

# Flip one set B bank the wrong way
set bank [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_win_p1_s1_b2}] 0]
set inst [$block findInst $bank]
$inst setPlacementStatus PLACED
$inst setOrient R0

# Move the command valid pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[$block getTech] findLayer M4] [expr {[$die xMax] - 400}] 100000 [$die xMax] 100024

# Open the scan input of one flop in the middle of a chain
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr seen
    if {$seen == 100} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}

# Grow the die past the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 2000}] [$die yMax]]
