// Output flops and skid buffer toward track fit, rebuilding each triplet from its payload and bunch marker.

module track_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        head_valid,
    input  logic [31:0] head_payload,
    output logic        head_pop,
    input  logic        marker_valid,
    input  logic [9:0]  marker_bunch,
    input  logic [9:0]  marker_count,
    output logic        marker_pop,
    output logic        trk_valid,
    output logic [47:0] trk_data,
    input  logic        trk_ready
);

    logic [47:0] slot_data [3];             // slot 0 drives the pins, slots 1 and 2 are the skid buffer
    logic [2:0]  slot_valid;
    logic [1:0]  filled;
    logic [9:0]  sent;
    logic [5:0]  count_field;
    logic [47:0] word;
    logic [47:0] hold_data [3];
    logic [47:0] shift_data [3];
    logic [2:0]  hold_valid;
    logic [2:0]  shift_valid;

    // NEXT TRIPLET
    // Taken from the registered occupancy alone, so that trk_ready reaches only the slot muxes.
    assign head_pop = head_valid & marker_valid & (filled != 2'd3);

    assign marker_pop = head_pop & (sent + 10'd1 == marker_count);

    assign count_field = (marker_count > 10'd63) ? 6'd63 : marker_count[5:0];

    assign word = {marker_bunch, count_field, head_payload};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent <= 10'd0;
        end else if (marker_pop) begin
            sent <= 10'd0;
        end else if (head_pop) begin
            sent <= sent + 10'd1;
        end
    end

    // SLOT VALUES
    // Two candidate values per slot, one for a cycle in which slot 0 is taken and one for a cycle
    // in which it is held. An empty slot 0 cannot be taken, so both candidates agree then.
    for (genvar i = 0; i < 3; i++) begin : g_slot
        assign hold_valid[i] = slot_valid[i] | (head_pop & (2'(i) == filled));
        assign hold_data[i] = (head_pop & (2'(i) == filled)) ? word : slot_data[i];
        if (i < 2) begin : g_next
            assign shift_valid[i] = (filled == 2'd0) ? hold_valid[i] : (slot_valid[i + 1] | (head_pop & (2'(i + 1) == filled)));
            assign shift_data[i] = (filled == 2'd0) ? hold_data[i] : ((head_pop & (2'(i + 1) == filled)) ? word : slot_data[i + 1]);
        end else begin : g_last
            assign shift_valid[i] = (filled == 2'd0) & hold_valid[i];
            assign shift_data[i] = hold_data[i];
        end
    end

    // SLOTS
    // trk_ready selects between the two candidates, one mux level ahead of every slot flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                slot_data[i] <= 48'd0;
            end
            slot_valid <= 3'd0;
        end else begin
            for (int i = 0; i < 3; i++) begin
                slot_data[i] <= trk_ready ? shift_data[i] : hold_data[i];
            end
            slot_valid <= trk_ready ? shift_valid : hold_valid;
        end
    end

    assign filled = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);

    assign trk_valid = slot_valid[0];
    assign trk_data = slot_data[0];

endmodule
