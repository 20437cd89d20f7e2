# BANNU-GPM timing ECO round 3

# Flavour swaps on round 2's routed and extracted database
# Round 2 met its margin on estimates for the nets that it rerouted; the swaps close what their routed wires took.
source eco/swaps.tcl
