# Four-state reset check fault: the write response loses its reset value
/^ *axi_bresp <= OKAY;$/d
