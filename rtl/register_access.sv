// Core side of the ring handshake, the configuration registers, the walk table and the status counters.

module register_access (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   request,
    output logic [1:0]   acknowledge,
    input  logic [31:0]  held_address,
    input  logic [1:0]   held_write,
    input  logic [21:0]  held_data,
    output logic [15:0]  read_data,
    output logic [5:0]   cfg_tolerance,
    output logic [9:0]   cfg_scale_x,
    output logic [7:0]   cfg_scale_y,
    output logic [4:0]   cfg_edge_window,
    output logic [3:0]   cfg_late_window,
    output logic [3:0]   cfg_latency,
    output logic [43:0]  u_low,             // sector k in bits 11k+10:11k
    output logic [43:0]  u_high,
    output logic [43:0]  v_low,
    output logic [43:0]  v_high,
    output logic [383:0] walk_table,
    output logic [2:0]   table_valid,       // planes x, u, v
    output logic         table_write,
    output logic [10:0]  table_strip,
    output logic [5:0]   table_data,
    input  logic [2:0]   table_done,
    input  logic [17:0]  table_read_data,   // plane p in bits 6p+5:6p
    output logic         clear_active,
    output logic [7:0]   clear_address,
    input  logic [2:0]   masked_events,
    input  logic [2:0]   window_events,
    input  logic [2:0]   table_drop_events,
    input  logic [11:0]  write_drop_events,  // sector k in bits 3k+2:3k
    input  logic [11:0]  bucket_full_events,
    input  logic [11:0]  search_drop_counts,
    input  logic [3:0]   trip_drop_events,
    input  logic [2:0]   derand_drop_count
);

    localparam logic [43:0] WINDOW_LOW = {11'd1528, 11'd1016, 11'd504, 11'd0};
    localparam logic [43:0] WINDOW_HIGH = {11'd2047, 11'd1543, 11'd1031, 11'd519};

    logic [1:0]  request_sync;
    logic [1:0]  live;
    logic [1:0]  seen_low;
    logic [1:0]  start;

    logic        busy;
    logic        executing;
    logic        waiting;
    logic        channel;
    logic        allowed;
    logic [15:0] address;
    logic        write;
    logic [10:0] data;

    logic        is_control;
    logic        is_config;
    logic        is_window;
    logic        is_counter;
    logic        is_walk;
    logic [2:0]  is_table;
    logic [1:0]  window_sector;
    logic [43:0] window_mask;
    logic [383:0] walk_mask;
    logic        do_write;
    logic        finish;
    logic [15:0] register_value;
    logic [5:0]  waited_offset;
    logic [2:0]  answer_done;               // table_done, registered
    logic [17:0] answer_data;

    logic [15:0] counters [8];
    logic [3:0][1:0] write_drop_seen;       // events of each sector, summed over its planes
    logic [3:0][1:0] bucket_full_seen;
    logic [11:0] search_drop_seen;
    logic [3:0]  trip_drop_seen;

    // REQUESTS
    // A request only counts once it has been seen low after this side's reset. One already high
    // when the reset ends is acknowledged with no access and read data 0. An access starts only
    // while both acknowledges are low, so read_data holds until the ring side has taken it.
    for (genvar b = 0; b < 2; b++) begin : g_channel
        sync_bit u_request_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (request[b]),
            .q     (request_sync[b])
        );
    end

    assign start[0] = ~busy & request_sync[0] & (acknowledge == 2'b00);
    assign start[1] = ~busy & ~start[0] & request_sync[1] & (acknowledge == 2'b00);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 2'b00;
            seen_low <= 2'b00;
        end else begin
            live <= {live[0], 1'b1};
            seen_low <= (seen_low & ~start) | ({2{live[1]}} & ~request_sync);
        end
    end

    // ACCESS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            executing <= 1'b0;
            channel <= 1'b0;
            allowed <= 1'b0;
            address <= 16'd0;
            write <= 1'b0;
            data <= 11'd0;
        end else if (start != 2'b00) begin
            one_access : assert (!busy);
            busy <= 1'b1;
            executing <= 1'b1;
            channel <= start[1];
            allowed <= start[1] ? seen_low[1] : seen_low[0];
            address <= start[1] ? held_address[31:16] : held_address[15:0];
            write <= start[1] ? held_write[1] : held_write[0];
            data <= start[1] ? held_data[21:11] : held_data[10:0];
        end else begin
            busy <= busy & ~finish;
            executing <= 1'b0;
        end
    end

    // DECODE
    assign is_control = address == 16'h0000;
    assign is_config = address[15:3] == 13'd0;
    assign is_window = address[15:4] == 12'h001;
    assign is_counter = address[15:3] == 13'h0004;
    assign is_walk = address[15:6] == 10'h004;
    assign is_table[0] = address[15:11] == 5'b00010;
    assign is_table[1] = address[15:11] == 5'b00011;
    assign is_table[2] = address[15:11] == 5'b00100;

    assign window_sector = address[2:1];
    assign window_mask = {33'd0, 11'h7ff} << (11 * window_sector);

    assign walk_mask = {378'd0, 6'h3f} << (6 * address[5:0]);

    assign do_write = executing & allowed & write;

    assign finish = (executing & ~(allowed & ~write & is_table != 3'd0)) | (waiting & (answer_done != 3'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else begin
            waiting <= (waiting & (answer_done == 3'd0)) | (executing & allowed & ~write & is_table != 3'd0);
        end
    end

    // ACKNOWLEDGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (!request_sync[b]) begin
                    acknowledge[b] <= 1'b0;
                end else if (finish && channel == 1'(b)) begin
                    acknowledge[b] <= 1'b1;
                end
            end
        end
    end

    // CONFIGURATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_tolerance <= 6'd8;
            cfg_scale_x <= 10'd512;
            cfg_scale_y <= 8'd16;
            cfg_edge_window <= 5'd8;
            cfg_late_window <= 4'd2;
            cfg_latency <= 4'd8;
        end else if (do_write && is_config) begin
            case (address[2:0])
                3'd1: cfg_tolerance <= data[5:0];
                3'd2: cfg_scale_x <= data[9:0];
                3'd3: cfg_scale_y <= data[7:0];
                3'd4: cfg_edge_window <= data[4:0];
                3'd5: cfg_late_window <= data[3:0];
                3'd6: cfg_latency <= data[3:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_low <= WINDOW_LOW;
            u_high <= WINDOW_HIGH;
            v_low <= WINDOW_LOW;
            v_high <= WINDOW_HIGH;
        end else if (do_write && is_window) begin
            case ({address[3], address[0]})
                2'b00: u_low <= (u_low & ~window_mask) | (window_mask & ({4{data[10:0]}}));
                2'b01: u_high <= (u_high & ~window_mask) | (window_mask & ({4{data[10:0]}}));
                2'b10: v_low <= (v_low & ~window_mask) | (window_mask & ({4{data[10:0]}}));
                default: v_high <= (v_high & ~window_mask) | (window_mask & ({4{data[10:0]}}));
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_table <= 384'd0;
        end else if (do_write && is_walk) begin
            // A mask rather than an indexed part-select: the indexed form reaches simulation with
            // a negative base once the design is flattened, and one simulator then writes the
            // wrong bits.
            walk_table <= (walk_table & ~walk_mask) | (walk_mask & {64{data[5:0]}});
        end
    end

    // OFFSET TABLES
    // A ring access is handed to its lane for one cycle and always takes that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 3'd0;
            table_write <= 1'b0;
            table_strip <= 11'd0;
            table_data <= 6'd0;
        end else begin
            table_valid <= (executing & allowed) ? is_table : 3'd0;
            table_write <= write;
            table_strip <= address[10:0];
            table_data <= data[5:0];
        end
    end

    // CLEAR
    // The clear pauses for a cycle in which a ring access takes a table.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            clear_address <= 8'd0;
        end else if (do_write && is_control && data[0]) begin
            clear_active <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_active && table_valid == 3'd0) begin
            clear_active <= clear_address != 8'hff;
            clear_address <= clear_address + 8'd1;
        end
    end

    // READ DATA
    always_comb begin
        register_value = 16'd0;
        if (is_control) begin
            register_value = {15'd0, clear_active};
        end else if (is_config) begin
            case (address[2:0])
                3'd1: register_value = {10'd0, cfg_tolerance};
                3'd2: register_value = {6'd0, cfg_scale_x};
                3'd3: register_value = {8'd0, cfg_scale_y};
                3'd4: register_value = {11'd0, cfg_edge_window};
                3'd5: register_value = {12'd0, cfg_late_window};
                3'd6: register_value = {12'd0, cfg_latency};
                default: register_value = 16'd0;
            endcase
        end else if (is_window) begin
            case ({address[3], address[0]})
                2'b00: register_value = {5'd0, u_low[11 * window_sector +: 11]};
                2'b01: register_value = {5'd0, u_high[11 * window_sector +: 11]};
                2'b10: register_value = {5'd0, v_low[11 * window_sector +: 11]};
                default: register_value = {5'd0, v_high[11 * window_sector +: 11]};
            endcase
        end else if (is_counter) begin
            register_value = counters[address[2:0]];
        end else if (is_walk) begin
            register_value = {10'd0, walk_table[6 * address[5:0] +: 6]};
        end
    end

    // TABLE ANSWERS
    // A lane's answer comes across the west strip from its time correction, so it is registered
    // here before it selects read_data. Only reads raise table_done, so a late answer never
    // completes another access.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_done <= 3'd0;
            answer_data <= 18'd0;
        end else begin
            answer_done <= table_done;
            answer_data <= table_read_data;
        end
    end

    assign waited_offset = answer_done[0] ? answer_data[5:0] : (answer_done[1] ? answer_data[11:6] : answer_data[17:12]);

    // The ring side may still take read_data for two of its edges after this side's reset has
    // cleared acknowledge, so the register has no reset and changes only with an access.
    always_ff @(posedge clk) begin
        if (executing) begin
            read_data <= allowed ? register_value : 16'd0;
        end else if (waiting && answer_done != 3'd0) begin
            read_data <= {10'd0, waited_offset};
        end
    end

    // STATUS EVENTS
    // The sectors' event outputs come from the whole height of the column. Each sector's plane
    // events are summed as they are registered here, so that the final sum starts from four
    // registers and not from twelve spread ones.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_drop_seen <= '0;
            bucket_full_seen <= '0;
            search_drop_seen <= 12'd0;
            trip_drop_seen <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                write_drop_seen[k] <= 2'(write_drop_events[3 * k]) + 2'(write_drop_events[3 * k + 1]) + 2'(write_drop_events[3 * k + 2]);
                bucket_full_seen[k] <= 2'(bucket_full_events[3 * k]) + 2'(bucket_full_events[3 * k + 1]) + 2'(bucket_full_events[3 * k + 2]);
            end
            search_drop_seen <= search_drop_counts;
            trip_drop_seen <= trip_drop_events;
        end
    end

    // STATUS COUNTERS
    status_counter #(.WIDTH(2)) u_masked (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (2'(masked_events[0]) + 2'(masked_events[1]) + 2'(masked_events[2])),
        .count     (counters[0])
    );

    status_counter #(.WIDTH(2)) u_out_of_window (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (2'(window_events[0]) + 2'(window_events[1]) + 2'(window_events[2])),
        .count     (counters[1])
    );

    status_counter #(.WIDTH(2)) u_table_drop (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (2'(table_drop_events[0]) + 2'(table_drop_events[1]) + 2'(table_drop_events[2])),
        .count     (counters[2])
    );

    status_counter #(.WIDTH(4)) u_write_drop (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (sector_sum(write_drop_seen)),
        .count     (counters[3])
    );

    status_counter #(.WIDTH(4)) u_bucket_full (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (sector_sum(bucket_full_seen)),
        .count     (counters[4])
    );

    status_counter #(.WIDTH(5)) u_search_drop (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (5'(search_drop_seen[2:0]) + 5'(search_drop_seen[5:3]) + 5'(search_drop_seen[8:6]) + 5'(search_drop_seen[11:9])),
        .count     (counters[5])
    );

    status_counter #(.WIDTH(3)) u_triplet_drop (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (3'(trip_drop_seen[0]) + 3'(trip_drop_seen[1]) + 3'(trip_drop_seen[2]) + 3'(trip_drop_seen[3])),
        .count     (counters[6])
    );

    status_counter #(.WIDTH(3)) u_derand_drop (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (derand_drop_count),
        .count     (counters[7])
    );

    function automatic logic [3:0] sector_sum(input logic [3:0][1:0] sums);
        return 4'(sums[0]) + 4'(sums[1]) + 4'(sums[2]) + 4'(sums[3]);
    endfunction

endmodule
