// Accepted pairs to triplet payloads, output FIFO and the sector's east port registers.
module triplet_builder #(
  parameter int SEARCH_WIDTH = 16,
  localparam int U_SLOTS = SEARCH_WIDTH / 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               cfg_scale_y,
  input  logic                     test_valid,
  input  logic                     test_marker,
  input  logic [3:0]               test_bin,
  input  logic [U_SLOTS-1:0][10:0] test_u_strip,
  input  logic [3:0][10:0]         test_v_strip,
  input  logic [12:0]              test_scaled,
  input  logic [10:0]              test_x_strip,
  input  logic [4:0]               test_x_fine,
  input  logic [SEARCH_WIDTH-1:0]  accept,
  output logic                     hold,
  output logic                     count_add,
  output logic [3:0]               count_bin,
  output logic [4:0]               count_amount,
  input  logic                     trip_ready,
  output logic                     trip_valid,
  output logic [31:0]              trip_data,
  output logic                     trip_done,
  output logic                     trip_drop
);

  // ACCEPTED PAIRS
  logic                     pending_marker;
  logic [3:0]               pending_bin;
  logic [SEARCH_WIDTH-1:0]  pending_pairs;
  logic                     pending_fresh;
  logic [U_SLOTS-1:0][10:0] pending_u;
  logic [3:0][10:0]         pending_v;
  logic [12:0]              pending_scaled;
  logic [10:0]              pending_x;
  logic [4:0]               pending_fine;
  logic                     several;
  logic                     marker_room;
  logic                     pick_pair;
  logic                     pick_marker;
  logic [$clog2(SEARCH_WIDTH)-1:0] pick_index;

  // PIPELINE TO THE FIFO
  logic                     pick_valid;
  logic                     pick_is_marker;
  logic [3:0]               pick_bin;
  logic [10:0]              pick_x;
  logic [4:0]               pick_fine;
  logic signed [11:0]       pick_difference;
  logic signed [14:0]       pick_residual;
  logic                     product_valid;
  logic                     product_is_marker;
  logic [3:0]               product_bin;
  logic [10:0]              product_x;
  logic [4:0]               product_fine;
  logic signed [19:0]       product_y;
  logic signed [5:0]        product_residual;
  logic signed [9:0]        saturated_y;
  logic [32:0]              token;

  // OUTPUT FIFO AND PORT
  logic [32:0]              fifo_head;
  logic                     fifo_empty;
  logic                     fifo_full;
  logic [4:0]               fifo_count;
  logic                     fifo_push;
  logic                     fifo_pop;
  logic                     ready_seen;
  logic                     answer_wait;
  logic                     port_free;
  logic                     port_load;
  logic                     bypass;

  // HOLD
  // The search waits while more than one accepted pair is left, and an end marker waits
  // until the FIFO is sure to have room for it.
  assign several = (pending_pairs & (pending_pairs - 1'b1)) != '0;
  assign marker_room = ({1'b0, fifo_count} + 6'(pick_valid) + 6'(product_valid)) < 6'd16;
  assign hold = several || (pending_marker && !marker_room);

  always_comb begin
    pick_index = '0;
    for (int k = SEARCH_WIDTH - 1; k >= 0; k--) begin
      if (pending_pairs[k]) begin
        pick_index = k[$clog2(SEARCH_WIDTH)-1:0];
      end
    end
  end

  assign pick_pair = (pending_pairs != '0);
  assign pick_marker = pending_marker && marker_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_marker <= 1'b0;
      pending_bin <= '0;
      pending_pairs <= '0;
      pending_fresh <= 1'b0;
      pending_u <= '0;
      pending_v <= '0;
      pending_scaled <= '0;
      pending_x <= '0;
      pending_fine <= '0;
    end else if (!hold) begin
      pending_marker <= test_valid && test_marker;
      pending_bin <= test_bin;
      pending_pairs <= (test_valid && !test_marker) ? accept : '0;
      pending_fresh <= test_valid && !test_marker;
      pending_u <= test_u_strip;
      pending_v <= test_v_strip;
      pending_scaled <= test_scaled;
      pending_x <= test_x_strip;
      pending_fine <= test_x_fine;
    end else begin
      pending_fresh <= 1'b0;
      if (pick_pair) begin
        pending_pairs[pick_index] <= 1'b0;
      end
    end
  end

  // COUNT AT ACCEPTANCE
  assign count_add = pending_fresh;
  assign count_bin = pending_bin;
  always_comb begin
    count_amount = '0;
    for (int k = 0; k < SEARCH_WIDTH; k++) begin
      count_amount = count_amount + {4'd0, pending_pairs[k]};
    end
  end

  // PICK
  // Lowest u slot first, then lowest v slot.
  logic [10:0] pick_u;
  logic [10:0] pick_v;

  assign pick_u = pending_u[pick_index / 4];
  assign pick_v = pending_v[pick_index % 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_is_marker <= 1'b0;
      pick_bin <= '0;
      pick_x <= '0;
      pick_fine <= '0;
      pick_difference <= '0;
      pick_residual <= '0;
    end else begin
      pick_valid <= pick_pair || pick_marker;
      pick_is_marker <= !pick_pair;
      pick_bin <= pending_bin;
      pick_x <= pending_x;
      pick_fine <= pending_fine;
      pick_difference <= $signed({1'b0, pick_u}) - $signed({1'b0, pick_v});
      pick_residual <= $signed({3'b000, {1'b0, pick_u} + {1'b0, pick_v}}) - $signed({2'b00, pending_scaled});
    end
  end

  // Y AND RESIDUAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_is_marker <= 1'b0;
      product_bin <= '0;
      product_x <= '0;
      product_fine <= '0;
      product_y <= '0;
      product_residual <= '0;
    end else begin
      product_valid <= pick_valid;
      product_is_marker <= pick_is_marker;
      product_bin <= pick_bin;
      product_x <= pick_x;
      product_fine <= pick_fine;
      product_y <= $signed(cfg_scale_y) * pick_difference;
      if (pick_residual > 15'sd31) begin
        product_residual <= 6'sd31;
      end else if (pick_residual < -15'sd32) begin
        product_residual <= -6'sd32;
      end else begin
        product_residual <= pick_residual[5:0];
      end
    end
  end

  // y is (scale_y * (u - v)) >>> 4, saturated to ten bits.
  always_comb begin
    if (product_y > 20'sd8191) begin
      saturated_y = 10'sd511;
    end else if (product_y < -20'sd8192) begin
      saturated_y = -10'sd512;
    end else begin
      saturated_y = product_y[13:4];
    end
  end

  assign token = product_is_marker ? {1'b1, 28'd0, product_bin} : {1'b0, product_x, saturated_y, product_fine, product_residual};

  // OUTPUT FIFO
  // A triplet needs two free entries, so the end marker behind it always has one.
  assign bypass = fifo_empty && port_free;
  assign fifo_push = product_valid && !bypass && (product_is_marker || (fifo_count <= 5'd14));
  assign fifo_pop = port_free && !fifo_empty;
  assign trip_drop = product_valid && !bypass && !product_is_marker && (fifo_count > 5'd14);

  flop_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (token),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assert property (@(posedge clk) !(fifo_push && fifo_full && !fifo_pop));

  // PORT REGISTERS
  // trip_ready is registered at the port, so an offer is answered one cycle late. Each entry
  // is offered for one cycle and then waits for that answer; it is offered again if it
  // was not taken. No entry is lost or sent twice, and at most every second cycle carries one.
  assign port_free = !trip_valid && (!answer_wait || ready_seen);
  assign port_load = port_free && (!fifo_empty || product_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      answer_wait <= 1'b0;
      trip_valid <= 1'b0;
      trip_data <= '0;
      trip_done <= 1'b0;
    end else begin
      ready_seen <= trip_ready;
      answer_wait <= trip_valid;
      trip_valid <= port_load || (answer_wait && !ready_seen);

      if (port_load) begin
        trip_done <= fifo_empty ? token[32] : fifo_head[32];
        trip_data <= fifo_empty ? token[31:0] : fifo_head[31:0];
      end
    end
  end

endmodule
