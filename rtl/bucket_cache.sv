// Store of u and v bucket pairs read by the search, with their slot masks.
module bucket_cache #(
  parameter int ENTRIES = 6,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          write_u,
  input  logic [INDEX_WIDTH-1:0]        write_u_entry,
  input  logic [63:0]                   write_u_bucket,
  input  logic [2:0]                    write_u_fill,
  input  logic                          write_v,
  input  logic [INDEX_WIDTH-1:0]        write_v_entry,
  input  logic [63:0]                   write_v_bucket,
  input  logic [2:0]                    write_v_fill,
  output logic [ENTRIES-1:0][63:0]      u_bucket,
  output logic [ENTRIES-1:0][63:0]      v_bucket,
  output logic [ENTRIES-1:0][3:0]       u_mask,
  output logic [ENTRIES-1:0][3:0]       v_mask
);

  // Slot i of a bucket holds a hit when i is below the fill count.
  function automatic logic [3:0] slot_mask(input logic [2:0] fill);
    return {fill > 3'd3, fill > 3'd2, fill > 3'd1, fill > 3'd0};
  endfunction

  // The SRAM read registers feed an entry directly in the cycle after the read. The u and v
  // halves of an entry are read on their own and land in different cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_bucket <= '0;
      u_mask <= '0;
    end else if (write_u) begin
      u_bucket[write_u_entry] <= write_u_bucket;
      u_mask[write_u_entry] <= slot_mask(write_u_fill);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_bucket <= '0;
      v_mask <= '0;
    end else if (write_v) begin
      v_bucket[write_v_entry] <= write_v_bucket;
      v_mask[write_v_entry] <= slot_mask(write_v_fill);
    end
  end

endmodule
