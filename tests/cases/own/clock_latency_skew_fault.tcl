# Clock check faults

# Give one clk buffer that drives flops a delay of 400 ps
set driver ""
foreach pin [all_registers -clock clk -clock_pins] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    break
  }
}
set buffer [get_cells -of_objects $driver]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] -to $driver 400
puts "fault: [get_full_name $buffer] given 400 ps"
