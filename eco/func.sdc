# BANNU-GPM functional mode after the timing ECO

# Set the ECO core period
# The base constraints take ::clk_period in place of their own, so axi_clk and every port budget follow as shares of it.
set ::clk_period 888.9
source constraints/func.sdc
