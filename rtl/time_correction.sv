// Time correction lane of one plane: strip offset from the table memory and walk from the shared table.

module time_correction (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hit_valid,
    input  logic [31:0]  hit_word,
    input  logic [1:0]   hit_bunch,
    input  logic [383:0] walk_table,        // 64 entries of 6 bits, entry t in bits 6t+5:6t
    input  logic         access_valid,      // ring access, takes this table cycle
    input  logic         access_write,
    input  logic [10:0]  access_strip,
    input  logic [5:0]   access_data,
    input  logic         clear_active,
    input  logic [7:0]   clear_address,
    output logic         access_done,       // read data of a ring read is ready
    output logic [5:0]   access_read_data,
    output logic         table_enable,
    output logic         table_write,
    output logic [7:0]   table_address,
    output logic [47:0]  table_write_data,
    output logic [47:0]  table_write_mask,
    input  logic [47:0]  table_read_data,
    output logic         out_valid,
    output logic [10:0]  out_strip,
    output logic [9:0]   out_stamp,
    output logic [4:0]   out_fine,
    output logic [1:0]   out_bunch,
    output logic [1:0]   next_bunch,        // out_bunch of the next cycle
    output logic         masked_event,
    output logic         table_drop_event
);

    logic        cycle_taken;
    logic [5:0]  walk_value;
    logic [47:0] access_mask;

    logic        stage1_valid;
    logic [10:0] stage1_strip;
    logic [14:0] stage1_time;
    logic [1:0]  stage1_bunch;
    logic [5:0]  stage1_walk;
    logic        stage1_read;
    logic [2:0]  stage1_select;
    logic [6:0]  stage1_low;                // low six bits of the time less walk, with the borrow

    logic        stage2_valid;
    logic [10:0] stage2_strip;
    logic [5:0]  stage2_low;
    logic [1:0]  stage2_bunch;
    logic        stage2_borrow;
    logic [8:0]  stage2_high [3];           // bits 14:6 of the time, less 0, 1 and 2
    logic [7:0]  stage2_lane;               // one-hot of stage2_strip[2:0]
    logic        stage2_read;
    logic [2:0]  stage2_select;

    logic [5:0]  offset;
    logic [5:0]  access_offset;
    logic [6:0]  corrected_low;             // with the borrow out of bit 5
    logic [1:0]  borrows;
    logic [14:0] corrected;

    // TABLE CYCLE
    // A ring access or the clear takes the table in the cycle it arrives, and the hit of that
    // cycle is dropped, so table writes never wait for a gap in the traffic.
    assign cycle_taken = access_valid | clear_active;

    assign access_mask = {42'd0, 6'h3f} << (6 * access_strip[2:0]);

    assign table_enable = hit_valid | cycle_taken;
    assign table_write = access_valid ? access_write : clear_active;
    assign table_address = access_valid ? access_strip[10:3] : (clear_active ? clear_address : hit_word[31:24]);
    assign table_write_data = access_valid ? {8{access_data}} : 48'd0;
    assign table_write_mask = access_valid ? access_mask : {48{1'b1}};

    // WALK LOOKUP
    assign walk_value = walk_table[6 * hit_word[5:0] +: 6];

    // STAGE 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_strip <= 11'd0;
            stage1_time <= 15'd0;
            stage1_bunch <= 2'd0;
            stage1_walk <= 6'd0;
            stage1_read <= 1'b0;
            stage1_select <= 3'd0;
            table_drop_event <= 1'b0;
        end else begin
            stage1_valid <= hit_valid & ~cycle_taken;
            stage1_strip <= hit_word[31:21];
            stage1_time <= hit_word[20:6];
            stage1_bunch <= hit_bunch;
            stage1_walk <= walk_value;
            stage1_read <= access_valid & ~access_write;
            stage1_select <= access_strip[2:0];
            table_drop_event <= hit_valid & cycle_taken;
        end
    end

    assign stage1_low = {1'b0, stage1_time[5:0]} - {1'b0, stage1_walk};

    // STAGE 2
    // Aligned with the table's read data register. The walk is taken off here, so that only the
    // offset select and a 6-bit subtraction follow the table's read data. The select is kept
    // one-hot and the upper bits are prepared for each count of borrows, because the offset
    // select and a 15-bit subtraction behind the table missed the period at the top.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_strip <= 11'd0;
            stage2_lane <= 8'd0;
            stage2_low <= 6'd0;
            stage2_bunch <= 2'd0;
            stage2_borrow <= 1'b0;
            stage2_high[0] <= 9'd0;
            stage2_high[1] <= 9'd0;
            stage2_high[2] <= 9'd0;
            stage2_read <= 1'b0;
            stage2_select <= 3'd0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_strip <= stage1_strip;
            stage2_lane <= 8'd1 << stage1_strip[2:0];
            stage2_low <= stage1_low[5:0];
            stage2_bunch <= stage1_bunch;
            stage2_borrow <= stage1_low[6];
            stage2_high[0] <= stage1_time[14:6];
            stage2_high[1] <= stage1_time[14:6] - 9'd1;
            stage2_high[2] <= stage1_time[14:6] - 9'd2;
            stage2_read <= stage1_read;
            stage2_select <= stage1_select;
        end
    end

    // CORRECTION
    always_comb begin
        offset = 6'd0;
        for (int lane = 0; lane < 8; lane++) begin
            offset |= {6{stage2_lane[lane]}} & table_read_data[6 * lane +: 6];
        end
    end

    assign corrected_low = {1'b0, stage2_low} - {1'b0, offset};

    assign borrows = {1'b0, stage2_borrow} + {1'b0, corrected_low[6]};

    assign corrected = {stage2_high[borrows], corrected_low[5:0]};

    assign access_offset = table_read_data[6 * stage2_select +: 6];

    assign next_bunch = stage2_bunch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_strip <= 11'd0;
            out_stamp <= 10'd0;
            out_fine <= 5'd0;
            out_bunch <= 2'd0;
            masked_event <= 1'b0;
            access_done <= 1'b0;
            access_read_data <= 6'd0;
        end else begin
            out_valid <= stage2_valid & (offset != 6'h3f);
            out_strip <= stage2_strip;
            out_stamp <= corrected[14:5];
            out_fine <= corrected[4:0];
            out_bunch <= stage2_bunch;
            masked_event <= stage2_valid & (offset == 6'h3f);
            access_done <= stage2_read;
            if (stage2_read) begin
                access_read_data <= access_offset;
            end
        end
    end

endmodule
