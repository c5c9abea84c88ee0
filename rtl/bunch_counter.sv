// Internal and external bunch numbers, the old numbering after a bx_bcr rise, and the bin records.

module bunch_counter (
    input  logic         clk_main,
    input  logic         rst_core_n,
    input  logic         clk_bx,
    input  logic         rst_bx_n,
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

    logic [4:0] internal_next;
    logic [9:0] external_next;
    logic [3:0] old_left;
    logic       bcr_waited;

    assign internal_next = internal_index + 5'd1;

    // LATE FIRST EDGE
    // bcr_pending rises on edge 3 of the trigger link's bunch and falls at our first clk_bx edge
    // after it. When the divider had to skip the trigger link's edge 4, that edge is edge 8, so
    // the bunch it starts is bunch 1 of the new numbering. Only then was bcr_pending already
    // high two core edges earlier.
    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bcr_waited <= 1'b0;
        end else begin
            bcr_waited <= bcr_pending;
        end
    end

    assign external_next = bcr_pending ? {9'd0, bcr_waited} : external_number + 10'd1;

    // BUNCH NUMBERS
    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            internal_index <= 5'd0;
            external_number <= 10'd0;
            bx_number <= 4'd15;
        end else begin
            internal_index <= internal_next;
            external_number <= external_next;
            bx_number <= internal_index[3:0];
        end
    end

    // OLD NUMBERING
    // Kept for LATE_WINDOW + 1 bunches after a rise. The rise that aligns the clocks comes while
    // this domain is still in reset, so nothing is kept after it.
    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            old_number <= 10'd0;
            old_left <= 4'd0;
        end else if (bcr_pending) begin
            old_number <= external_number + 10'd1;
            old_left <= late_window + 4'd1;
        end else begin
            old_number <= old_number + 10'd1;
            old_left <= old_kept ? old_left - 4'd1 : 4'd0;
        end
    end

    assign old_kept = old_left != 4'd0;

    // WRAP OF THE EXTERNAL NUMBER
    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            numbering_wrapped <= 1'b0;
        end else if (bcr_pending) begin
            numbering_wrapped <= 1'b0;
        end else if (external_number == 10'd1023) begin
            numbering_wrapped <= 1'b1;
        end
    end

    // BIN RECORDS
    // Thirty-two records, one per value of the low five bits of the internal index, so that
    // the merge can still read the number of a bunch up to 31 bunches old. Each record has its
    // own decoded load, because a write at a variable bit offset reaches the simulator as a
    // part-select with a negative base, which Verilator evaluates wrongly.
    for (genvar record = 0; record < 32; record++) begin : g_record
        always_ff @(posedge clk_bx or negedge rst_bx_n) begin
            if (!rst_bx_n) begin
                bin_records[10 * record +: 10] <= 10'd0;
            end else if (internal_next == 5'(record)) begin
                bin_records[10 * record +: 10] <= external_next;
            end
        end
    end

endmodule
