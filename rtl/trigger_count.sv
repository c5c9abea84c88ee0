// Per-bunch triplet count frame to the trigger link.

module trigger_count (
    input  logic         clk_bx,
    input  logic         rst_bx_n,
    input  logic [31:0]  count_value,       // sector k in bits 8k+7:8k
    input  logic [15:0]  count_bin,         // sector k in bits 4k+3:4k
    input  logic [4:0]   internal_index,
    input  logic [3:0]   latency,
    input  logic [319:0] bin_records,
    output logic [15:0]  bx_frame
);

    logic [9:0] sum;
    logic [7:0] saturated;
    logic [3:0] counted_bin;
    logic [3:0] counted_gap;
    logic [4:0] counted_age;
    logic [4:0] counted_record;
    logic       due;
    logic       due_now;

    // The counted bunch is the newest one with the sectors' bin. It lies LATENCY + 3 bunches
    // before the current one, 8 to 15, so the bin's distance is its age.
    assign counted_bin = count_bin[3:0];

    assign counted_gap = internal_index[3:0] - counted_bin;

    assign counted_age = {1'b0, counted_gap};

    assign counted_record = internal_index - counted_age;

    assign sum = {2'd0, count_value[7:0]} + {2'd0, count_value[15:8]} + {2'd0, count_value[23:16]} + {2'd0, count_value[31:24]};

    assign saturated = (sum > 10'd255) ? 8'd255 : sum[7:0];

    // FIRST FRAME
    // The frame loaded at the edge that starts internal bunch LATENCY + 4 is the first one that
    // counts a bunch after the alignment. The compare is an order, not an equality, so that a
    // LATENCY lowered after the alignment past the current bunch starts the frames at once.
    assign due_now = due | ({1'b0, internal_index} + 6'd1 >= {2'd0, latency} + 6'd4);

    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            due <= 1'b0;
            bx_frame <= 16'd0;
        end else begin
            due <= due_now;
            bx_frame <= due_now ? {bin_records[10 * counted_record +: 8], saturated} : 16'd0;
            if (due) begin
                sector_bins_agree : assert (count_bin[7:4] == counted_bin && count_bin[11:8] == counted_bin && count_bin[15:12] == counted_bin);
            end
        end
    end

endmodule
