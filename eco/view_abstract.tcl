# BANNU-GPM LEF abstract

set database $::env(VIEW_DB)
set output $::env(VIEW_OUTPUT)
file mkdir [file dirname $output]
read_db $database

# Write the abstract
# Each layer that the block uses is blocked whole, because the block leaves its parent no free track on M1 to M9. The parent joins the supply at the M9 pins.
write_abstract_lef -bloat_occupied_layers $output
puts "view: wrote $output"
