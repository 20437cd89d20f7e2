# BANNU-GPM RTL to plain Verilog

yosys -import

# Read the clock gate cell and the macros as black boxes
foreach lib [concat [lsearch -all -inline $::env(SLOW_LIBS) *SEQ_LVT*] $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Elaborate without synthesis
# Processes become multiplexers, whose unknown select merges both inputs, so the Verilog is never more optimistic than the RTL.
set files $::env(OWN_RTL_FILES)
puts "rtl_to_verilog: reading [llength $files] files"
read_slang --keep-hierarchy --top bannu_gpm {*}$files
hierarchy -check -top bannu_gpm
yosys proc
bwmuxmap
opt_clean

# Write for Icarus
write_verilog -noattr $::env(OWN_RTL_VERILOG)
puts "rtl_to_verilog: wrote $::env(OWN_RTL_VERILOG)"
