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
    input  logic        marker_open,
    input  logic [9:0]  next_bunch,
    output logic        marker_pop,
    output logic        trk_valid,
    output logic [47:0] trk_data,
    input  logic        trk_ready,
    input  logic        scan_mode
);

    logic [47:0] skid [2];                  // two-entry skid buffer behind the pin flops
    logic        skid_read;
    logic        skid_write;
    logic [1:0]  skid_count;
    logic        skid_any;
    logic        enter_ready;
    logic        enter_held;
    logic        leave_held;
    (* keep *) logic [1:0]  count_ready;
    (* keep *) logic [1:0]  count_held;
    logic        head_push;
    logic [9:0]  sent;
    logic [9:0]  sent_after;                // sent + 1, kept in flops for the compare
    logic        bunch_done;
    logic        bunch_last;
    logic        push_next;                 // the head payload opens the marker behind the head
    logic [5:0]  index;
    logic [47:0] word;
    (* keep *) logic [47:0] next_data;
    (* keep *) logic        next_valid;
    (* keep *) logic        held_valid;
    logic        load_data;
    logic        data_clk;

    // NEXT TRIPLET
    // Taken from the registered occupancy alone, so that trk_ready reaches only the pin flops and
    // the skid pointers. While the head marker is open, every payload in the derandomizer is of
    // its bunch. A closed marker is left with its last payload, or, when the close came after
    // that payload had already gone, together with the first payload of the next marker.
    assign bunch_done = ~marker_open & (sent == marker_count);

    assign bunch_last = ~marker_open & (sent_after == marker_count);

    assign head_push = head_valid & ({1'b0, trk_valid} + skid_count != 2'd3);

    assign head_pop = head_push;

    assign push_next = head_push & bunch_done;

    assign marker_pop = marker_valid & (bunch_done | (head_push & bunch_last));

    assign index = (sent > 10'd63) ? 6'd63 : sent[5:0];

    assign word = bunch_done ? {next_bunch, 6'd0, head_payload} : {marker_bunch, index, head_payload};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent <= 10'd0;
            sent_after <= 10'd1;
        end else begin
            if (marker_pop) begin
                sent <= {9'd0, push_next};
                sent_after <= push_next ? 10'd2 : 10'd1;
            end else if (head_push) begin
                sent <= sent_after;
                sent_after <= sent_after + 10'd1;
            end
            payload_has_marker : assert (!head_valid || marker_valid);
            payload_within_bunch : assert (!marker_valid || marker_open || sent <= marker_count);
        end
    end

    // PIN FLOPS
    // Each next value is prepared from registers for both values of trk_ready, which then only
    // selects between the two, one mux level ahead of the flops. The prepared values are kept as
    // nets, because synthesis otherwise folded trk_ready five gates deep into their logic. The
    // data flops load through a clock gate, so that trk_ready reaches one enable rather than
    // the select of every data flop.
    assign skid_any = skid_count != 2'd0;

    assign next_valid = skid_any | head_push;

    assign next_data = skid_any ? skid[skid_read] : word;

    assign held_valid = trk_valid | next_valid;

    assign load_data = trk_ready | ~trk_valid;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (load_data),
        .scan_mode (scan_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_valid <= 1'b0;
        end else begin
            trk_valid <= trk_ready ? next_valid : held_valid;
        end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_data <= 48'd0;
        end else begin
            trk_data <= next_data;
        end
    end

    // SKID BUFFER
    // A new triplet is always written at the write pointer. The pointer only moves when the
    // triplet did not go straight to the pin flops.
    assign enter_ready = head_push & skid_any;

    assign enter_held = head_push & (trk_valid | skid_any);

    assign leave_held = ~trk_valid & skid_any;

    assign count_ready = skid_count + {1'b0, enter_ready} - {1'b0, skid_any};

    assign count_held = skid_count + {1'b0, enter_held} - {1'b0, leave_held};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid[0] <= 48'd0;
            skid[1] <= 48'd0;
        end else if (head_push) begin
            skid[skid_write] <= word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_read <= 1'b0;
            skid_write <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            skid_write <= trk_ready ? skid_write ^ enter_ready : skid_write ^ enter_held;
            skid_read <= trk_ready ? skid_read ^ skid_any : skid_read ^ leave_held;
            skid_count <= trk_ready ? count_ready : count_held;
            skid_limit : assert (skid_count != 2'd3);
        end
    end

endmodule
