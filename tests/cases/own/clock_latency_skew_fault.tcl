# Clock check faults

# Slow one clk buffer that drives flops by 150 ps
set driver ""
foreach pin [all_registers -clock clk -clock_pins] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    break
  }
}
set buffer [get_cells -of_objects $driver]
set_annotated_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] -to $driver 150
puts "fault: [get_full_name $buffer] delayed by 150 ps"
