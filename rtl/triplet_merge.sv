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
    input  logic [3:0]   latency,
    output logic         out_valid,
    output logic [31:0]  out_payload,
    output logic         out_close,         // the open bunch is complete
    output logic         out_ahead,         // out_payload opens the next bunch, after the close
    output logic [9:0]   out_bunch,         // bunch of out_payload
    output logic [2:0]   drop_count         // triplets dropped by a lagging merge in the previous cycle
);

    localparam int DEPTH = 5;

    logic [33:0] capture [4][DEPTH];        // {triplet, done, data}
    logic [3:0]  arrive;
    logic [2:0]  capture_write [4];
    logic [2:0]  capture_read [4];
    logic [2:0]  capture_second [4];        // slot behind the head
    logic [2:0]  capture_count [4];
    logic [3:0]  head_valid;
    logic [3:0]  head_marker;               // the head is a lone end marker
    logic [3:0]  head_last;                 // the head triplet carries its end marker
    logic [31:0] head_data [4];
    logic [3:0]  second_done;               // the end marker of the head triplet is the entry behind it
    logic [3:0]  marker_behind;             // the end marker of the head triplet leaves with it
    logic [3:0]  pop;
    logic [3:0]  pop_second;
    logic [3:0]  ready_previous;

    logic [4:0]  current_bin;
    logic [4:0]  following_bin;
    logic        bunch_seen;                // internal_index[0] one cycle ago
    logic        bunch_started;
    logic [6:0]  bunches_open;              // internal index less current_bin, never wrapped
    logic [6:0]  open_started;
    logic [5:0]  lag_limit;
    logic        lagging;
    logic        overdue;                   // the bin record may soon be rewritten
    logic [3:0]  dropped;
    logic [3:0]  marker_taken;
    logic [3:0]  marker_now;
    logic [3:0]  marker_all;
    logic [3:0]  covered;                   // end marker of the current bin taken or at the head
    logic [3:0]  candidates;
    logic [3:0]  ahead_candidates;
    logic        any_candidate;
    logic        ahead;
    logic        close;
    logic [3:0]  grant;
    logic [2:0]  last_grant;                // one-hot among sectors 0 to 2, zero for sector 3
    logic [31:0] granted_data;

    // EAST EDGE CAPTURE
    // Every entry that arrives is taken: a triplet (trip_valid), an end marker (trip_done), or a
    // triplet that ends its search (both). A trip_ready loaded at edge t reaches the sector's
    // port flop at t + 1 and lets one entry arrive at t + 3, so the permissions loaded at t - 2
    // and t - 1 may still bring entries after this edge. trip_ready is loaded with 1 only while
    // the buffer, after this edge's arrival and pop, has room for those two and one more. Five
    // entries keep two in hand while the merge reads a sector in every cycle, so that a
    // triplet leaving with its end marker, or a lagging merge's drops, do not empty the buffer
    // before a bin closes. The pops are decided late in the cycle, so they only select among
    // limits compared before.
    function automatic logic [2:0] following(logic [2:0] slot);
        return (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
    endfunction

    for (genvar k = 0; k < 4; k++) begin : g_capture
        logic [2:0] count_kept;             // held and arriving entries before the pops
        logic [2:0] count_next;
        logic [3:0] promised;               // held, arriving and permitted entries before the pops

        assign arrive[k] = trip_valid[k] | trip_done[k];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < DEPTH; i++) begin
                    capture[k][i] <= 34'd0;
                end
            end else if (arrive[k]) begin
                capture[k][capture_write[k]] <= {trip_valid[k], trip_done[k], trip_data[32 * k +: 32]};
            end
        end

        assign count_kept = capture_count[k] + {2'd0, arrive[k]};

        assign count_next = pop_second[k] ? count_kept - 3'd2 : (pop[k] ? count_kept - 3'd1 : count_kept);

        assign promised = {1'b0, capture_count[k]} + {3'd0, arrive[k]} + {3'd0, trip_ready[k]} + {3'd0, ready_previous[k]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_write[k] <= 3'd0;
                capture_read[k] <= 3'd0;
                capture_count[k] <= 3'd0;
                trip_ready[k] <= 1'b0;
                ready_previous[k] <= 1'b0;
            end else begin
                if (arrive[k]) begin
                    capture_write[k] <= following(capture_write[k]);
                end
                if (pop_second[k]) begin
                    capture_read[k] <= following(capture_second[k]);
                end else if (pop[k]) begin
                    capture_read[k] <= capture_second[k];
                end
                capture_count[k] <= count_next;
                trip_ready[k] <= (promised <= 4'(DEPTH - 1)) | (pop[k] && promised <= 4'(DEPTH)) | (pop_second[k] && promised <= 4'(DEPTH + 1));
                ready_previous[k] <= trip_ready[k];
                capture_limit : assert (capture_count[k] != 3'(DEPTH) || !arrive[k] || pop[k]);
            end
        end

        assign capture_second[k] = following(capture_read[k]);

        assign head_valid[k] = capture_count[k] != 3'd0;
        assign head_marker[k] = !capture[k][capture_read[k]][33];
        assign head_last[k] = capture[k][capture_read[k]][33] && capture[k][capture_read[k]][32];
        assign head_data[k] = capture[k][capture_read[k]][31:0];
        assign second_done[k] = !head_last[k] && (capture_count[k] > 3'd1) && !capture[k][capture_second[k]][33];
        assign marker_behind[k] = head_last[k] || second_done[k];
    end

    // ROUND ROBIN
    // A sector whose end marker of the current bin is taken is not read until the bin closes.
    // An end marker carried by the winning triplet, or right behind it, leaves with it. When
    // end markers alone close the bin, the winner is a head triplet of the next bin from a
    // sector that gave its marker earlier, and the end marker that it carries counts for the
    // next bin. Either way the close costs no triplet cycle.
    function automatic logic [3:0] round_robin(logic [3:0] requests, logic [2:0] last);
        logic [3:0] above;
        logic [3:0] upper;
        above = {|last[2:0], |last[1:0], last[0], 1'b0};
        upper = requests & above;
        if (upper != 4'd0) begin
            return upper & (~upper + 4'd1);
        end
        return requests & (~requests + 4'd1);
    endfunction

    logic [3:0] winner_select;
    logic [3:0] ahead_select;
    logic [3:0] marker_alone;

    assign candidates = head_valid & ~head_marker & ~marker_taken;

    assign marker_alone = head_valid & head_marker & ~marker_taken;

    assign covered = marker_taken | marker_alone;

    assign any_candidate = candidates != 4'd0;

    assign ahead_candidates = head_valid & ~head_marker & marker_taken;

    assign ahead = ~overdue & ~any_candidate & (covered == 4'hf) & (ahead_candidates != 4'd0);

    assign winner_select = round_robin(candidates, last_grant);

    assign ahead_select = ahead ? round_robin(ahead_candidates, last_grant) : 4'd0;

    assign grant = overdue ? 4'd0 : winner_select | ahead_select;

    assign pop_second = (winner_select | dropped) & second_done;

    assign marker_now = marker_alone | ((winner_select | dropped) & marker_behind);

    assign pop = marker_alone | grant | dropped;

    assign marker_all = marker_taken | marker_now;

    // The close is found without the winner, to keep the round robin off this path. Only a
    // lone candidate can be the winner, unless a lagging merge takes every candidate.
    assign close = ((covered | (candidates & marker_behind)) == 4'hf) & (lagging | ((candidates & (candidates - 4'd1)) == 4'd0));

    always_comb begin
        granted_data = 32'd0;
        for (int k = 0; k < 4; k++) begin
            granted_data = granted_data | (grant[k] ? head_data[k] : 32'd0);
        end
    end

    // LAGGING MERGE
    // The lag is counted from the bunch whose search deadline is passing (internal index less
    // LATENCY + 2), so a bunch costs no lag while it is searched. From 8 bunches behind, the
    // merge takes the head triplet of every sector at once, forwards the winner and drops the
    // rest. That catches up an excess spread over the sectors before an output FIFO fills,
    // but not one that sits in a single sector. The merge therefore forwards nothing once its
    // bin is 30 bunches old, so that no triplet reads a bin record that has been rewritten.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bunch_seen <= 1'b0;
            bunches_open <= 7'd0;
            lag_limit <= 6'd18;
            lagging <= 1'b0;
            overdue <= 1'b0;
        end else begin
            bunch_seen <= internal_index[0];
            bunches_open <= close ? open_started - 7'd1 : open_started;
            lag_limit <= {2'd0, latency} + 6'd10;
            lagging <= close ? (open_started > {1'b0, lag_limit}) : (open_started >= {1'b0, lag_limit});
            overdue <= close ? (open_started > 7'd30) : (open_started >= 7'd30);
            open_index : assert (bunches_open[4:0] + {4'd0, bunch_started} == internal_index - current_bin);
        end
    end

    assign bunch_started = internal_index[0] ^ bunch_seen;

    // Saturates rather than wraps, although the drops keep it far below.
    assign open_started = bunches_open + {6'd0, bunch_started & (bunches_open != 7'h7f)};

    assign dropped = overdue ? candidates : (lagging ? candidates & ~winner_select : 4'd0);

    // CURRENT BIN
    assign following_bin = current_bin + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_bin <= 5'd0;
            marker_taken <= 4'd0;
            last_grant <= 3'd0;
        end else begin
            if (close) begin
                current_bin <= following_bin;
                marker_taken <= ahead_select & head_last;
            end else begin
                marker_taken <= marker_all;
            end
            if (grant != 4'd0) begin
                last_grant <= grant[2:0];
            end
            close_complete : assert (close == (marker_all == 4'hf));
            for (int k = 0; k < 4; k++) begin
                if (marker_alone[k]) begin
                    assert (head_data[k][3:0] == current_bin[3:0]);
                end
                if (pop_second[k]) begin
                    assert (capture[k][capture_second[k]][3:0] == current_bin[3:0]);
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
            out_ahead <= 1'b0;
            out_bunch <= 10'd0;
            drop_count <= 3'd0;
        end else begin
            out_valid <= (any_candidate & ~overdue) | ahead;
            out_payload <= granted_data;
            out_close <= close;
            out_ahead <= ahead;
            out_bunch <= ahead ? bin_records[10 * following_bin +: 10] : bin_records[10 * current_bin +: 10];
            drop_count <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
        end
    end

endmodule
