// Store of u and v bucket pairs read by the search, with their slot masks.
module bucket_cache #(
  parameter int ENTRIES = 6,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          allocate,
  input  logic [INDEX_WIDTH-1:0]        allocate_entry,
  input  logic                          write_u,
  input  logic [INDEX_WIDTH-1:0]        write_u_entry,
  input  logic [63:0]                   write_u_bucket,
  input  logic [2:0]                    write_u_fill,
  input  logic                          write_v,
  input  logic [INDEX_WIDTH-1:0]        write_v_entry,
  input  logic [63:0]                   write_v_bucket,
  input  logic [2:0]                    write_v_fill,
  input  logic [ENTRIES-1:0]            update_u,
  input  logic [3:0]                    update_u_slot,
  input  logic [15:0]                   update_u_hit,
  input  logic [ENTRIES-1:0]            update_v,
  input  logic [3:0]                    update_v_slot,
  input  logic [15:0]                   update_v_hit,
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
  // halves of an entry are read on their own and land in different cycles. A read lands only
  // the slots below the fill count that it saw, and every hit that the array takes into an
  // entry's bucket from its lookup on is copied into the entry as well, so the two never
  // write one slot with different hits and the entry follows the bucket.
  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    logic                     land;
    logic [INDEX_WIDTH-1:0]   land_entry;
    logic [63:0]              land_bucket;
    logic [3:0]               land_mask;
    logic [ENTRIES-1:0]       update;
    logic [3:0]               update_slot;
    logic [15:0]              update_hit;
    logic [ENTRIES-1:0][63:0] bucket;
    logic [ENTRIES-1:0][3:0]  mask;

    assign land = (plane == 0) ? write_u : write_v;
    assign land_entry = (plane == 0) ? write_u_entry : write_v_entry;
    assign land_bucket = (plane == 0) ? write_u_bucket : write_v_bucket;
    assign land_mask = slot_mask((plane == 0) ? write_u_fill : write_v_fill);
    assign update = (plane == 0) ? update_u : update_v;
    assign update_slot = (plane == 0) ? update_u_slot : update_v_slot;
    assign update_hit = (plane == 0) ? update_u_hit : update_v_hit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bucket <= '0;
        mask <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          for (int i = 0; i < 4; i++) begin
            if (update[e] && update_slot[i]) begin
              bucket[e][16 * i +: 16] <= update_hit;
            end else if (land && (land_entry == INDEX_WIDTH'(e)) && land_mask[i]) begin
              bucket[e][16 * i +: 16] <= land_bucket[16 * i +: 16];
            end
          end

          if (allocate && (allocate_entry == INDEX_WIDTH'(e))) begin
            mask[e] <= '0;
          end else begin
            mask[e] <= mask[e] | (update[e] ? update_slot : 4'd0)
                       | ((land && (land_entry == INDEX_WIDTH'(e))) ? land_mask : 4'd0);
          end
        end
      end
    end
  end

  assign u_bucket = g_plane[0].bucket;
  assign u_mask = g_plane[0].mask;
  assign v_bucket = g_plane[1].bucket;
  assign v_mask = g_plane[1].mask;

endmodule
