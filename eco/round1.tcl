# BANNU-GPM timing ECO round 1

# Flavour swaps on the base's routed database, which keep every wire
source eco/swaps.tcl
