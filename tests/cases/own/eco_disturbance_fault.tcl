# ECO disturbance check faults

set db [[$block getChip] getDb]

# Group the kit's masters by function and flavour
set twins [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(SL|L)$} $name -> function flavour]} continue
    dict lappend twins $function/$flavour $master
  }
}

# Resize one standard cell in twenty to another drive strength
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(SL|L)$} $name -> function flavour]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [incr seen] % 20} continue
  foreach twin [dict get $twins $function/$flavour] {
    if {[$twin getName] ne $name && [$inst swapMaster $twin]} {
      incr resized
      break
    }
  }
}

# Add one flop
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] eco_fault_flop]
puts "fault: $resized cells resized, [$flop getName] added"
