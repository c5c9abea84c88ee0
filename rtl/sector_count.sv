// Triplets accepted per bin, reported at clk_bx after each bin's deadline.
module sector_count (
  input  logic       clk_core,
  input  logic       clk_bx,
  input  logic       rst_core_n,
  input  logic       rst_bx_n,
  input  logic [3:0] bunch,
  input  logic [3:0] cfg_latency,
  input  logic       clear,
  input  logic [3:0] clear_bin,
  input  logic       add,
  input  logic [3:0] add_bin,
  input  logic [4:0] add_amount,
  output logic [7:0] count_value,
  output logic [3:0] count_bin
);

  logic [7:0] count [16];
  logic [8:0] sum;
  logic [3:0] report_bin;

  // COUNTS
  // Counts saturate at 255. A bin's count is cleared with its buckets when the bin is reused,
  // after its report and before its next search, so the frame never depends on how far the
  // search has got.
  assign sum = {1'b0, count[add_bin]} + {4'd0, add_amount};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 16; b++) begin
        count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (clear && (clear_bin == b[3:0])) begin
          count[b] <= '0;
        end else if (add && (add_bin == b[3:0])) begin
          count[b] <= sum[8] ? 8'hff : sum[7:0];
        end
      end
    end
  end

  // REPORT
  // The bin whose deadline came with the previous bunch edge is final now.
  assign report_bin = bunch - cfg_latency;

  // A bin takes accepted pairs only up to its deadline, whose bunch ends with the report.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
                   !(add && (add_amount != '0) && (4'(bunch - add_bin) > cfg_latency)));

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      count_value <= '0;
      count_bin <= '0;
    end else begin
      count_value <= count[report_bin];
      count_bin <= report_bin;
    end
  end

endmodule
