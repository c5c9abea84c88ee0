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
  // Lane 0 carries the lowest pending pair and lane 1 the next one.
  localparam int LANES = 2;

  logic                     pending_marker;
  logic [SEARCH_WIDTH-1:0]  pending_pairs;
  logic [U_SLOTS-1:0][10:0] pending_u;
  logic [3:0][10:0]         pending_v;
  logic [12:0]              pending_scaled;
  logic [10:0]              pending_x;
  logic [4:0]               pending_fine;
  logic [3:0]               slot_pairs [U_SLOTS];
  logic [3:0]               slot_later [U_SLOTS];     // the slot's pairs but its lowest
  logic [3:0]               slot_first [U_SLOTS];
  logic [3:0]               slot_second [U_SLOTS];
  logic [1:0]               slot_count [U_SLOTS];     // up to three
  logic [1:0]               below_count [U_SLOTS+1];  // pairs in the slots below, up to three
  logic [SEARCH_WIDTH-1:0]  pick_mask [LANES];
  logic                     wide_pick;                // the pick may take two pairs
  logic                     take_second;
  logic                     pairs_left;               // pairs stay pending after this pick
  logic                     pick_pair;
  logic                     pick_marker;

  // PIPELINE TO THE FIFO
  logic                     pick_valid;
  logic                     pick_has_pair [LANES];
  logic                     pick_marker_after;
  logic [10:0]              pick_x;
  logic [4:0]               pick_fine;
  logic signed [6:0]        pick_low_difference [LANES];   // u[5:0] - v[5:0]
  logic signed [5:0]        pick_high_difference [LANES];  // u[10:6] - v[10:6]
  logic [10:0]              pick_u_strip [LANES];
  logic [10:0]              pick_v_strip [LANES];
  logic [12:0]              pick_scaled;
  logic                     partial_valid;
  logic                     partial_has_pair [LANES];
  logic                     partial_marker_after;
  logic [10:0]              partial_x;
  logic [4:0]               partial_fine;
  logic signed [14:0]       partial_low [LANES];           // scale_y * low difference
  logic signed [13:0]       partial_high [LANES];          // scale_y * high difference
  logic signed [5:0]        partial_residual [LANES];
  logic signed [19:0]       partial_sum [LANES];
  logic signed [9:0]        saturated_y [LANES];
  logic                     product_valid;
  logic                     product_has_pair [LANES];
  logic                     product_marker_after;
  logic [10:0]              product_x;
  logic [4:0]               product_fine;
  logic signed [9:0]        product_y [LANES];
  logic signed [5:0]        product_residual [LANES];
  logic [33:0]              token [LANES];
  logic [33:0]              marker_token;
  logic [33:0]              entry [LANES];

  // OUTPUT FIFO AND PORT
  logic [33:0]              fifo_head;
  logic [33:0]              fifo_second;
  logic [33:0]              port_entry;
  logic                     attach;             // the end marker behind the head leaves with it
  logic                     port_done;
  logic [3:0]               marker_bin;
  logic                     drop [LANES];
  logic                     written [LANES];
  logic [9:0]               markers_waiting;    // saturates at 1,023
  logic [9:0]               markers_next;
  logic                     markers_held;
  logic                     marker_in;
  logic                     marker_out;
  logic                     fifo_empty;
  logic                     fifo_full;
  logic [4:0]               fifo_count;
  logic                     fifo_push;
  logic                     fifo_push_two;
  logic [33:0]              fifo_data;
  logic                     fifo_pop;
  logic                     ready_seen;
  logic                     port_load;
  logic                     bypass;

  // WAITING TESTS
  // A test that brings accepted pairs or an end marker while the pick is busy waits in a
  // short queue, so a test with several accepted pairs does not stop the search. The search
  // waits only while the queue is full. Tests with neither were counted and are let go.
  localparam int RESULT_WIDTH = 1 + SEARCH_WIDTH + 11 * U_SLOTS + 44 + 13 + 11 + 5;
  localparam int WAITING = 2;

  logic [RESULT_WIDTH-1:0] result;
  logic [RESULT_WIDTH-1:0] waiting_head;
  logic [RESULT_WIDTH-1:0] waiting_last;
  logic [1:0]              waiting_count;
  logic                    waiting_empty;
  logic                    waiting_full;
  logic                    waiting_push;
  logic                    waiting_pop;
  logic                    lone_marker;
  logic                    last_leaving;
  logic                    join_last;
  logic                    join_load;
  logic                    join_pending;
  logic                    join_pick;
  logic                    joined;
  logic                    next_marker;
  logic [SEARCH_WIDTH-1:0] next_pairs;
  logic [U_SLOTS-1:0][10:0] next_u;
  logic [3:0][10:0]        next_v;
  logic [12:0]             next_scaled;
  logic [10:0]             next_x;
  logic [4:0]              next_fine;

  assign hold = waiting_full;

  assign result = {test_marker, accept, test_u_strip, test_v_strip, test_scaled, test_x_strip, test_x_fine};
  assign waiting_pop = !pairs_left && !waiting_empty;
  assign waiting_push = test_valid && !hold && (pairs_left || !waiting_empty)
                        && (test_marker || (accept != '0)) && !joined;

  // END MARKER JOIN
  // An end marker whose test accepted nothing rides with the newest test that still has
  // pairs to pick, so that it costs the pick no cycle of its own. Without this every search
  // whose last test accepts nothing adds a pick cycle to its bunch.
  assign lone_marker = test_valid && !hold && test_marker && (accept == '0);
  assign last_leaving = waiting_pop && (waiting_count == 2'd1);
  assign join_last = lone_marker && !waiting_empty && !last_leaving && !waiting_last[RESULT_WIDTH-1];
  assign join_load = lone_marker && last_leaving && !waiting_head[RESULT_WIDTH-1];
  assign join_pending = lone_marker && waiting_empty && pairs_left && !pending_marker;
  assign join_pick = lone_marker && waiting_empty && !pairs_left && pick_pair && !pending_marker;
  assign joined = join_last || join_load || join_pending || join_pick;

  flop_fifo #(
    .WIDTH (RESULT_WIDTH),
    .DEPTH (WAITING)
  ) u_waiting (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (waiting_push),
    .push_data   (result),
    .push_two    (1'b0),
    .push_second ('0),
    .pop         (waiting_pop),
    .pop_two     (1'b0),
    .mark_last   (join_last),
    .head        (waiting_head),
    .second      (),
    .last        (waiting_last),
    .empty       (waiting_empty),
    .full        (waiting_full),
    .count       (waiting_count)
  );

  // The pick takes the oldest waiting test, else the one in the test register.
  always_comb begin
    if (!waiting_empty) begin
      {next_marker, next_pairs, next_u, next_v, next_scaled, next_x, next_fine} = waiting_head;
      next_marker = next_marker || join_load;
    end else begin
      {next_marker, next_pairs, next_u, next_v, next_scaled, next_x, next_fine} = result;
      next_marker = test_valid && test_marker && !join_pick;
      next_pairs = test_valid ? accept : '0;
    end
  end

  // PAIRS TO PICK
  // The pick takes the two lowest pending pairs, lowest u slot first and then lowest v slot,
  // as one-hot masks. Each u slot finds its own two lowest pairs, and which of them a lane
  // takes depends only on the count of pairs in the slots below. This keeps the second pick
  // free of a borrow chain across all sixteen pairs.
  function automatic logic [1:0] capped_sum(logic [1:0] a, logic [1:0] b);
    return ({1'b0, a} + {1'b0, b} > 3'd3) ? 2'd3 : a + b;
  endfunction

  always_comb begin
    below_count[0] = '0;
    for (int slot = 0; slot < U_SLOTS; slot++) begin
      slot_pairs[slot] = pending_pairs[4 * slot +: 4];
      slot_later[slot] = slot_pairs[slot] & (slot_pairs[slot] - 4'd1);
      slot_first[slot] = slot_pairs[slot] & ~slot_later[slot];
      slot_second[slot] = slot_later[slot] & ~(slot_later[slot] - 4'd1);
      slot_count[slot] = capped_sum(capped_sum({1'b0, slot_pairs[slot][0]}, {1'b0, slot_pairs[slot][1]}),
                                    capped_sum({1'b0, slot_pairs[slot][2]}, {1'b0, slot_pairs[slot][3]}));
      below_count[slot + 1] = capped_sum(below_count[slot], slot_count[slot]);
      pick_mask[0][4 * slot +: 4] = (below_count[slot] == 2'd0) ? slot_first[slot] : 4'd0;
      pick_mask[1][4 * slot +: 4] = (below_count[slot] == 2'd0) ? slot_second[slot]
                                  : (below_count[slot] == 2'd1) ? slot_first[slot] : 4'd0;
    end
  end

  // The end marker leaves with the last accepted pair of its search, or alone.
  assign pick_pair = (pending_pairs != '0);
  assign take_second = wide_pick && (below_count[U_SLOTS] >= 2'd2);
  assign pairs_left = wide_pick ? (below_count[U_SLOTS] == 2'd3) : (below_count[U_SLOTS] >= 2'd2);
  assign pick_marker = pending_marker && !pairs_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_marker <= 1'b0;
      pending_pairs <= '0;
      pending_u <= '0;
      pending_v <= '0;
      pending_scaled <= '0;
      pending_x <= '0;
      pending_fine <= '0;
    end else if (!pairs_left) begin
      pending_marker <= next_marker;
      pending_pairs <= next_pairs;
      pending_u <= next_u;
      pending_v <= next_v;
      pending_scaled <= next_scaled;
      pending_x <= next_x;
      pending_fine <= next_fine;
    end else begin
      pending_pairs <= pending_pairs & ~pick_mask[0] & ~(take_second ? pick_mask[1] : '0);
      if (join_pending) begin
        pending_marker <= 1'b1;
      end
    end
  end

  // COUNT AT ACCEPTANCE
  // A test is counted in its first cycle in the test register, also while the builder holds
  // it. The last test of a search may wait there past the deadline of its bin, and its count
  // must still reach the report at the next bunch edge.
  logic                    test_counted;
  logic [SEARCH_WIDTH-1:0] count_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_counted <= 1'b0;
      count_add <= 1'b0;
      count_bin <= '0;
      count_pairs <= '0;
    end else begin
      test_counted <= hold && test_valid;
      count_add <= test_valid && !test_counted;
      count_bin <= test_bin;
      count_pairs <= (test_valid && !test_counted) ? accept : '0;
    end
  end

  always_comb begin
    count_amount = '0;
    for (int k = 0; k < SEARCH_WIDTH; k++) begin
      count_amount = count_amount + {4'd0, count_pairs[k]};
    end
  end

  // PICK
  logic [10:0] pick_u [LANES];
  logic [10:0] pick_v [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick_u[lane] = '0;
      pick_v[lane] = '0;
      for (int slot = 0; slot < U_SLOTS; slot++) begin
        if (pick_mask[lane][4 * slot +: 4] != 4'd0) begin
          pick_u[lane] = pick_u[lane] | pending_u[slot];
        end
      end
      for (int v = 0; v < 4; v++) begin
        for (int slot = 0; slot < U_SLOTS; slot++) begin
          if (pick_mask[lane][4 * slot + v]) begin
            pick_v[lane] = pick_v[lane] | pending_v[v];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_marker_after <= 1'b0;
      pick_x <= '0;
      pick_fine <= '0;
      pick_scaled <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pick_has_pair[lane] <= 1'b0;
        pick_low_difference[lane] <= '0;
        pick_high_difference[lane] <= '0;
        pick_u_strip[lane] <= '0;
        pick_v_strip[lane] <= '0;
      end
    end else begin
      pick_valid <= pick_pair || pick_marker;
      pick_has_pair[0] <= pick_pair;
      pick_has_pair[1] <= take_second;
      pick_marker_after <= pick_marker || join_pick;
      pick_x <= pending_x;
      pick_fine <= pending_fine;
      pick_scaled <= pending_scaled;
      for (int lane = 0; lane < LANES; lane++) begin
        pick_low_difference[lane] <= $signed({1'b0, pick_u[lane][5:0]}) - $signed({1'b0, pick_v[lane][5:0]});
        pick_high_difference[lane] <= $signed({1'b0, pick_u[lane][10:6]}) - $signed({1'b0, pick_v[lane][10:6]});
        pick_u_strip[lane] <= pick_u[lane];
        pick_v_strip[lane] <= pick_v[lane];
      end
    end
  end

  // SECOND PAIR
  // The decision is registered, so the next pick reaches the FIFO four cycles on. It may take a
  // second pair while the entries held, those in the three stages and this cycle's pick at its
  // widest, less the entry that the port takes now, leave room for both triplets. While the port
  // sends, one more entry is counted as gone before they arrive; if it stays, only the second
  // triplet finds no room, so at most one triplet a cycle is dropped.
  logic [5:0] committed;

  assign committed = {1'b0, fifo_count} + 6'(pick_valid) + 6'(pick_has_pair[1]) + 6'(partial_valid)
                     + 6'(partial_has_pair[1]) + 6'(product_valid) + 6'(product_has_pair[1]) + 6'd1
                     + 6'(wide_pick) - 6'(ready_seen && !fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_pick <= 1'b0;
    end else begin
      wide_pick <= (committed <= (ready_seen ? 6'd18 : 6'd17)) && !markers_held;
    end
  end

  // PARTIAL PRODUCTS AND RESIDUAL
  // scale_y * (u - v) is split at bit 6 of the strips. u - v equals
  // 64 * (u[10:6] - v[10:6]) + (u[5:0] - v[5:0]), so the pick holds two short subtractions with
  // no borrow between them, and the two products are summed in the next stage. Neither stage
  // then holds a whole 8 x 12 multiply, and the pick has no 12-bit subtraction behind its mux.
  logic signed [14:0] pick_residual [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick_residual[lane] = $signed({4'd0, pick_u_strip[lane]}) + $signed({4'd0, pick_v_strip[lane]})
                            - $signed({2'b00, pick_scaled});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_marker_after <= 1'b0;
      partial_x <= '0;
      partial_fine <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        partial_has_pair[lane] <= 1'b0;
        partial_low[lane] <= '0;
        partial_high[lane] <= '0;
        partial_residual[lane] <= '0;
      end
    end else begin
      partial_valid <= pick_valid;
      partial_marker_after <= pick_marker_after;
      partial_x <= pick_x;
      partial_fine <= pick_fine;
      for (int lane = 0; lane < LANES; lane++) begin
        partial_has_pair[lane] <= pick_has_pair[lane];
        partial_low[lane] <= $signed(cfg_scale_y) * pick_low_difference[lane];
        partial_high[lane] <= $signed(cfg_scale_y) * pick_high_difference[lane];
        if (pick_residual[lane] > 15'sd31) begin
          partial_residual[lane] <= 6'sd31;
        end else if (pick_residual[lane] < -15'sd32) begin
          partial_residual[lane] <= -6'sd32;
        end else begin
          partial_residual[lane] <= pick_residual[lane][5:0];
        end
      end
    end
  end

  // Y
  // y is (scale_y * (u - v)) >>> 4, saturated to ten bits.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      partial_sum[lane] = $signed({partial_high[lane], 6'd0}) + 20'(partial_low[lane]);
      if (partial_sum[lane] > 20'sd8191) begin
        saturated_y[lane] = 10'sd511;
      end else if (partial_sum[lane] < -20'sd8192) begin
        saturated_y[lane] = -10'sd512;
      end else begin
        saturated_y[lane] = partial_sum[lane][13:4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_marker_after <= 1'b0;
      product_x <= '0;
      product_fine <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        product_has_pair[lane] <= 1'b0;
        product_y[lane] <= '0;
        product_residual[lane] <= '0;
      end
    end else begin
      product_valid <= partial_valid;
      product_marker_after <= partial_marker_after;
      product_x <= partial_x;
      product_fine <= partial_fine;
      for (int lane = 0; lane < LANES; lane++) begin
        product_has_pair[lane] <= partial_has_pair[lane];
        product_y[lane] <= saturated_y[lane];
        product_residual[lane] <= partial_residual[lane];
      end
    end
  end

  // FIFO entry: a marker follows (bit 33), a triplet is present (bit 32), payload. The end
  // marker follows the last triplet of the cycle.
  assign token[0] = {product_marker_after && !product_has_pair[1], product_has_pair[0], product_x, product_y[0],
                     product_fine, product_residual[0]};
  assign token[1] = {product_marker_after, 1'b1, product_x, product_y[1], product_fine, product_residual[1]};
  assign marker_token = {2'b10, 32'd0};

  // OUTPUT FIFO
  // A triplet is written only while at least one entry stays free behind it, so the first
  // triplet of a cycle needs at most 18 entries held and the second at most 17. A dropped
  // triplet that carries the end marker leaves the marker in its place. An end marker that
  // finds the FIFO full waits in a count behind the last entry, so the search never waits for
  // the output; anything that comes while markers wait is dropped if it is a triplet and
  // counted if it is a marker. When the FIFO is empty and the port may send, the first entry
  // of the cycle goes straight to the port and the second is written.
  assign bypass = fifo_empty && ready_seen && !markers_held;
  assign marker_out = markers_held && !fifo_full;
  assign drop[0] = product_has_pair[0] && ((fifo_count > 5'd18) || markers_held);
  assign drop[1] = product_has_pair[1] && ((fifo_count > 5'd17) || markers_held);
  assign written[0] = product_valid && !bypass && !markers_held && !fifo_full
                      && !(drop[0] && !token[0][33]);
  assign written[1] = product_has_pair[1] && !markers_held && !fifo_full
                      && !(drop[1] && !product_marker_after);
  assign marker_in = product_valid && !bypass && product_marker_after
                     && (markers_held || fifo_full);
  assign trip_drop = drop[0] || drop[1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = drop[lane] ? marker_token : token[lane];
    end
  end

  assign fifo_push = marker_out || written[0] || written[1];
  assign fifo_push_two = written[0] && written[1];
  assign fifo_data = marker_out ? marker_token : (written[0] ? entry[0] : entry[1]);
  assign fifo_pop = ready_seen && !fifo_empty;

  // WAITING MARKERS
  // One marker a bunch can arrive while trip_ready stays 0. The count holds up to 1,023,
  // about a full turn of the external bunch number, and stops there rather than wrap. Its
  // zero test is kept in a flop to stay off the FIFO's push path.
  always_comb begin
    markers_next = markers_waiting;
    if (marker_in && !marker_out && (markers_waiting != '1)) begin
      markers_next = markers_waiting + 10'd1;
    end else if (marker_out && !marker_in) begin
      markers_next = markers_waiting - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      markers_waiting <= '0;
      markers_held <= 1'b0;
    end else begin
      markers_waiting <= markers_next;
      markers_held <= (markers_next != '0);
    end
  end

  flop_fifo #(
    .WIDTH (34),
    .DEPTH (20)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push        (fifo_push),
    .push_data   (fifo_data),
    .push_two    (fifo_push_two),
    .push_second (entry[1]),
    .pop         (fifo_pop),
    .pop_two     (attach),
    .mark_last   (1'b0),
    .head        (fifo_head),
    .second      (fifo_second),
    .last        (),
    .empty       (fifo_empty),
    .full        (fifo_full),
    .count       (fifo_count)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   {1'b0, fifo_count} + {5'd0, fifo_push} + {5'd0, fifo_push_two} <= 6'd20);
  assert property (@(posedge clk) disable iff (!rst_n) !(drop[0] && drop[1]));

  // PORT REGISTERS
  // The registered trip_ready is a permission: in each cycle in which it is 1, one entry is
  // loaded into the port flops, and the top takes every entry sent. An entry is a triplet
  // (trip_valid), the end of a search (trip_done), or both. A lone end marker right behind a
  // triplet is popped with it, so that an end marker takes a port cycle of its own only when
  // its search left no triplet in the FIFO. Markers leave in search order, so their bin is
  // counted here.
  assign port_entry = fifo_empty ? token[0] : fifo_head;
  assign port_load = ready_seen && (!fifo_empty || product_valid);
  assign attach = fifo_head[32] && !fifo_head[33] && (fifo_count > 5'd1) && !fifo_second[32];
  assign port_done = port_entry[33] || attach;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      marker_bin <= '0;
      trip_valid <= 1'b0;
      trip_data <= '0;
      trip_done <= 1'b0;
    end else begin
      ready_seen <= trip_ready;
      trip_valid <= port_load && port_entry[32];
      trip_done <= port_load && port_done;

      if (port_load) begin
        trip_data <= port_entry[32] ? port_entry[31:0] : {28'd0, marker_bin};
        if (port_done) begin
          marker_bin <= marker_bin + 4'd1;
        end
      end
    end
  end

endmodule
