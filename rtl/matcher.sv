// Wolfville-TM top level: hit path into the four sectors, triplet path to track fit, trigger frame and register ring.

module matcher (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        clk_ring,
    input  logic        ring_rst_n,
    input  logic [63:0] hit_x_data,
    input  logic [63:0] hit_u_data,
    input  logic [63:0] hit_v_data,
    input  logic [1:0]  hit_x_valid,
    input  logic [1:0]  hit_u_valid,
    input  logic [1:0]  hit_v_valid,
    output logic [47:0] trk_data,
    output logic        trk_valid,
    input  logic        trk_ready,
    input  logic        bx_bcr,
    output logic [15:0] bx_frame,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [72:0] scan_in,
    output logic [72:0] scan_out
);

    // CLOCKS AND RESETS
    logic clk_main;
    logic clk_hit;
    logic clk_bx;
    logic clk_ring_node;
    logic rst_core_n;
    logic [16:0] rst_region_n;              // release registers of the core reset, by region
    logic rst_hit_n;
    logic rst_bx_n;
    logic rst_ring_n;
    logic hit_edge_next;
    logic bx_edge_next;
    logic bcr_pending;

    // PLANES, INDEXED X, U, V
    logic [63:0]  pin_data [3];
    logic [1:0]   pin_valid [3];
    logic [2:0]   lane_valid;
    logic [31:0]  lane_word [3];
    logic [1:0]   lane_bunch [3];
    logic [2:0]   corrected_valid;
    logic [10:0]  corrected_strip [3];
    logic [9:0]   corrected_stamp [3];
    logic [4:0]   corrected_fine [3];
    logic [1:0]   corrected_bunch [3];
    logic [1:0]   corrected_next_bunch [3];
    logic [3:0]   targets [3];
    logic [2:0]   filed_valid;
    logic [10:0]  filed_strip [3];
    logic [3:0]   filed_bin [3];
    logic [4:0]   filed_fine [3];
    logic [3:0]   filed_targets [3];
    logic [39:0]  bus_data [3];
    logic [7:0]   bus_valid [3];
    logic [2:0]   masked_events;
    logic [2:0]   window_events;
    logic [2:0]   table_drop_events;

    // OFFSET TABLE PORTS
    logic [2:0]   table_enable;
    logic [2:0]   table_write;
    logic [7:0]   table_address [3];
    logic [47:0]  table_write_data [3];
    logic [47:0]  table_write_mask [3];
    logic [47:0]  table_read_data [3];
    logic [2:0]   access_done;
    logic [17:0]  access_read_data;

    // BUNCH NUMBERS
    logic [4:0]   internal_index;
    logic [3:0]   internal_bin;
    logic [9:0]   external_number;
    logic [9:0]   old_number;
    logic         old_kept;
    logic         numbering_wrapped;
    logic [3:0]   bx_number;
    logic [319:0] bin_records;

    // CONFIGURATION
    logic [5:0]   cfg_tolerance;
    logic [9:0]   cfg_scale_x;
    logic [7:0]   cfg_scale_y;
    logic [4:0]   cfg_edge_window;
    logic [3:0]   cfg_late_window;
    logic [3:0]   cfg_latency;
    logic [43:0]  u_low;
    logic [43:0]  u_high;
    logic [43:0]  v_low;
    logic [43:0]  v_high;
    logic [383:0] walk_table;
    logic [2:0]   ring_table_valid;
    logic         ring_table_write;
    logic [10:0]  ring_table_strip;
    logic [5:0]   ring_table_data;
    logic         clear_active;
    logic [7:0]   clear_address;

    // RING
    logic [1:0]   ring_request;
    logic [1:0]   ring_acknowledge;
    logic [31:0]  held_address;
    logic [1:0]   held_write;
    logic [21:0]  held_data;
    logic [15:0]  ring_read_data;

    // SECTOR OUTPUTS, SECTOR K IN SLICE K
    logic [127:0] trip_data;
    logic [3:0]   trip_valid;
    logic [3:0]   trip_done;
    logic [3:0]   trip_ready;
    logic [31:0]  count_value;
    logic [15:0]  count_bin;
    logic [11:0]  stat_write_drop;
    logic [11:0]  stat_bucket_full;
    logic [11:0]  stat_search_drop;
    logic [3:0]   stat_trip_drop;

    // TRIPLET PATH
    logic         merged_valid;
    logic [31:0]  merged_payload;
    logic         merged_close;
    logic         merged_ahead;
    logic [9:0]   merged_bunch;
    logic [2:0]   merge_drops;
    logic         head_valid;
    logic [31:0]  head_payload;
    logic         head_pop;
    logic         marker_valid;
    logic [9:0]   marker_bunch;
    logic [9:0]   marker_count;
    logic         marker_open;
    logic [9:0]   next_bunch;
    logic         marker_pop;
    logic [2:0]   derand_drops;
    logic         derand_enable;
    logic         derand_write;
    logic [7:0]   derand_address;
    logic [63:0]  derand_write_data;
    logic [63:0]  derand_write_mask;
    logic [63:0]  derand_read_data;

    // CLOCK ROOT
    clock_root u_clock_root (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .clk_ring      (clk_ring),
        .ring_rst_n    (ring_rst_n),
        .bx_bcr        (bx_bcr),
        .scan_mode     (scan_mode),
        .clk_main      (clk_main),
        .clk_hit       (clk_hit),
        .clk_bx        (clk_bx),
        .clk_ring_node (clk_ring_node),
        .rst_core_n    (rst_core_n),
        .rst_hit_n     (rst_hit_n),
        .rst_bx_n      (rst_bx_n),
        .rst_ring_n    (rst_ring_n),
        .hit_edge_next (hit_edge_next),
        .bx_edge_next  (bx_edge_next),
        .bcr_pending   (bcr_pending)
    );

    // CORE RESET BY REGION
    // The core reset reaches about 4,500 flops of this level and the four sectors over the whole
    // die. Each region takes it through a release register of its own, placed among its loads, so
    // that no single net runs from the clock root to every reset pin. A region enters reset with
    // rst_n and leaves it one core cycle after rst_core_n: 0 to 2 are the planes' input and
    // correction lanes with their offset tables, 3 to 6 the sectors, 7 the merge, 8 the register
    // access, 9 the derandomizer, 10 the output, 11 to 13 the planes' filing and 14 to 16 their
    // dispatch buses. A plane's units spread over 2 mm of the west strip, and one register for
    // all of them missed recovery by 0.43 ns through 25 buffers in series. The release registers
    // are cleared by rst_n itself, because a register cleared by rst_core_n sees no falling edge
    // in a simulation that starts with that synchronizer already low.
    always_ff @(posedge clk_main or negedge rst_n) begin
        if (!rst_n) begin
            rst_region_n <= '0;
        end else begin
            rst_region_n <= {17{rst_core_n}};
        end
    end

    // HIT INPUT
    assign pin_data[0] = hit_x_data;
    assign pin_data[1] = hit_u_data;
    assign pin_data[2] = hit_v_data;
    assign pin_valid[0] = hit_x_valid;
    assign pin_valid[1] = hit_u_valid;
    assign pin_valid[2] = hit_v_valid;

    for (genvar p = 0; p < 3; p++) begin : g_plane
        hit_input u_hit_input (
            .clk_main      (clk_main),
            .clk_hit       (clk_hit),
            .rst_core_n    (rst_region_n[p]),
            .rst_hit_n     (rst_hit_n),
            .hit_edge_next (hit_edge_next),
            .hit_data      (pin_data[p]),
            .hit_valid     (pin_valid[p]),
            .bunch_index   (internal_index[1:0]),
            .lane_valid    (lane_valid[p]),
            .lane_word     (lane_word[p]),
            .lane_bunch    (lane_bunch[p])
        );

        time_correction u_time_correction (
            .clk              (clk_main),
            .rst_n            (rst_region_n[p]),
            .hit_valid        (lane_valid[p]),
            .hit_word         (lane_word[p]),
            .hit_bunch        (lane_bunch[p]),
            .walk_table       (walk_table),
            .access_valid     (ring_table_valid[p]),
            .access_write     (ring_table_write),
            .access_strip     (ring_table_strip),
            .access_data      (ring_table_data),
            .clear_active     (clear_active),
            .clear_address    (clear_address),
            .access_done      (access_done[p]),
            .access_read_data (access_read_data[6 * p +: 6]),
            .table_enable     (table_enable[p]),
            .table_write      (table_write[p]),
            .table_address    (table_address[p]),
            .table_write_data (table_write_data[p]),
            .table_write_mask (table_write_mask[p]),
            .table_read_data  (table_read_data[p]),
            .out_valid        (corrected_valid[p]),
            .out_strip        (corrected_strip[p]),
            .out_stamp        (corrected_stamp[p]),
            .out_fine         (corrected_fine[p]),
            .out_bunch        (corrected_bunch[p]),
            .next_bunch       (corrected_next_bunch[p]),
            .masked_event     (masked_events[p]),
            .table_drop_event (table_drop_events[p])
        );

        // LANE INDEX
        // Each lane counts the internal index itself, from the same reset and clk_bx edges as the
        // bunch counter, so that the choice of the next word's numbering set starts from a register
        // beside the lane. The counter's own register stands at the far side of the die, and its
        // wire to the v lane had made that choice miss setup.
        logic [3:0] lane_bin;

        always_ff @(posedge clk_bx or negedge rst_bx_n) begin
            if (!rst_bx_n) begin
                lane_bin <= 4'd0;
            end else begin
                lane_bin <= lane_bin + 4'd1;
            end
        end

        lane_index_matches : assert property (@(posedge clk_main) disable iff (!rst_bx_n) lane_bin == internal_bin);

        hit_filing u_hit_filing (
            .clk                 (clk_main),
            .rst_n               (rst_region_n[11 + p]),
            .in_valid            (corrected_valid[p]),
            .in_strip            (corrected_strip[p]),
            .in_stamp            (corrected_stamp[p]),
            .in_fine             (corrected_fine[p]),
            .in_bunch            (corrected_bunch[p]),
            .next_bunch          (corrected_next_bunch[p]),
            .in_targets          (targets[p]),
            .internal_bin        (lane_bin),
            .external_number     (external_number),
            .old_number          (old_number),
            .old_kept            (old_kept),
            .numbering_wrapped   (numbering_wrapped),
            .late_window         (cfg_late_window),
            .out_valid           (filed_valid[p]),
            .out_strip           (filed_strip[p]),
            .out_bin             (filed_bin[p]),
            .out_fine            (filed_fine[p]),
            .out_targets         (filed_targets[p]),
            .out_of_window_event (window_events[p])
        );

        dispatch_bus u_dispatch_bus (
            .clk_main      (clk_main),
            .rst_core_n    (rst_region_n[14 + p]),
            .hit_edge_next (hit_edge_next),
            .in_valid      (filed_valid[p]),
            .in_strip      (filed_strip[p]),
            .in_bin        (filed_bin[p]),
            .in_fine       (filed_fine[p]),
            .in_targets    (filed_targets[p]),
            .bus_data      (bus_data[p]),
            .bus_valid     (bus_valid[p])
        );
    end

    // OFFSET TABLES
    sram_256x48 u_offset_x (
        .clk        (clk_main),
        .rst_n      (rst_region_n[0]),
        .enable     (table_enable[0]),
        .write      (table_write[0]),
        .address    (table_address[0]),
        .write_data (table_write_data[0]),
        .write_mask (table_write_mask[0]),
        .read_data  (table_read_data[0])
    );

    sram_256x48 u_offset_u (
        .clk        (clk_main),
        .rst_n      (rst_region_n[1]),
        .enable     (table_enable[1]),
        .write      (table_write[1]),
        .address    (table_address[1]),
        .write_data (table_write_data[1]),
        .write_mask (table_write_mask[1]),
        .read_data  (table_read_data[1])
    );

    sram_256x48 u_offset_v (
        .clk        (clk_main),
        .rst_n      (rst_region_n[2]),
        .enable     (table_enable[2]),
        .write      (table_write[2]),
        .address    (table_address[2]),
        .write_data (table_write_data[2]),
        .write_mask (table_write_mask[2]),
        .read_data  (table_read_data[2])
    );

    // DESTINATION SECTORS
    assign targets[0] = 4'b0001 << corrected_strip[0][10:9];

    window_match u_window_u (
        .strip       (corrected_strip[1]),
        .window_low  (u_low),
        .window_high (u_high),
        .targets     (targets[1])
    );

    window_match u_window_v (
        .strip       (corrected_strip[2]),
        .window_low  (v_low),
        .window_high (v_high),
        .targets     (targets[2])
    );

    // BUNCH NUMBERING
    bunch_counter u_bunch_counter (
        .clk_main        (clk_main),
        .rst_core_n      (rst_core_n),
        .clk_bx          (clk_bx),
        .rst_bx_n        (rst_bx_n),
        .bx_edge_next    (bx_edge_next),
        .bcr_pending     (bcr_pending),
        .late_window     (cfg_late_window),
        .internal_index  (internal_index),
        .external_number (external_number),
        .old_number      (old_number),
        .old_kept        (old_kept),
        .numbering_wrapped (numbering_wrapped),
        .bx_number       (bx_number),
        .bin_records     (bin_records)
    );

    assign internal_bin = internal_index[3:0];

    // CONFIGURATION BY SECTOR
    // Each sector takes the configuration from a copy of its own, one core cycle behind the
    // register access. The registers cross the west strip and a corridor to the farthest sector,
    // and the copy splits that path in two. A write still takes effect within the 24 cycles
    // that the interface allows.
    for (genvar k = 0; k < 4; k++) begin : g_sector_cfg
        logic [36:0] copy;                  // {tolerance, scale_x, scale_y, edge_window, late_window, latency}

        always_ff @(posedge clk_main or negedge rst_region_n[3 + k]) begin
            if (!rst_region_n[3 + k]) begin
                copy <= {6'd8, 10'd512, 8'd16, 5'd8, 4'd2, 4'd8};
            end else begin
                copy <= {cfg_tolerance, cfg_scale_x, cfg_scale_y, cfg_edge_window, cfg_late_window, cfg_latency};
            end
        end
    end

    // SECTORS
    sector u_sector0 (
        .clk_core         (clk_main),
        .clk_hit          (clk_hit),
        .clk_bx           (clk_bx),
        .rst_core_n       (rst_region_n[3]),
        .rst_hit_n        (rst_hit_n),
        .rst_bx_n         (rst_bx_n),
        .in_x_data        (bus_data[0]),
        .in_u_data        (bus_data[1]),
        .in_v_data        (bus_data[2]),
        .in_x_valid       (bus_valid[0][1:0]),
        .in_u_valid       (bus_valid[1][1:0]),
        .in_v_valid       (bus_valid[2][1:0]),
        .bx_number        (bx_number),
        .cfg_tolerance    (g_sector_cfg[0].copy[36:31]),
        .cfg_scale_x      (g_sector_cfg[0].copy[30:21]),
        .cfg_scale_y      (g_sector_cfg[0].copy[20:13]),
        .cfg_edge_window  (g_sector_cfg[0].copy[12:8]),
        .cfg_late_window  (g_sector_cfg[0].copy[7:4]),
        .cfg_latency      (g_sector_cfg[0].copy[3:0]),
        .cfg_sector       (2'd0),
        .trip_data        (trip_data[31:0]),
        .trip_valid       (trip_valid[0]),
        .trip_done        (trip_done[0]),
        .trip_ready       (trip_ready[0]),
        .count_value      (count_value[7:0]),
        .count_bin        (count_bin[3:0]),
        .stat_write_drop  (stat_write_drop[2:0]),
        .stat_bucket_full (stat_bucket_full[2:0]),
        .stat_search_drop (stat_search_drop[2:0]),
        .stat_trip_drop   (stat_trip_drop[0]),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:0]),
        .scan_out         (scan_out[15:0])
    );

    sector u_sector1 (
        .clk_core         (clk_main),
        .clk_hit          (clk_hit),
        .clk_bx           (clk_bx),
        .rst_core_n       (rst_region_n[4]),
        .rst_hit_n        (rst_hit_n),
        .rst_bx_n         (rst_bx_n),
        .in_x_data        (bus_data[0]),
        .in_u_data        (bus_data[1]),
        .in_v_data        (bus_data[2]),
        .in_x_valid       (bus_valid[0][3:2]),
        .in_u_valid       (bus_valid[1][3:2]),
        .in_v_valid       (bus_valid[2][3:2]),
        .bx_number        (bx_number),
        .cfg_tolerance    (g_sector_cfg[1].copy[36:31]),
        .cfg_scale_x      (g_sector_cfg[1].copy[30:21]),
        .cfg_scale_y      (g_sector_cfg[1].copy[20:13]),
        .cfg_edge_window  (g_sector_cfg[1].copy[12:8]),
        .cfg_late_window  (g_sector_cfg[1].copy[7:4]),
        .cfg_latency      (g_sector_cfg[1].copy[3:0]),
        .cfg_sector       (2'd1),
        .trip_data        (trip_data[63:32]),
        .trip_valid       (trip_valid[1]),
        .trip_done        (trip_done[1]),
        .trip_ready       (trip_ready[1]),
        .count_value      (count_value[15:8]),
        .count_bin        (count_bin[7:4]),
        .stat_write_drop  (stat_write_drop[5:3]),
        .stat_bucket_full (stat_bucket_full[5:3]),
        .stat_search_drop (stat_search_drop[5:3]),
        .stat_trip_drop   (stat_trip_drop[1]),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:16]),
        .scan_out         (scan_out[31:16])
    );

    sector u_sector2 (
        .clk_core         (clk_main),
        .clk_hit          (clk_hit),
        .clk_bx           (clk_bx),
        .rst_core_n       (rst_region_n[5]),
        .rst_hit_n        (rst_hit_n),
        .rst_bx_n         (rst_bx_n),
        .in_x_data        (bus_data[0]),
        .in_u_data        (bus_data[1]),
        .in_v_data        (bus_data[2]),
        .in_x_valid       (bus_valid[0][5:4]),
        .in_u_valid       (bus_valid[1][5:4]),
        .in_v_valid       (bus_valid[2][5:4]),
        .bx_number        (bx_number),
        .cfg_tolerance    (g_sector_cfg[2].copy[36:31]),
        .cfg_scale_x      (g_sector_cfg[2].copy[30:21]),
        .cfg_scale_y      (g_sector_cfg[2].copy[20:13]),
        .cfg_edge_window  (g_sector_cfg[2].copy[12:8]),
        .cfg_late_window  (g_sector_cfg[2].copy[7:4]),
        .cfg_latency      (g_sector_cfg[2].copy[3:0]),
        .cfg_sector       (2'd2),
        .trip_data        (trip_data[95:64]),
        .trip_valid       (trip_valid[2]),
        .trip_done        (trip_done[2]),
        .trip_ready       (trip_ready[2]),
        .count_value      (count_value[23:16]),
        .count_bin        (count_bin[11:8]),
        .stat_write_drop  (stat_write_drop[8:6]),
        .stat_bucket_full (stat_bucket_full[8:6]),
        .stat_search_drop (stat_search_drop[8:6]),
        .stat_trip_drop   (stat_trip_drop[2]),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[47:32]),
        .scan_out         (scan_out[47:32])
    );

    sector u_sector3 (
        .clk_core         (clk_main),
        .clk_hit          (clk_hit),
        .clk_bx           (clk_bx),
        .rst_core_n       (rst_region_n[6]),
        .rst_hit_n        (rst_hit_n),
        .rst_bx_n         (rst_bx_n),
        .in_x_data        (bus_data[0]),
        .in_u_data        (bus_data[1]),
        .in_v_data        (bus_data[2]),
        .in_x_valid       (bus_valid[0][7:6]),
        .in_u_valid       (bus_valid[1][7:6]),
        .in_v_valid       (bus_valid[2][7:6]),
        .bx_number        (bx_number),
        .cfg_tolerance    (g_sector_cfg[3].copy[36:31]),
        .cfg_scale_x      (g_sector_cfg[3].copy[30:21]),
        .cfg_scale_y      (g_sector_cfg[3].copy[20:13]),
        .cfg_edge_window  (g_sector_cfg[3].copy[12:8]),
        .cfg_late_window  (g_sector_cfg[3].copy[7:4]),
        .cfg_latency      (g_sector_cfg[3].copy[3:0]),
        .cfg_sector       (2'd3),
        .trip_data        (trip_data[127:96]),
        .trip_valid       (trip_valid[3]),
        .trip_done        (trip_done[3]),
        .trip_ready       (trip_ready[3]),
        .count_value      (count_value[31:24]),
        .count_bin        (count_bin[15:12]),
        .stat_write_drop  (stat_write_drop[11:9]),
        .stat_bucket_full (stat_bucket_full[11:9]),
        .stat_search_drop (stat_search_drop[11:9]),
        .stat_trip_drop   (stat_trip_drop[3]),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[63:48]),
        .scan_out         (scan_out[63:48])
    );

    // Chains 64 to 72 are stitched in the layout.
    assign scan_out[72:64] = 9'd0;

    // MERGE AND DERANDOMIZER
    triplet_merge u_triplet_merge (
        .clk            (clk_main),
        .rst_n          (rst_region_n[7]),
        .trip_data      (trip_data),
        .trip_valid     (trip_valid),
        .trip_done      (trip_done),
        .trip_ready     (trip_ready),
        .internal_index (internal_index),
        .bin_records    (bin_records),
        .latency        (cfg_latency),
        .out_valid      (merged_valid),
        .out_payload    (merged_payload),
        .out_close      (merged_close),
        .out_ahead      (merged_ahead),
        .out_bunch      (merged_bunch),
        .drop_count     (merge_drops)
    );

    derandomizer u_derandomizer (
        .clk             (clk_main),
        .rst_n           (rst_region_n[9]),
        .in_valid        (merged_valid),
        .in_payload      (merged_payload),
        .in_close        (merged_close),
        .in_ahead        (merged_ahead),
        .in_bunch        (merged_bunch),
        .merge_drops     (merge_drops),
        .head_valid      (head_valid),
        .head_payload    (head_payload),
        .head_pop        (head_pop),
        .marker_valid    (marker_valid),
        .marker_bunch    (marker_bunch),
        .marker_count    (marker_count),
        .marker_open     (marker_open),
        .next_bunch      (next_bunch),
        .marker_pop      (marker_pop),
        .drop_count      (derand_drops),
        .sram_enable     (derand_enable),
        .sram_write      (derand_write),
        .sram_address    (derand_address),
        .sram_write_data (derand_write_data),
        .sram_write_mask (derand_write_mask),
        .sram_read_data  (derand_read_data)
    );

    sram_256x64 u_derand (
        .clk        (clk_main),
        .rst_n      (rst_region_n[9]),
        .enable     (derand_enable),
        .write      (derand_write),
        .address    (derand_address),
        .write_data (derand_write_data),
        .write_mask (derand_write_mask),
        .read_data  (derand_read_data)
    );

    // TRACK-FIT OUTPUT
    track_output u_track_output (
        .clk          (clk_main),
        .rst_n        (rst_region_n[10]),
        .head_valid   (head_valid),
        .head_payload (head_payload),
        .head_pop     (head_pop),
        .marker_valid (marker_valid),
        .marker_bunch (marker_bunch),
        .marker_count (marker_count),
        .marker_open  (marker_open),
        .next_bunch   (next_bunch),
        .marker_pop   (marker_pop),
        .trk_valid    (trk_valid),
        .trk_data     (trk_data),
        .trk_ready    (trk_ready),
        .scan_mode    (scan_mode)
    );

    // TRIGGER COUNT
    trigger_count u_trigger_count (
        .clk_bx         (clk_bx),
        .rst_bx_n       (rst_bx_n),
        .count_value    (count_value),
        .count_bin      (count_bin),
        .internal_index (internal_index),
        .latency        (cfg_latency),
        .bin_records    (bin_records),
        .bx_frame       (bx_frame)
    );

    // REGISTER RING
    ring_node u_ring_node (
        .clk            (clk_ring_node),
        .rst_n          (rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .request        (ring_request),
        .acknowledge    (ring_acknowledge),
        .held_address   (held_address),
        .held_write     (held_write),
        .held_data      (held_data),
        .read_data      (ring_read_data)
    );

    register_access u_register_access (
        .clk                (clk_main),
        .rst_n              (rst_region_n[8]),
        .request            (ring_request),
        .acknowledge        (ring_acknowledge),
        .held_address       (held_address),
        .held_write         (held_write),
        .held_data          (held_data),
        .read_data          (ring_read_data),
        .cfg_tolerance      (cfg_tolerance),
        .cfg_scale_x        (cfg_scale_x),
        .cfg_scale_y        (cfg_scale_y),
        .cfg_edge_window    (cfg_edge_window),
        .cfg_late_window    (cfg_late_window),
        .cfg_latency        (cfg_latency),
        .u_low              (u_low),
        .u_high             (u_high),
        .v_low              (v_low),
        .v_high             (v_high),
        .walk_table         (walk_table),
        .table_valid        (ring_table_valid),
        .table_write        (ring_table_write),
        .table_strip        (ring_table_strip),
        .table_data         (ring_table_data),
        .table_done         (access_done),
        .table_read_data    (access_read_data),
        .clear_active       (clear_active),
        .clear_address      (clear_address),
        .masked_events      (masked_events),
        .window_events      (window_events),
        .table_drop_events  (table_drop_events),
        .write_drop_events  (stat_write_drop),
        .bucket_full_events (stat_bucket_full),
        .search_drop_counts (stat_search_drop),
        .trip_drop_events   (stat_trip_drop),
        .derand_drop_count  (derand_drops)
    );

endmodule
