# A little above the 52% utilization, so that cells spread evenly and leave room for repair.
set place_density 0.60

# Outputs drive the top's wires, which cross the column over the other sectors where no cell can
# stand, so each output starts from a strong buffer.
set output_buffer sg13g2_buf_16

# The top reaches the inputs over long corridor wires, so each input pin gets a diode.
set port_diodes 1
