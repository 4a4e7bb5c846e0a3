# Lane settings with a planted fault: the floorplan starts at 60% instead of 52%

# Floorplan
set utilization 0.60

# Pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# Routing
set signal_layers Metal1-Metal5

# Scan
set scan_chains 8
set lockup_cell sg13g2_dllrq_1
