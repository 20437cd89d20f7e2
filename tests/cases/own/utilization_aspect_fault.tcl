# Utilisation and outline check faults

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Widen the die to 1.6 : 1 while keeping its height
set width [expr {round(1.6 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "fault: die widened to [expr {double($width) / $dbu}] um"
