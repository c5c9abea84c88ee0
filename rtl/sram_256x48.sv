// Offset table memory: one 256x48 single-port macro with its read data register.

module sram_256x48 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [47:0] write_data,
    input  logic [47:0] write_mask,
    output logic [47:0] read_data
);

    logic [47:0] macro_data;

    // MACRO
    // BIST inputs are held inactive and A_DLY is tied high as the kit asks.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // READ DATA REGISTER
    // The read access leaves little of the cycle, so the macro output reaches this register with
    // no load enable in front. The macro holds its output between reads, writes included.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 48'd0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
