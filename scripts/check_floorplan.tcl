# BANNU-GPM floorplan and scan check

set design build/bannu_gpm/place.odb
if {![file exists $design]} {
  error "check: $design is missing"
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Apply a fault file when asked, to show that the check fails
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  puts "check: applying faults from $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

# Record one finding
proc fail {message} {
  lappend ::failures $message
  puts "check: FAIL $message"
}

# Settings
puts "check: flow settings"
if {$::env(DIE_WIDTH) * $::env(DIE_HEIGHT) > 91870.0} {
  fail "DIE_WIDTH x DIE_HEIGHT is larger than the frozen outline of 91,870 um2"
}
if {$::env(SCAN_CORE_CHAINS) != 8} {
  fail "SCAN_CORE_CHAINS is $::env(SCAN_CORE_CHAINS), not 8"
}
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {![regexp {^M([1-7])-M([1-7])$} $::env($setting)]} {
    fail "$setting is $::env($setting), outside M1 to M7"
  }
}

# Outline and utilisation
puts "check: outline and utilisation"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.4) > 0.05} {
  fail [format "die is %.1f x %.1f um, aspect %.2f instead of 1.4" $die_width $die_height $aspect]
}
if {$die_width * $die_height > 91870.0} {
  fail [format "die is %.0f um2, over the frozen outline of 91,870 um2" [expr {$die_width * $die_height}]]
}
set property [odb::dbDoubleProperty_find $block starting_utilisation]
if {$property eq "NULL"} {
  fail "the floorplan did not record its starting utilisation"
} elseif {abs([$property getValue] - 0.52) > 0.01} {
  fail [format "starting utilisation is %.1f%%, not 52%%" [expr {100.0 * [$property getValue]}]]
}
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed [expr {$used / $core_area}]
puts [format "check: die %.1f x %.1f um, placed utilisation %.1f%%" $die_width $die_height [expr {100.0 * $placed}]]
if {$placed > 0.70} {
  fail [format "placed utilisation %.1f%% leaves no room for the tree and hold cells" [expr {100.0 * $placed}]]
}

# Macro orientation and rows
puts "check: macro orientation"
set macros {}
set middle [expr {double([$core yCenter]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {u_win_p(\d)_s(\d)_b(\d)} $name -> part set bank]} {
    set expected [lindex {{R0 MY} {MX R180}} $part $set]
    if {($part == 0) != ($y > $middle)} {
      fail "$name is in the wrong row"
    }
  } elseif {[regexp {u_p0s_} $name]} {
    set expected MX
  } else {
    set expected R0
  }
  if {$orient ne $expected} {
    fail "$name is $orient, expected $expected"
  }
}
if {[llength $macros] != 23} {
  fail "[llength $macros] macros instead of 23"
}

# Keep-outs around macros
puts "check: macro keep-outs"
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top name
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie inside macro keep-outs"
}

# Pin sides, layers and bit order
puts "check: pins"
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  set position [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
  switch -regexp $name {
    {^(ref|tpl)_} {set expected north}
    {^cmd_} {set expected west}
    {^(pred|mv)_} {set expected east}
    default {set expected south}
  }
  if {$edge ne $expected} {
    fail "$name is on the $edge edge, expected $expected"
  }
  set wanted [expr {$edge in {north south} ? "M5" : "M4"}]
  if {$layer ne $wanted} {
    fail "$name is on $layer, expected $wanted"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit $position
  }
}
dict for {bus bits} $buses {
  set last ""
  foreach bit [lsort -integer [dict keys $bits]] {
    set position [dict get $bits $bit]
    if {$last ne "" && $position <= $last} {
      fail "$bus\[$bit\] is out of bit order"
      break
    }
    set last $position
  }
}

# Supply straps and pins
# Via stacks leave short landing pads on M3 to M7, so only shapes longer than 5 um count as straps.
puts "check: supply layers"
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 5 * $dbu} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 M2 M8 M9}} {
      fail "$net has straps on $layer"
    }
  }
  set pins {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pins [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pins] ne "M9"} {
    fail "$net has block pins on [dict keys $pins], not on M9 alone"
  }
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Find the clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Trace every chain from its scan input
puts "check: scan chains"
set chained {}
set lengths {}
set reset_nets {}
foreach port {rst_n axi_rst_n} {
  dict set reset_nets [[$block findBTerm $port] getNet] 1
}
for {set index 0} {$index < 9} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set loads [scan_loads [$input getNet]]
  set count 0
  set clocks {}
  set last ""
  while {1} {
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      fail "chain $index forks or stops after $count flops"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0 1] ne "scan_out\[$index\]"} {
        fail "chain $index ends on [lindex $ports 0 1]"
      }
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $chained $inst]} {
      fail "chain $index loops at [$inst getName]"
      break
    }
    dict set chained $inst $index
    dict set clocks [clock_port $inst] 1
    set last $inst
    incr count
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  lappend lengths $count
  set domain [expr {$index < 8 ? "clk" : "axi_clk"}]
  if {[dict keys $clocks] ne $domain} {
    fail "chain $index runs on [dict keys $clocks], expected $domain alone"
  }

  # Check that the last flop is not a synchroniser's first stage
  if {$last ne ""} {
    set nets [list [[$last findITerm D] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $reset_nets $net]} {
        fail "chain $index ends on synchroniser stage [$last getName]"
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
  }
}
puts "check: chain lengths $lengths"
set core_lengths [lrange $lengths 0 7]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$shortest == 0 || $longest > 1.10 * $shortest} {
  fail "clk chains of $core_lengths flops differ by more than 10%"
}
set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr scan_flops
    if {![dict exists $chained $inst]} {
      incr unchained
    }
  }
  if {[regexp {^DFFH} $master]} {
    fail "[$inst getName] is a flop without scan"
  }
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

# Verdict
if {[llength $failures]} {
  puts "check: FAIL, [llength $failures] findings"
  exit 1
}
puts "check: PASS, $scan_flops scan flops on 9 chains"
