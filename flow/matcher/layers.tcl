set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
