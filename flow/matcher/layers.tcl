set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# The west and east pins stand beside SRAMs that are flush with the core's edge, so they are on
# Metal5, which passes over an SRAM.
set pin_layer_horizontal Metal5
set pin_layer_vertical Metal2
