// Sectors whose stereo strip window holds a strip.

module window_match (
    input  logic [10:0] strip,
    input  logic [43:0] window_low,         // sector k in bits 11k+10:11k
    input  logic [43:0] window_high,
    output logic [3:0]  targets
);

    for (genvar k = 0; k < 4; k++) begin : g_sector
        assign targets[k] = (strip >= window_low[11 * k +: 11]) && (strip <= window_high[11 * k +: 11]);
    end

endmodule
