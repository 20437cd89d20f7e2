# BANNU-GPM port registers

# Registers that a data input reaches, or that reach an output, through logic alone
# Clock ports and ports held by case analysis start no walk; a register's clock pin, an SRAM or another register ends one.
# On run H's final database this finds the 853 clk port registers that sign-off's port skew counts.
proc port_registers {block skip_ports} {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip_ports} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Latest clock arrival at each port register of one clock, over the corners, in ps
proc port_register_arrivals {registers clock} {
  set arrivals {}
  foreach name $registers {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} continue
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "eco: no clock arrival at $name/CLK"
    }
    lappend arrivals [list $name $arrival]
  }
  if {![llength $arrivals]} {
    error "eco: no port registers of $clock"
  }
  return $arrivals
}
