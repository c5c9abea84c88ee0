# A little above the 54% utilization, so that cells spread evenly and leave room for repair.
set place_density 0.62
set output_buffer sg13g2_buf_4

# trk_ready is the load enable of the east port's registers and skid buffer, with 35% of the
# period inside the block.
set strong_inputs {trk_ready}
set strong_input_buffer sg13g2_buf_16
