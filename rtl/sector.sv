// Sector partition: bucket writes, triplet search and per-bunch count of 512 strips.
module sector #(
  parameter int SEARCH_WIDTH = 16
) (
  input  logic        clk_core,
  input  logic        clk_hit,
  input  logic        clk_bx,
  input  logic        rst_core_n,
  input  logic        rst_hit_n,
  input  logic        rst_bx_n,
  input  logic [39:0] in_x_data,
  input  logic [39:0] in_u_data,
  input  logic [39:0] in_v_data,
  input  logic [1:0]  in_x_valid,
  input  logic [1:0]  in_u_valid,
  input  logic [1:0]  in_v_valid,
  input  logic [3:0]  bx_number,
  input  logic [5:0]  cfg_tolerance,
  input  logic [9:0]  cfg_scale_x,
  input  logic [7:0]  cfg_scale_y,
  input  logic [4:0]  cfg_edge_window,
  input  logic [3:0]  cfg_late_window,
  input  logic [3:0]  cfg_latency,
  input  logic [1:0]  cfg_sector,
  output logic [31:0] trip_data,
  output logic        trip_valid,
  output logic        trip_done,
  input  logic        trip_ready,
  output logic [7:0]  count_value,
  output logic [3:0]  count_bin,
  output logic [2:0]  stat_write_drop,
  output logic [2:0]  stat_bucket_full,
  output logic [2:0]  stat_search_drop,
  output logic        stat_trip_drop,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int U_SLOTS = SEARCH_WIDTH / 4;
  localparam int ENTRIES = 6;
  localparam int JOBS = 8;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Only width 16 is built; any other value stops elaboration here.
  if (SEARCH_WIDTH != 16) begin : g_search_width_check
    sector_search_width_must_be_16 u_check ();
  end

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // PORT REGISTERS
  logic [3:0] bunch;
  logic [5:0] tolerance;
  logic [9:0] scale_x;
  logic [7:0] scale_y;
  logic [4:0] edge_window;
  logic [3:0] late_window;
  logic [3:0] latency;
  logic [1:0] sector_number;

  // bunch reads (I - 2) mod 16 in internal bunch I; 14 is its value in bunch 0.
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      bunch <= 4'd14;
    end else begin
      bunch <= bx_number;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tolerance <= 6'd8;
      scale_x <= 10'd512;
      scale_y <= 8'd16;
      edge_window <= 5'd8;
      late_window <= 4'd2;
      latency <= 4'd8;
      sector_number <= 2'd0;
    end else begin
      tolerance <= cfg_tolerance;
      scale_x <= cfg_scale_x;
      scale_y <= cfg_scale_y;
      edge_window <= cfg_edge_window;
      late_window <= cfg_late_window;
      latency <= cfg_latency;
      sector_number <= cfg_sector;
    end
  end

  // ACCESS FRAME
  // Slots 1 and 2 of every frame of four cycles go to a writer whose FIFO is backed up.
  logic [1:0] frame;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame <= '0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // OLD BINS
  // Bins two bunches short of their deadline or older. A hit of such a bin still in a write
  // FIFO goes ahead of the search's reads, so that it is written before its bin is cleared for
  // reuse.
  logic [15:0] old_bins;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      old_bins <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        old_bins[b] <= ((bunch - 4'(b)) >= latency - 4'd2);
      end
    end
  end

  // HIT CAPTURE
  logic [19:0]  x_head;
  logic [27:0]  u_head;
  logic [27:0]  v_head;
  logic [2:0]   fifo_empty;
  logic [2:0]   fifo_pop;
  logic [2:0]   queued;
  logic [3:0]   x_queued_bin;
  logic [3:0]   u_queued_bin;
  logic [3:0]   v_queued_bin;
  logic [15:0]  x_arriving;
  logic [2:0]   backlog;
  logic [3:0]   awaited_bin;
  logic [3:0]   search_bin;
  logic [2:0][15:0] u_rows;
  logic [2:0][15:0] v_rows;
  logic [15:0]  u_arriving;
  logic [15:0]  v_arriving;
  logic [2:0]   write_drop;

  sector_hit_capture #(.STEREO(1'b0)) u_capture_x (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (rst_core_n),
    .rst_hit_n       (rst_hit_n),
    .in_data         (in_x_data),
    .in_valid        (in_x_valid),
    .cfg_sector      (sector_number),
    .cfg_edge_window (edge_window),
    .pop             (fifo_pop[0]),
    .head            (x_head),
    .empty           (fifo_empty[0]),
    .queued          (queued[0]),
    .queued_bin      (x_queued_bin),
    .arriving        (x_arriving),
    .backlog         (backlog[0]),
    .dropped         (write_drop[0])
  );

  sector_hit_capture #(.STEREO(1'b1)) u_capture_u (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (rst_core_n),
    .rst_hit_n       (rst_hit_n),
    .in_data         (in_u_data),
    .in_valid        (in_u_valid),
    .cfg_sector      (sector_number),
    .cfg_edge_window (edge_window),
    .pop             (fifo_pop[1]),
    .head            (u_head),
    .empty           (fifo_empty[1]),
    .queued          (queued[1]),
    .queued_bin      (u_queued_bin),
    .arriving        (u_arriving),
    .backlog         (backlog[1]),
    .dropped         (write_drop[1])
  );

  sector_hit_capture #(.STEREO(1'b1)) u_capture_v (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (rst_core_n),
    .rst_hit_n       (rst_hit_n),
    .in_data         (in_v_data),
    .in_valid        (in_v_valid),
    .cfg_sector      (sector_number),
    .cfg_edge_window (edge_window),
    .pop             (fifo_pop[2]),
    .head            (v_head),
    .empty           (fifo_empty[2]),
    .queued          (queued[2]),
    .queued_bin      (v_queued_bin),
    .arriving        (v_arriving),
    .backlog         (backlog[2]),
    .dropped         (write_drop[2])
  );

  // BUCKET WRITERS
  logic         bin_clear;
  logic [3:0]   bin_clear_bin;
  logic         x_wanted;
  logic         x_needed;
  logic         x_read;
  logic [7:0]   x_address;
  logic         x_slot;
  logic         u_wanted;
  logic         u_needed;
  logic         u_read;
  logic [7:0]   u_address;
  logic         v_wanted;
  logic         v_needed;
  logic         v_read;
  logic [7:0]   v_address;
  logic         u_slot;
  logic         v_slot;
  logic [2:0]   x_read_fill;
  logic [2:0]   u_read_fill;
  logic [2:0]   v_read_fill;
  logic [255:0] x_early;
  logic [255:0] x_late;
  logic [255:0] u_nonzero;
  logic [255:0] v_nonzero;
  logic [15:0]  x_pending;
  logic [15:0]  u_pending;
  logic [15:0]  v_pending;
  logic         x_written;
  logic [3:0]   x_written_bin;
  logic [2:0]   bucket_full;
  logic [63:0]  x_bucket;
  logic [63:0]  u_bucket;
  logic [63:0]  v_bucket;
  logic         x_stored;
  logic [7:0]   x_stored_address;
  logic         u_stored;
  logic [7:0]   u_stored_address;
  logic [15:0]  u_stored_hit;
  logic [3:0]   u_stored_slot;
  logic         v_stored;
  logic [7:0]   v_stored_address;
  logic [15:0]  v_stored_hit;
  logic [3:0]   v_stored_slot;

  bucket_writer #(.STEREO(1'b0)) u_writer_x (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .head         (x_head),
    .empty        (fifo_empty[0]),
    .backlog      (backlog[0]),
    .urgent_bin   (awaited_bin),
    .planned_bin  (search_bin),
    .old_bins     (old_bins),
    .frame        (frame),
    .pop          (fifo_pop[0]),
    .queued       (queued[0]),
    .queued_bin   (x_queued_bin),
    .clear        (bin_clear),
    .clear_bin    (bin_clear_bin),
    .read_wanted  (x_wanted),
    .read_needed  (x_needed),
    .read_request (x_read),
    .read_address (x_address),
    .read_slot    (x_slot),
    .read_fill    (x_read_fill),
    .nonzero      (),
    .early        (x_early),
    .late         (x_late),
    .bin_pending  (x_pending),
    .written      (x_written),
    .written_bin  (x_written_bin),
    .bucket_full  (bucket_full[0]),
    .stored       (x_stored),
    .stored_address (x_stored_address),
    .stored_hit   (),
    .stored_slot  (),
    .read_data    (x_bucket)
  );

  bucket_writer #(.STEREO(1'b1)) u_writer_u (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .head         (u_head),
    .empty        (fifo_empty[1]),
    .backlog      (backlog[1]),
    .urgent_bin   (awaited_bin),
    .planned_bin  (search_bin),
    .old_bins     (old_bins),
    .frame        (frame),
    .pop          (fifo_pop[1]),
    .queued       (queued[1]),
    .queued_bin   (u_queued_bin),
    .clear        (bin_clear),
    .clear_bin    (bin_clear_bin),
    .read_wanted  (u_wanted),
    .read_needed  (u_needed),
    .read_request (u_read),
    .read_address (u_address),
    .read_slot    (u_slot),
    .read_fill    (u_read_fill),
    .nonzero      (u_nonzero),
    .early        (),
    .late         (),
    .bin_pending  (u_pending),
    .written      (),
    .written_bin  (),
    .bucket_full  (bucket_full[1]),
    .stored       (u_stored),
    .stored_address (u_stored_address),
    .stored_hit   (u_stored_hit),
    .stored_slot  (u_stored_slot),
    .read_data    (u_bucket)
  );

  bucket_writer #(.STEREO(1'b1)) u_writer_v (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .head         (v_head),
    .empty        (fifo_empty[2]),
    .backlog      (backlog[2]),
    .urgent_bin   (awaited_bin),
    .planned_bin  (search_bin),
    .old_bins     (old_bins),
    .frame        (frame),
    .pop          (fifo_pop[2]),
    .queued       (queued[2]),
    .queued_bin   (v_queued_bin),
    .clear        (bin_clear),
    .clear_bin    (bin_clear_bin),
    .read_wanted  (v_wanted),
    .read_needed  (v_needed),
    .read_request (v_read),
    .read_address (v_address),
    .read_slot    (v_slot),
    .read_fill    (v_read_fill),
    .nonzero      (v_nonzero),
    .early        (),
    .late         (),
    .bin_pending  (v_pending),
    .written      (),
    .written_bin  (),
    .bucket_full  (bucket_full[2]),
    .stored       (v_stored),
    .stored_address (v_stored_address),
    .stored_hit   (v_stored_hit),
    .stored_slot  (v_stored_slot),
    .read_data    (v_bucket)
  );

  // SEARCH SEQUENCER
  logic       job_room;
  logic       job_valid;
  logic [3:0] job_bin;
  logic [3:0] job_position;
  logic [1:0] job_kind;
  logic       job_side;
  logic       job_last;
  logic       job_empty;
  logic       cut;
  logic [3:0] cut_bin;
  logic        above_closed;
  logic        above_x_written;

  search_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .bunch           (bunch),
    .cfg_late_window (late_window),
    .cfg_latency     (latency),
    .x_early         (x_early),
    .x_late          (x_late),
    .u_nonzero       (u_nonzero),
    .v_nonzero       (v_nonzero),
    .x_pending       (x_pending | x_arriving),
    .u_pending       (u_pending | u_arriving),
    .v_pending       (v_pending | v_arriving),
    .job_room        (job_room),
    .cut             (cut),
    .cut_bin         (cut_bin),
    .job_valid       (job_valid),
    .job_bin         (job_bin),
    .job_position    (job_position),
    .job_kind        (job_kind),
    .job_side        (job_side),
    .job_last        (job_last),
    .job_empty       (job_empty),
    .bin_clear       (bin_clear),
    .bin_clear_bin   (bin_clear_bin),
    .search_bin      (search_bin),
    .u_rows          (u_rows),
    .v_rows          (v_rows),
    .above_closed    (above_closed),
    .above_x_written (above_x_written)
  );

  // BUCKET CACHE
  logic                         cache_u_write;
  logic [INDEX_WIDTH-1:0]       cache_u_entry;
  logic                         cache_v_write;
  logic [INDEX_WIDTH-1:0]       cache_v_entry;
  logic [2:0]                   cache_u_fill;
  logic [2:0]                   cache_v_fill;
  logic [ENTRIES-1:0][63:0]     cache_u_bucket;
  logic [ENTRIES-1:0][63:0]     cache_v_bucket;
  logic [ENTRIES-1:0][3:0]      cache_u_mask;
  logic [ENTRIES-1:0][3:0]      cache_v_mask;
  logic                         cache_allocate;
  logic [INDEX_WIDTH-1:0]       cache_allocate_entry;
  logic [ENTRIES-1:0]           cache_u_update;
  logic [ENTRIES-1:0]           cache_v_update;

  bucket_cache #(.ENTRIES(ENTRIES)) u_cache (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .allocate       (cache_allocate),
    .allocate_entry (cache_allocate_entry),
    .write_u        (cache_u_write),
    .write_u_entry  (cache_u_entry),
    .write_u_bucket (u_bucket),
    .write_u_fill   (cache_u_fill),
    .write_v        (cache_v_write),
    .write_v_entry  (cache_v_entry),
    .write_v_bucket (v_bucket),
    .write_v_fill   (cache_v_fill),
    .update_u       (cache_u_update),
    .update_u_slot  (u_stored_slot),
    .update_u_hit   (u_stored_hit),
    .update_v       (cache_v_update),
    .update_v_slot  (v_stored_slot),
    .update_v_hit   (v_stored_hit),
    .u_bucket       (cache_u_bucket),
    .v_bucket       (cache_v_bucket),
    .u_mask         (cache_u_mask),
    .v_mask         (cache_v_mask)
  );

  // PAIR SCHEDULER AND TEST ARRAY
  logic                         hold;
  logic                         test_valid;
  logic                         test_marker;
  logic [3:0]                   test_bin;
  logic [U_SLOTS-1:0][10:0]     test_u_strip;
  logic [U_SLOTS-1:0]           test_u_valid;
  logic [U_SLOTS-1:0]           test_u_side;
  logic [3:0][10:0]             test_v_strip;
  logic [3:0]                   test_v_valid;
  logic [3:0]                   test_v_side;
  logic [12:0]                  test_scaled;
  logic [10:0]                  test_x_strip;
  logic [4:0]                   test_x_fine;
  logic [SEARCH_WIDTH-1:0]      accept;
  logic [2:0]                   search_drop;

  pair_scheduler #(
    .SEARCH_WIDTH (SEARCH_WIDTH),
    .ENTRIES      (ENTRIES),
    .JOBS         (JOBS)
  ) u_scheduler (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .bunch          (bunch),
    .cfg_latency    (latency),
    .cfg_scale_x    (scale_x),
    .job_valid      (job_valid),
    .job_bin        (job_bin),
    .job_position   (job_position),
    .job_kind       (job_kind),
    .job_side       (job_side),
    .job_last       (job_last),
    .job_empty      (job_empty),
    .job_room       (job_room),
    .x_wanted_any   (x_wanted),
    .x_needed       (x_needed),
    .x_read         (x_read),
    .x_address      (x_address),
    .x_slot         (x_slot),
    .x_fill         (x_read_fill),
    .x_bucket       (x_bucket),
    .x_stored       (x_stored),
    .x_stored_address (x_stored_address),
    .u_wanted       (u_wanted),
    .u_needed       (u_needed),
    .u_read         (u_read),
    .u_address      (u_address),
    .u_slot         (u_slot),
    .u_fill         (u_read_fill),
    .v_wanted       (v_wanted),
    .v_needed       (v_needed),
    .v_read         (v_read),
    .v_address      (v_address),
    .v_slot         (v_slot),
    .v_fill         (v_read_fill),
    .u_rows         (u_rows),
    .v_rows         (v_rows),
    .u_stored       (u_stored),
    .u_stored_address (u_stored_address),
    .v_stored       (v_stored),
    .v_stored_address (v_stored_address),
    .cache_allocate (cache_allocate),
    .cache_allocate_entry (cache_allocate_entry),
    .cache_u_update (cache_u_update),
    .cache_v_update (cache_v_update),
    .cache_u_write  (cache_u_write),
    .cache_u_entry  (cache_u_entry),
    .cache_u_fill   (cache_u_fill),
    .cache_v_write  (cache_v_write),
    .cache_v_entry  (cache_v_entry),
    .cache_v_fill   (cache_v_fill),
    .cache_u_bucket (cache_u_bucket),
    .cache_v_bucket (cache_v_bucket),
    .cache_u_mask   (cache_u_mask),
    .cache_v_mask   (cache_v_mask),
    .bin_clear      (bin_clear),
    .bin_clear_bin  (bin_clear_bin),
    .pair_pending   (u_pending | v_pending | u_arriving | v_arriving),
    .search_bin     (search_bin),
    .above_closed   (above_closed),
    .above_x_written (above_x_written),
    .x_written      (x_written),
    .x_written_bin  (x_written_bin),
    .cut            (cut),
    .cut_bin        (cut_bin),
    .search_drop    (search_drop),
    .awaited_bin    (awaited_bin),
    .hold           (hold),
    .test_valid     (test_valid),
    .test_marker    (test_marker),
    .test_bin       (test_bin),
    .test_u_strip   (test_u_strip),
    .test_u_valid   (test_u_valid),
    .test_u_side    (test_u_side),
    .test_v_strip   (test_v_strip),
    .test_v_valid   (test_v_valid),
    .test_v_side    (test_v_side),
    .test_scaled    (test_scaled),
    .test_x_strip   (test_x_strip),
    .test_x_fine    (test_x_fine)
  );

  pair_test #(.SEARCH_WIDTH(SEARCH_WIDTH)) u_pair_test (
    .u_strip   (test_u_strip),
    .u_valid   (test_u_valid),
    .u_side    (test_u_side),
    .v_strip   (test_v_strip),
    .v_valid   (test_v_valid),
    .v_side    (test_v_side),
    .scaled    (test_scaled),
    .tolerance (tolerance),
    .accept    (accept)
  );

  // TRIPLET BUILDER
  logic       count_add;
  logic [3:0] count_add_bin;
  logic [4:0] count_amount;
  logic       trip_drop;

  triplet_builder #(.SEARCH_WIDTH(SEARCH_WIDTH)) u_builder (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .cfg_scale_y  (scale_y),
    .test_valid   (test_valid),
    .test_marker  (test_marker),
    .test_bin     (test_bin),
    .test_u_strip (test_u_strip),
    .test_v_strip (test_v_strip),
    .test_scaled  (test_scaled),
    .test_x_strip (test_x_strip),
    .test_x_fine  (test_x_fine),
    .accept       (accept),
    .hold         (hold),
    .count_add    (count_add),
    .count_bin    (count_add_bin),
    .count_amount (count_amount),
    .trip_ready   (trip_ready),
    .trip_valid   (trip_valid),
    .trip_data    (trip_data),
    .trip_done    (trip_done),
    .trip_drop    (trip_drop)
  );

  // COUNT
  sector_count u_count (
    .clk_core    (clk_core),
    .clk_bx      (clk_bx),
    .rst_core_n  (rst_core_n),
    .rst_bx_n    (rst_bx_n),
    .bunch       (bunch),
    .cfg_latency (latency),
    .clear       (bin_clear),
    .clear_bin   (bin_clear_bin),
    .add         (count_add),
    .add_bin     (count_add_bin),
    .add_amount  (count_amount),
    .count_value (count_value),
    .count_bin   (count_bin)
  );

  // STATUS REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stat_write_drop <= '0;
      stat_bucket_full <= '0;
      stat_search_drop <= '0;
      stat_trip_drop <= 1'b0;
    end else begin
      stat_write_drop <= write_drop;
      stat_bucket_full <= bucket_full;
      stat_search_drop <= search_drop;
      stat_trip_drop <= trip_drop;
    end
  end

endmodule
