rtl/flop_fifo.sv
rtl/sram_256x64.sv
rtl/sector_hit_capture.sv
rtl/bucket_writer.sv
rtl/bucket_cache.sv
rtl/search_sequencer.sv
rtl/pair_scheduler.sv
rtl/pair_test.sv
rtl/triplet_builder.sv
rtl/sector_count.sv
rtl/sector.sv
