// Files one plane's corrected hits into internal bunch bins by the late-hit window rule.

module hit_filing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [10:0] in_strip,
    input  logic [9:0]  in_stamp,
    input  logic [4:0]  in_fine,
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
    logic [3:0]  age_bin;
    logic [9:0]  age_external;
    logic        age_old_kept;
    logic        age_wrapped;
    logic [3:0]  age_window;

    logic [3:0]  local_bin;
    logic [9:0]  local_external;
    logic [9:0]  local_old;
    logic        local_old_kept;
    logic        local_wrapped;

    logic        new_numbering;
    logic        old_numbering;

    // NUMBERING COPIES
    // The bunch counter's numbers reach every lane and the bin records at the far edge, so each
    // lane takes its own copy before the subtractions. The copies lag one core cycle behind a
    // clk_bx edge. Within one numbering the bin that a hit is filed in does not change by that,
    // since I - E is constant; only the late window closes one core cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_bin <= 4'd0;
            local_external <= 10'd0;
            local_old <= 10'd0;
            local_old_kept <= 1'b0;
            local_wrapped <= 1'b0;
        end else begin
            local_bin <= internal_bin;
            local_external <= external_number;
            local_old <= old_number;
            local_old_kept <= old_kept;
            local_wrapped <= numbering_wrapped;
        end
    end

    // AGES
    // The bunch numbers are taken once with the ages, so both numberings and the bin refer to
    // the same bunch even when a clk_bx edge falls between the two stages.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_valid <= 1'b0;
            age_strip <= 11'd0;
            age_fine <= 5'd0;
            age_targets <= 4'd0;
            age <= 10'd0;
            old_age <= 10'd0;
            age_bin <= 4'd0;
            age_external <= 10'd0;
            age_old_kept <= 1'b0;
            age_wrapped <= 1'b0;
            age_window <= 4'd0;
        end else begin
            age_valid <= in_valid;
            age_strip <= in_strip;
            age_fine <= in_fine;
            age_targets <= in_targets;
            age <= local_external - in_stamp;
            old_age <= local_old - in_stamp;
            age_bin <= local_bin;
            age_external <= local_external;
            age_old_kept <= local_old_kept;
            age_wrapped <= local_wrapped;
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
            out_bin <= age_bin - (new_numbering ? age[3:0] : old_age[3:0]);
            out_fine <= age_fine;
            out_targets <= age_targets;
            out_of_window_event <= age_valid & ~new_numbering & ~old_numbering;
        end
    end

endmodule
