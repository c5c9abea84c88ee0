# A little above the 54% utilization, so that cells spread evenly and leave room for repair.
set place_density 0.62
set output_buffer sg13g2_buf_4
