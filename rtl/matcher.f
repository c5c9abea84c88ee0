rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_256x48.sv
rtl/clock_root.sv
rtl/hit_input.sv
rtl/time_correction.sv
rtl/window_match.sv
rtl/bunch_counter.sv
rtl/hit_filing.sv
rtl/dispatch_bus.sv
rtl/triplet_merge.sv
rtl/derandomizer.sv
rtl/track_output.sv
rtl/trigger_count.sv
rtl/ring_node.sv
rtl/status_counter.sv
rtl/register_access.sv
rtl/matcher.sv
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
