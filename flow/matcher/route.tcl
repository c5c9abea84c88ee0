# ROUTING CAPACITY
# Crowding Metal2 slows the detailed route most, so it keeps the largest reserve.
set layer_adjustments {Metal2 0.15 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set antenna_margin 10
