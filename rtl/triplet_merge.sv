// Takes the four sectors' triplet streams in bunch order, closing a bunch when every end marker is in.

module triplet_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] trip_data,         // sector k in bits 32k+31:32k
    input  logic [3:0]   trip_valid,
    input  logic [3:0]   trip_done,
    output logic [3:0]   trip_ready,
    input  logic [4:0]   internal_index,
    input  logic [319:0] bin_records,
    output logic         out_valid,
    output logic [31:0]  out_payload,
    output logic         out_close,         // bunch out_bunch is complete
    output logic [9:0]   out_bunch,
    output logic [1:0]   drop_count         // triplets dropped by a lagging merge in this cycle
);

    localparam int DEPTH = 4;

    logic [32:0] capture [4][DEPTH];        // {done, data}
    logic [1:0]  capture_write [4];
    logic [1:0]  capture_read [4];
    logic [2:0]  capture_count [4];
    logic [3:0]  head_valid;
    logic [3:0]  head_done;
    logic [31:0] head_data [4];
    logic [3:0]  second_done;               // the entry behind the head is an end marker
    logic [3:0]  pop;
    logic [3:0]  pop_second;
    logic [3:0]  ready_previous;

    logic [4:0]  current_bin;
    logic [4:0]  lag;
    logic        lagging;
    logic [3:0]  dropped;
    logic [3:0]  marker_taken;
    logic [3:0]  marker_now;
    logic [3:0]  marker_all;
    logic [3:0]  candidates;
    logic [2:0]  rotated;
    logic [1:0]  offset;
    logic [1:0]  winner;
    logic [1:0]  last_winner;
    logic        any_candidate;

    // EAST EDGE CAPTURE
    // Every entry that arrives is taken. A trip_ready loaded at edge t reaches the sector's port
    // flop at t + 1 and lets one entry arrive at t + 3, so the permissions loaded at t - 2 and
    // t - 1 may still bring entries after this edge. trip_ready is loaded with 1 only while the
    // buffer, after this edge's arrival and pop, has room for those two and one more. Four
    // entries then let a sector send in every cycle, also when it resumes after a stall.
    for (genvar k = 0; k < 4; k++) begin : g_capture
        logic [2:0] count_next;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < DEPTH; i++) begin
                    capture[k][i] <= 33'd0;
                end
            end else if (trip_valid[k]) begin
                capture[k][capture_write[k]] <= {trip_done[k], trip_data[32 * k +: 32]};
            end
        end

        assign count_next = capture_count[k] + {2'd0, trip_valid[k]} - {2'd0, pop[k]} - {2'd0, pop_second[k]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_write[k] <= 2'd0;
                capture_read[k] <= 2'd0;
                capture_count[k] <= 3'd0;
                trip_ready[k] <= 1'b0;
                ready_previous[k] <= 1'b0;
            end else begin
                capture_write[k] <= capture_write[k] + {1'b0, trip_valid[k]};
                capture_read[k] <= capture_read[k] + {1'b0, pop[k]} + {1'b0, pop_second[k]};
                capture_count[k] <= count_next;
                trip_ready[k] <= count_next + {2'd0, trip_ready[k]} + {2'd0, ready_previous[k]} <= 3'(DEPTH - 1);
                ready_previous[k] <= trip_ready[k];
                capture_limit : assert (capture_count[k] != 3'(DEPTH) || !trip_valid[k] || pop[k]);
            end
        end

        assign head_valid[k] = capture_count[k] != 3'd0;
        assign head_done[k] = capture[k][capture_read[k]][32];
        assign head_data[k] = capture[k][capture_read[k]][31:0];
        assign second_done[k] = (capture_count[k] > 3'd1) && capture[k][capture_read[k] + 2'd1][32];
    end

    // ROUND ROBIN
    // A sector whose end marker of the current bin is taken is not read until the bin closes.
    // An end marker right behind the winning triplet leaves with it. Otherwise the close would
    // cost a cycle with no triplet in every bunch, because the sectors that gave their marker
    // first may not be read in it.
    logic [3:0] winner_select;
    logic [3:0] marker_alone;

    assign candidates = head_valid & ~head_done & ~marker_taken;

    assign lag = internal_index - current_bin;

    assign marker_alone = head_valid & head_done & ~marker_taken;

    assign rotated = 3'({candidates, candidates} >> (last_winner + 2'd1));

    assign offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));

    assign winner = last_winner + 2'd1 + offset;

    assign any_candidate = candidates != 4'd0;

    assign winner_select = any_candidate ? 4'b0001 << winner : 4'd0;

    assign pop_second = (winner_select | dropped) & second_done;

    assign marker_now = marker_alone | pop_second;

    assign pop = marker_alone | winner_select | dropped;

    assign marker_all = marker_taken | marker_now;

    // LAGGING MERGE
    // A bin's end markers normally arrive within LATENCY + 4 bunches. A merge 16 or more
    // bunches behind the internal index is carrying an excess above one triplet a cycle, so
    // it takes the head triplet of every sector at once, forwards the winner and drops the
    // rest. The lag then stays well inside the 32 bunches for which a bin record holds.
    assign lagging = lag >= 5'd16;

    assign dropped = lagging ? candidates & ~winner_select : 4'd0;

    assign drop_count = 2'({1'b0, dropped[0]} + {1'b0, dropped[1]} + {1'b0, dropped[2]} + {1'b0, dropped[3]});

    // CURRENT BIN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_bin <= 5'd0;
            marker_taken <= 4'd0;
            last_winner <= 2'd3;
        end else begin
            if (marker_all == 4'hf) begin
                current_bin <= current_bin + 5'd1;
                marker_taken <= 4'd0;
            end else begin
                marker_taken <= marker_all;
            end
            if (any_candidate) begin
                last_winner <= winner;
            end
            for (int k = 0; k < 4; k++) begin
                if (marker_alone[k]) begin
                    assert (head_data[k][3:0] == current_bin[3:0]);
                end
                if (pop_second[k]) begin
                    assert (capture[k][capture_read[k] + 2'd1][3:0] == current_bin[3:0]);
                end
            end
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_payload <= 32'd0;
            out_close <= 1'b0;
            out_bunch <= 10'd0;
        end else begin
            out_valid <= any_candidate;
            out_payload <= head_data[winner];
            out_close <= marker_all == 4'hf;
            out_bunch <= bin_records[10 * current_bin +: 10];
        end
    end

endmodule
