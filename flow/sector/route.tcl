# ROUTING CAPACITY
# Crowding Metal2 slows the detailed route most, so it keeps the largest reserve.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
