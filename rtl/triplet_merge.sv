// Takes the four sectors' triplet streams in bunch order, closing a bunch when every end marker is in.

module triplet_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] trip_data,         // sector k in bits 32k+31:32k
    input  logic [3:0]   trip_valid,
    input  logic [3:0]   trip_done,
    output logic [3:0]   trip_ready,
    input  logic [159:0] bin_records,
    output logic         out_valid,
    output logic [31:0]  out_payload,
    output logic         out_close,         // bunch out_bunch is complete
    output logic [9:0]   out_bunch
);

    logic [3:0]  take;
    logic [32:0] capture [4][2];            // {done, data}
    logic [3:0]  capture_write;
    logic [3:0]  capture_read;
    logic [1:0]  capture_count [4];
    logic [3:0]  head_valid;
    logic [3:0]  head_done;
    logic [31:0] head_data [4];
    logic [3:0]  pop;

    logic [3:0]  current_bin;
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
    // trip_ready is a flop. A sector registers it at its own port, so after each transfer ready
    // is dropped for one cycle to avoid taking the same head twice.
    assign take = trip_valid & trip_ready;

    for (genvar k = 0; k < 4; k++) begin : g_capture
        logic [1:0] count_next;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture[k][0] <= 33'd0;
                capture[k][1] <= 33'd0;
            end else if (take[k]) begin
                capture[k][capture_write[k]] <= {trip_done[k], trip_data[32 * k +: 32]};
            end
        end

        assign count_next = capture_count[k] + {1'b0, take[k]} - {1'b0, pop[k]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_write[k] <= 1'b0;
                capture_read[k] <= 1'b0;
                capture_count[k] <= 2'd0;
                trip_ready[k] <= 1'b0;
            end else begin
                capture_write[k] <= capture_write[k] ^ take[k];
                capture_read[k] <= capture_read[k] ^ pop[k];
                capture_count[k] <= count_next;
                trip_ready[k] <= (count_next <= 2'd1) & ~take[k];
            end
        end

        assign head_valid[k] = capture_count[k] != 2'd0;
        assign head_done[k] = capture[k][capture_read[k]][32];
        assign head_data[k] = capture[k][capture_read[k]][31:0];
    end

    // ROUND ROBIN
    // A sector whose end marker of the current bin is taken is not read until the bin closes.
    assign candidates = head_valid & ~head_done & ~marker_taken;

    assign marker_now = head_valid & head_done & ~marker_taken;

    assign rotated = 3'({candidates, candidates} >> (last_winner + 2'd1));

    assign offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));

    assign winner = last_winner + 2'd1 + offset;

    assign any_candidate = candidates != 4'd0;

    assign pop = marker_now | (any_candidate ? 4'b0001 << winner : 4'd0);

    assign marker_all = marker_taken | marker_now;

    // CURRENT BIN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_bin <= 4'd0;
            marker_taken <= 4'd0;
            last_winner <= 2'd3;
        end else begin
            if (marker_all == 4'hf) begin
                current_bin <= current_bin + 4'd1;
                marker_taken <= 4'd0;
            end else begin
                marker_taken <= marker_all;
            end
            if (any_candidate) begin
                last_winner <= winner;
            end
            for (int k = 0; k < 4; k++) begin
                if (marker_now[k]) begin
                    assert (head_data[k][3:0] == current_bin);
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
