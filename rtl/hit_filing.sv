// Files one plane's corrected hits into internal bunch bins by the late-hit window rule.

module hit_filing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [10:0] in_strip,
    input  logic [9:0]  in_stamp,
    input  logic [4:0]  in_fine,
    input  logic [1:0]  in_bunch,           // low bits of the internal bunch of the word at the pins
    input  logic [1:0]  next_bunch,         // the same for the word that arrives in the next cycle
    input  logic [3:0]  in_targets,         // sectors that take the hit
    input  logic [3:0]  internal_bin,
    input  logic [9:0]  external_number,
    input  logic [9:0]  old_number,
    input  logic        old_kept,
    input  logic        numbering_wrapped,
    input  logic [3:0]  late_window,
    output logic        out_valid,
    output logic [10:0] out_strip,
    output logic [3:0]  out_bin,
    output logic [4:0]  out_fine,
    output logic [3:0]  out_targets,
    output logic        out_of_window_event
);

    logic        age_valid;
    logic [10:0] age_strip;
    logic [4:0]  age_fine;
    logic [3:0]  age_targets;
    logic [9:0]  age;
    logic [9:0]  old_age;
    logic [9:0]  age_external;
    logic        age_old_kept;
    logic        age_wrapped;
    logic [3:0]  age_window;

    logic [3:0]  local_bin;
    logic [21:0] local_numbers;             // {external, old, old kept, wrapped}
    logic [21:0] previous_numbers;          // the same one bunch before local_bin
    logic [21:0] earlier_numbers;           // two bunches before local_bin
    logic        copies_step;
    logic [1:0]  next_back;
    logic [21:0] next_presented;
    logic [1:0]  bunches_back;              // bunches from the word's own to local_bin
    logic [21:0] presented;                 // numbers of the word's own bunch
    logic [9:0]  age_next;
    logic [9:0]  old_age_next;
    logic [3:0]  bin_here;
    logic [3:0]  bin_new;                   // the word's bin in the new numbering
    logic [3:0]  bin_old;                   // and in the old one

    logic        new_numbering;
    logic        old_numbering;

    // NUMBERING COPIES
    // The bunch counter's numbers reach every lane and the bin records at the far edge, so each
    // lane takes its own copy before the subtractions. The copy lags one core cycle behind a
    // clk_bx edge, and a hit reaches the ages up to two bunches after the one in which it was
    // presented, so the lane also keeps the numbers of the two bunches before its copy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_bin <= 4'd0;
            local_numbers <= 22'd0;
            previous_numbers <= 22'd0;
            earlier_numbers <= 22'd0;
        end else begin
            local_bin <= internal_bin;
            local_numbers <= {external_number, old_number, old_kept, numbering_wrapped};
            if (internal_bin != local_bin) begin
                previous_numbers <= local_numbers;
                earlier_numbers <= previous_numbers;
            end
        end
    end

    // PRESENTED BUNCH
    // Every word is judged by the numbering of the bunch in which it was at the pins. Within one
    // numbering that bunch and the copy's give the same bin, since I - E is constant, but the
    // window and the choice of numbering are those of the earlier bunch. The set is chosen a
    // cycle ahead, from the copies as they will stand when the word arrives, so that the ages
    // start from registers.
    assign copies_step = internal_bin != local_bin;

    assign next_back = internal_bin[1:0] - next_bunch;

    always_comb begin
        case (next_back)
            2'd0: next_presented = {external_number, old_number, old_kept, numbering_wrapped};
            2'd1: next_presented = copies_step ? local_numbers : previous_numbers;
            default: next_presented = copies_step ? previous_numbers : earlier_numbers;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bunches_back <= 2'd0;
            presented <= 22'd0;
        end else begin
            bunches_back <= next_back;
            presented <= next_presented;
        end
    end

    // AGES
    // The bunch numbers are taken once with the ages, so both numberings and the bin refer to
    // the same bunch even when a clk_bx edge falls between the two stages. Both candidate bins
    // are formed here, and the numbering only picks one in the next stage.
    assign age_next = presented[21:12] - in_stamp;
    assign old_age_next = presented[11:2] - in_stamp;
    assign bin_here = local_bin - {2'd0, bunches_back};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_valid <= 1'b0;
            age_strip <= 11'd0;
            age_fine <= 5'd0;
            age_targets <= 4'd0;
            age <= 10'd0;
            old_age <= 10'd0;
            bin_new <= 4'd0;
            bin_old <= 4'd0;
            age_external <= 10'd0;
            age_old_kept <= 1'b0;
            age_wrapped <= 1'b0;
            age_window <= 4'd0;
        end else begin
            age_valid <= in_valid;
            age_strip <= in_strip;
            age_fine <= in_fine;
            age_targets <= in_targets;
            age <= age_next;
            old_age <= old_age_next;
            bin_new <= bin_here - age_next[3:0];
            bin_old <= bin_here - old_age_next[3:0];
            age_external <= presented[21:12];
            age_old_kept <= presented[1];
            age_wrapped <= presented[0];
            age_window <= late_window;
        end
    end

    // NUMBERING
    // An age above the external number means a bunch before the last rise, unless the number has
    // since wrapped from 1023 to 0, when it is a late hit of the same numbering.
    assign new_numbering = (age <= {6'd0, age_window}) && ((age <= age_external) || age_wrapped);

    assign old_numbering = age_old_kept && (old_age <= {6'd0, age_window}) && (old_age > age_external);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_strip <= 11'd0;
            out_bin <= 4'd0;
            out_fine <= 5'd0;
            out_targets <= 4'd0;
            out_of_window_event <= 1'b0;
        end else begin
            out_valid <= age_valid & (new_numbering | old_numbering) & (age_targets != 4'd0);
            out_strip <= age_strip;
            out_bin <= new_numbering ? bin_new : bin_old;
            out_fine <= age_fine;
            out_targets <= age_targets;
            out_of_window_event <= age_valid & ~new_numbering & ~old_numbering;
        end
    end

endmodule
