// Array of pair tests of one x hit against up to four u and four v hits.
module pair_test #(
  parameter int SEARCH_WIDTH = 16,
  localparam int U_SLOTS = SEARCH_WIDTH / 4
) (
  input  logic [U_SLOTS-1:0][10:0] u_strip,
  input  logic [U_SLOTS-1:0]       u_valid,
  input  logic [3:0][10:0]         v_strip,
  input  logic [3:0]               v_valid,
  input  logic signed [14:0]       low,
  input  logic signed [14:0]       high,
  output logic [SEARCH_WIDTH-1:0]  accept
);

  // Pair i * 4 + j is u slot i with v slot j.
  always_comb begin
    logic signed [14:0] sum;

    for (int i = 0; i < U_SLOTS; i++) begin
      for (int j = 0; j < 4; j++) begin
        sum = $signed({3'b000, u_strip[i] + {1'b0, v_strip[j]}});
        accept[i * 4 + j] = u_valid[i] && v_valid[j] && (sum >= low) && (sum <= high);
      end
    end
  end

endmodule
