# BANNU-GPM clock trees

set design_input build/bannu_gpm/place.odb
source flow/load.tcl
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir build/bannu_gpm/reports
file mkdir $report_dir

foreach pattern $::env(REPAIR_DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which on a trial clocked SRAMs far from their flops. Each SRAM is hung on the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off"

# Split each large clock gate by region
# The gates' subtrees set the longest insertion, since every free branch is delayed to match them. A gate that clocks more than ICG_GROUP flops is copied, one copy for each region of its flops found by halving the spread, so that each copy sits among its flops with a shallow subtree.
proc halve {iterms count} {
  if {$count <= 1 || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 $middle-1] [expr {$count / 2}]] [halve [lrange $sorted $middle end] [expr {$count / 2}]]]
}
set copies 0
foreach gate [$block getInsts] {
  if {![regexp {^ICGx} [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $::env(ICG_GROUP)} continue
  set count 1
  while {[llength $sinks] > $count * $::env(ICG_GROUP)} {
    set count [expr {$count * 2}]
  }
  set index 0
  foreach region [halve $sinks $count] {
    set x 0
    set y 0
    foreach iterm $region {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $region]}]
    set y [expr {$y / [llength $region]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $region {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
  puts "cts: [$gate getName] clocks [llength $sinks] flops, split into $count"
}
puts "cts: $copies clock gate copies"
global_connect
detailed_placement

# Build both trees from the south pins
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Collect the leaf buffers below a clock net, those that drive flop clock pins
# The walk stops at clock gates, so an SRAM never lands on a gated branch.
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUF} $master]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} continue
      set drives_flops 0
      foreach load [$out_net getITerms] {
        if {[regexp {^SDFH} [[[$load getInst] getMaster] getName]]} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lappend leaves $inst
      }
      lappend nets $out_net
    }
  }
  return $leaves
}

# Hang each SRAM on a strong buffer beside the nearest leaf buffer, one level up
# An SRAM clock pin loads 25 fF and sits up to 90 um from the nearest leaf. A copy of the leaf on the leaf's own input net arrived 60 to 70 ps after the leaf's flops on a trial, so the new buffer is driven from the input net of the leaf's driver instead, which saves one buffer level.
set hung 0
dict for {sram net} $sram_clocks {
  set leaves [leaf_buffers $net]
  if {![llength $leaves]} {
    error "cts: no leaf buffer below [$net getName] for [$sram getName]"
  }
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set input_net [[$best findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set input_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name "sram_clkbuf_$hung"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] $name]
  [$buffer findITerm A] connect $input_net
  set out_net [odb::dbNet_create $block "sram_clk_$hung"]
  $out_net setSigType CLOCK
  [$buffer findITerm Y] connect $out_net
  [$sram findITerm clk] connect $out_net
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s hung on %s beside %s, %.1f um away" [$sram getName] $name [$best getName] [expr {double($best_distance) / $dbu}]]
  incr hung
}
global_connect
detailed_placement

# Balance axi_clk to clk
# The AXI tree is small, so it arrives early. Delay buffers at its root bring its mean arrival to within the balance limit of the core tree's, at the slow corner. Each new buffer goes next to the port, ahead of the last one, and is the port net's only load.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_root [[$block findBTerm axi_clk] getNet]
set axi_pin_box [[$block findBTerm axi_clk] getBBox]
set delays 0
while 1 {
  set core_mean [mean_clock_arrival clk slow]
  set axi_mean [mean_clock_arrival axi_clk slow]
  set gap [expr {$core_mean - $axi_mean}]
  puts [format "cts: mean arrival clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
  if {$gap < $::env(CTS_AXI_STEP_PS) / 2.0 || $delays >= 20} break
  set name "axi_clk_delay_$delays"
  insert_buffer -buffer_cell $::env(CTS_AXI_DELAY_CELL) -net [get_nets [$axi_root getName]] -buffer_name $name -net_name $name
  set buffer [[lindex [$axi_root getITerms] 0] getInst]
  $buffer setLocation [expr {[$axi_pin_box xMin] + ($delays % 4) * $dbu}] [expr {[[$block getCoreArea] yMin] + (2 + $delays / 4) * 270}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  incr delays
}
puts "cts: $delays delay buffers at the axi_clk root"

# Read the constraints again with the tree built
# Port budgets now count from the mean arrival at the registers, which needs propagated clocks.
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency_before_repair.txt

# Repair setup, then hold with both corners loaded
# Hold cells are freed for hold repair alone, since the SRAM inputs need about 50 ps each.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_buffering
detailed_placement
estimate_parasitics -placement
set before [llength [$block getInsts]]
foreach cell $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
foreach cell $::env(HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
set hold_cells [expr {[llength [$block getInsts]] - $before}]
puts "cts: $hold_cells hold cells"
detailed_placement
check_placement -verbose
global_connect

# Save
write_db build/bannu_gpm/cts.odb
puts "cts: wrote build/bannu_gpm/cts.odb"

# Report the trees and timing
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.txt
report_clock_skew > $report_dir/cts_skew.txt
report_clock_skew -hold >> $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/cts_hold_paths.txt
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf|^sram_clkbuf|^axi_clk_delay} $name]} {
    dict incr counts clock_buffers
  } elseif {[regexp {^hold} $name]} {
    dict incr counts hold_cells
  }
}
puts "cts: cells by kind $counts"
foreach corner {slow fast} {
  puts [format "cts: %s mean arrival clk %.1f ps, axi_clk %.1f ps" $corner [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
puts [format "cts: worst setup slack %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "cts: worst hold slack %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
