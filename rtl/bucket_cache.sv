// Four-entry store of u and v bucket pairs read by the search.
module bucket_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [1:0]       write_entry,
  input  logic [63:0]      write_u_bucket,
  input  logic [63:0]      write_v_bucket,
  input  logic [2:0]       write_u_fill,
  input  logic [2:0]       write_v_fill,
  output logic [3:0][63:0] u_bucket,
  output logic [3:0][63:0] v_bucket,
  output logic [3:0][2:0]  u_fill,
  output logic [3:0][2:0]  v_fill
);

  // The SRAM read registers feed these entries directly in the cycle after the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_bucket <= '0;
      v_bucket <= '0;
      u_fill <= '0;
      v_fill <= '0;
    end else if (write) begin
      u_bucket[write_entry] <= write_u_bucket;
      v_bucket[write_entry] <= write_v_bucket;
      u_fill[write_entry] <= write_u_fill;
      v_fill[write_entry] <= write_v_fill;
    end
  end

endmodule
