# BANNU-GPM clock check summary

set check clock_latency_skew
set out_dir $::env(OWN_OUT)
set limits [dict create clk_insertion $::env(OWN_CLOCK_INSERTION_PS) axi_clk_insertion $::env(OWN_CLOCK_INSERTION_PS) \
  clk_skew $::env(OWN_CLOCK_SKEW_PS) balance $::env(OWN_CLOCK_BALANCE_PS)]
set labels [dict create clk_insertion "clk insertion" axi_clk_insertion "axi_clk insertion" clk_skew "clk skew" balance "axi_clk to clk mean"]
set passed 1
set missing {}
set worst [dict create]

# Take the worst figure of each kind over the corners
foreach corner $::env(OWN_CORNERS) {
  set file $out_dir/$check/$corner.txt
  if {![file exists $file]} {
    lappend missing $corner
    set passed 0
    continue
  }
  set handle [open $file]
  set figures [read $handle]
  close $handle
  dict for {kind limit} $limits {
    set value [dict get $figures $kind]
    if {![dict exists $worst $kind] || $value > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $value $corner]
    }
    if {$value > $limit} {
      set passed 0
    }
  }
}

# Write the summary line
set parts {}
dict for {kind limit} $limits {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] value corner
    lappend parts "[dict get $labels $kind] $value ps at $corner (limit $limit)"
  }
}
if {[llength $missing]} {
  lappend parts "no figures from [join $missing {, }]"
}
lappend parts "$::env(OWN_FINAL_ODB) with $::env(OWN_SPEF)"
set line [format "%-19s %s  %s" $check [expr {$passed ? "PASS" : "FAIL"}] [join $parts {, }]]
file mkdir $out_dir/results
set handle [open $out_dir/results/$check.txt w]
puts $handle $line
close $handle
puts $line
exit [expr {$passed ? 0 : 1}]
