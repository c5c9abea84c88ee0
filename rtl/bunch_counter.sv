// Internal and external bunch numbers, the old numbering after a bx_bcr rise, and the bin records.

module bunch_counter (
    input  logic         clk_main,
    input  logic         rst_core_n,
    input  logic         clk_bx,
    input  logic         rst_bx_n,
    input  logic         bx_edge_next,       // the next core edge is a clk_bx edge
    input  logic         bcr_pending,
    input  logic [3:0]   late_window,
    output logic [4:0]   internal_index,     // low bits of the internal bunch index
    output logic [9:0]   external_number,
    output logic [9:0]   old_number,
    output logic         old_kept,
    output logic         numbering_wrapped,  // the external number passed 1023 since the last rise
    output logic [3:0]   bx_number,          // (internal - 1) mod 16
    output logic [319:0] bin_records         // external number of record r in bits 10r+9:10r
);

    logic [3:0] old_left;
    logic       bcr_waited;
    logic       restart;

    // INTERNAL INDEX
    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            internal_index <= 5'd0;
            bx_number <= 4'd15;
        end else begin
            internal_index <= internal_index + 5'd1;
            bx_number <= internal_index[3:0];
        end
    end

    // RESTART EDGE
    // bcr_pending rises on edge 3 of the trigger link's bunch, so it has been high for exactly one
    // core cycle at edge 4. The new numbering starts there: with a clk_bx pulse on edge 4 the
    // bunch that it starts is new bunch 0, and when the divider skips edge 4 the bunch already
    // running, which ends on edge 8, becomes bunch 0.
    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bcr_waited <= 1'b0;
        end else begin
            bcr_waited <= bcr_pending;
        end
    end

    assign restart = bcr_pending & ~bcr_waited;

    // EXTERNAL AND OLD NUMBERS
    // Clocked by the core clock and stepped on clk_bx edges, so that a skipped edge 4 can renumber
    // the running bunch. The old numbering is kept for LATE_WINDOW + 1 bunches from new bunch 0.
    // The rise that aligns the clocks comes while this domain is still in reset, so nothing is
    // kept after it.
    always_ff @(posedge clk_main or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            external_number <= 10'd0;
            old_number <= 10'd0;
            old_left <= 4'd0;
            numbering_wrapped <= 1'b0;
        end else if (restart) begin
            external_number <= 10'd0;
            old_number <= bx_edge_next ? external_number + 10'd1 : external_number;
            old_left <= late_window + 4'd1;
            numbering_wrapped <= 1'b0;
        end else if (bx_edge_next) begin
            external_number <= external_number + 10'd1;
            old_number <= old_number + 10'd1;
            old_left <= old_kept ? old_left - 4'd1 : 4'd0;
            numbering_wrapped <= numbering_wrapped | (external_number == 10'd1023);
        end
    end

    assign old_kept = old_left != 4'd0;

    // BIN RECORDS
    // Thirty-two records, one per value of the low five bits of the internal index, so that
    // the merge can still read the number of a bunch up to 31 bunches old. A record is written
    // at the edge that ends its bunch, because a skipped edge 4 renumbers a bunch after it has
    // begun. Each record has its own decoded load, because a write at a variable bit offset
    // reaches the simulator as a part-select with a negative base, which Verilator evaluates
    // wrongly.
    for (genvar record = 0; record < 32; record++) begin : g_record
        always_ff @(posedge clk_bx or negedge rst_bx_n) begin
            if (!rst_bx_n) begin
                bin_records[10 * record +: 10] <= 10'd0;
            end else if (internal_index == 5'(record)) begin
                bin_records[10 * record +: 10] <= external_number;
            end
        end
    end

endmodule
