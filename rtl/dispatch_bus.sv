// Packs one plane's filed hits, two per clk_hit cycle, onto the broadcast bus to the sectors.

module dispatch_bus (
    input  logic        clk_main,
    input  logic        rst_core_n,
    input  logic        hit_edge_next,
    input  logic        in_valid,
    input  logic [10:0] in_strip,
    input  logic [3:0]  in_bin,
    input  logic [4:0]  in_fine,
    input  logic [3:0]  in_targets,
    output logic [39:0] bus_data,           // word 0 in bits 19:0, word 1 in 39:20
    output logic [7:0]  bus_valid           // sector k in bits 2k+1:2k
);

    logic [19:0] held_word;
    logic [3:0]  held_targets;
    logic [3:0]  in_mask;

    assign in_mask = in_valid ? in_targets : 4'd0;

    // WORD 0
    // Held from the first core cycle of a clk_hit period. The second cycle's hit goes to the bus
    // directly as word 1.
    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            held_word <= 20'd0;
            held_targets <= 4'd0;
        end else if (!hit_edge_next) begin
            held_word <= {in_strip, in_bin, in_fine};
            held_targets <= in_mask;
        end
    end

    // BUS
    // Word 0 from its holding register and word 1 straight from the filing register go to the
    // sectors, whose port registers take both at the clk_hit edge that ends the second core
    // cycle, one core period after word 1 was filed.
    assign bus_data = {in_strip, in_bin, in_fine, held_word};

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            bus_valid[2 * k] = held_targets[k];
            bus_valid[2 * k + 1] = in_mask[k];
        end
    end

endmodule
