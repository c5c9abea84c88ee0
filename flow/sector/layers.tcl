# The top routes over the sector on TopMetal1, so the sector stays below it.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
