# SLVT share check faults

set db [[$block getChip] getDb]
set swapped 0

# Move two cells in five to their SLVT twins
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[incr seen] % 5 > 1} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells moved to SLVT"
