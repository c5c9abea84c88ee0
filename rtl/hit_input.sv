// West pin registers of one plane and the serializer that sends one word a core cycle toward correction.

module hit_input (
    input  logic        clk_main,
    input  logic        clk_hit,
    input  logic        rst_core_n,
    input  logic        rst_hit_n,
    input  logic        hit_edge_next,
    input  logic [63:0] hit_data,
    input  logic [1:0]  hit_valid,
    input  logic [1:0]  bunch_index,        // low bits of the internal bunch index
    output logic        lane_valid,
    output logic [31:0] lane_word,
    output logic [1:0]  lane_bunch          // bunch in which the word was presented
);

    logic [63:0] pin_data;
    logic [1:0]  pin_valid;
    logic [1:0]  pin_bunch;
    logic        first_half;
    logic        second_half;

    // PIN REGISTERS
    // The bunch index is taken with the words. Every clk_bx edge is also a clk_hit edge, so
    // the index seen here is that of the bunch in which the words were presented.
    always_ff @(posedge clk_hit or negedge rst_hit_n) begin
        if (!rst_hit_n) begin
            pin_data <= 64'd0;
            pin_valid <= 2'b00;
            pin_bunch <= 2'd0;
        end else begin
            pin_data <= hit_data;
            pin_valid <= hit_valid;
            pin_bunch <= bunch_index;
        end
    end

    // SERIALIZER
    // The pin registers hold for two core cycles. Word 0 is taken on the first core edge after a
    // clk_hit edge and word 1 on the second, so the lane never holds more than one word.
    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            first_half <= 1'b0;
            second_half <= 1'b0;
        end else begin
            first_half <= hit_edge_next;
            second_half <= first_half;
        end
    end

    always_ff @(posedge clk_main or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lane_valid <= 1'b0;
            lane_word <= 32'd0;
            lane_bunch <= 2'd0;
        end else begin
            lane_valid <= (first_half & pin_valid[0]) | (second_half & pin_valid[1]);
            lane_word <= first_half ? pin_data[31:0] : pin_data[63:32];
            lane_bunch <= pin_bunch;
        end
    end

endmodule
