// Array of pair tests of one x hit against up to four u and four v hits.
module pair_test #(
  parameter int SEARCH_WIDTH = 16,
  localparam int U_SLOTS = SEARCH_WIDTH / 4
) (
  input  logic [U_SLOTS-1:0][10:0] u_strip,
  input  logic [U_SLOTS-1:0]       u_valid,
  input  logic [U_SLOTS-1:0]       u_side,
  input  logic [3:0][10:0]         v_strip,
  input  logic [3:0]               v_valid,
  input  logic [3:0]               v_side,
  input  logic [12:0]              scaled,
  input  logic [5:0]               tolerance,
  output logic [SEARCH_WIDTH-1:0]  accept
);

  // Pair i * 4 + j is u slot i with v slot j. A packed test leaves out the pairs of a side u hit
  // with a side v hit, which the second bin's search tests. The residual u + v - scaled is one
  // three-input sum. The tolerance is below 64, so the window is checked on the residual's
  // upper bits and a six-bit compare rather than with two wide comparators.
  always_comb begin
    logic [14:0] residual;
    logic        small_positive;
    logic        small_negative;

    for (int i = 0; i < U_SLOTS; i++) begin
      for (int j = 0; j < 4; j++) begin
        residual = {4'd0, u_strip[i]} + {4'd0, v_strip[j]} - {2'b00, scaled};
        small_positive = (residual[14:6] == 9'h000) && (residual[5:0] <= tolerance);
        small_negative = (residual[14:6] == 9'h1ff) && (~residual[5:0] < tolerance);
        accept[i * 4 + j] = u_valid[i] && v_valid[j] && !(u_side[i] && v_side[j]) && (small_positive || small_negative);
      end
    end
  end

endmodule
