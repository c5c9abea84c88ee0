// Saturating 16-bit status counter that adds every event of a cycle.

module status_counter #(
    parameter int WIDTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] increment,
    output logic [15:0]      count
);

    logic [WIDTH-1:0] pending;
    logic [16:0]      sum;

    assign sum = {1'b0, count} + {{(17 - WIDTH){1'b0}}, pending};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            count <= 16'd0;
        end else begin
            pending <= increment;
            count <= sum[16] ? 16'hffff : sum[15:0];
        end
    end

endmodule
