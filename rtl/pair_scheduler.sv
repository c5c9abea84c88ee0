// Job queue, x hit expansion and quadrant stepping in front of the pair-test array.
module pair_scheduler #(
  parameter int SEARCH_WIDTH = 16,
  parameter int JOB_DEPTH = 4,
  localparam int U_SLOTS = SEARCH_WIDTH / 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [9:0]                   cfg_scale_x,
  input  logic [5:0]                   cfg_tolerance,
  input  logic                         job_push,
  input  logic                         job_marker,
  input  logic [3:0]                   job_bin,
  input  logic [3:0]                   job_sequence,
  input  logic [1:0]                   job_kind,
  input  logic [2:0]                   job_fill,
  input  logic [1:0]                   job_centre,
  input  logic [1:0]                   job_low,
  input  logic [1:0]                   job_up,
  input  logic                         job_has_centre,
  input  logic                         job_has_low,
  input  logic                         job_has_up,
  input  logic [63:0]                  x_bucket,
  output logic [$clog2(JOB_DEPTH+1)-1:0] job_count,
  input  logic [3:0][63:0]             u_bucket,
  input  logic [3:0][63:0]             v_bucket,
  input  logic [3:0][2:0]              u_fill,
  input  logic [3:0][2:0]              v_fill,
  input  logic                         dead_valid,
  input  logic [3:0]                   dead_bin,
  input  logic                         inject,
  input  logic [3:0]                   inject_bin,
  output logic                         inject_taken,
  input  logic                         hold,
  output logic                         oldest_valid,
  output logic [3:0]                   oldest_sequence,
  output logic                         test_valid,
  output logic                         test_marker,
  output logic [3:0]                   test_bin,
  output logic [2:0]                   test_count,
  output logic [U_SLOTS-1:0][10:0]     test_u_strip,
  output logic [U_SLOTS-1:0]           test_u_valid,
  output logic [3:0][10:0]             test_v_strip,
  output logic [3:0]                   test_v_valid,
  output logic signed [14:0]           test_low,
  output logic signed [14:0]           test_high,
  output logic [12:0]                  test_scaled,
  output logic [10:0]                  test_x_strip,
  output logic [4:0]                   test_x_fine
);

  localparam logic [1:0] KIND_LOW = 2'd0;
  localparam logic [1:0] KIND_HIGH = 2'd1;
  localparam logic [1:0] KIND_CENTRE = 2'd2;

  // Quadrants in test order: (low, centre), (centre, low), (centre, centre), (centre, up),
  // (up, centre), each naming the bins of its u and v bucket.
  typedef struct packed {
    logic       marker;
    logic [3:0] bin;
    logic [3:0] sequence_number;
    logic [1:0] kind;
    logic [3:0] hits;
    logic [2:0] fill;
    logic [1:0] centre;
    logic [1:0] low;
    logic [1:0] up;
    logic       has_centre;
    logic       has_low;
    logic       has_up;
    logic [63:0] bucket;
  } job_t;

  typedef struct packed {
    logic        valid;
    logic        marker;
    logic [3:0]  bin;
    logic [3:0]  sequence_number;
    logic [10:0] strip;
    logic [4:0]  fine;
    logic [4:0]  quadrants;
    logic [1:0]  centre;
    logic [1:0]  low;
    logic [1:0]  up;
    logic [2:0]  count;
  } token_t;

  job_t        push_entry;
  job_t        head;
  logic        empty;
  logic        full;
  logic        pop;
  logic [3:0]  expanded;
  logic [3:0]  eligible;
  logic [3:0][4:0] hit_quadrants;
  token_t      expand_token;
  logic        head_dead;
  token_t      hit_stage;
  token_t      scale_stage;
  logic [12:0] scale_product;
  logic        hit_ready;
  logic        scale_ready;
  logic        scale_dead;
  logic        hit_dead;
  logic [4:0]  steps_done;
  logic        half_done;
  logic        step_last;
  logic        scale_advance;

  // JOB QUEUE
  // Hits of a job are chosen when the x bucket arrives: slots below the fill count, and
  // for the neighbour bins only the half of the bunch that faces this bin.
  always_comb begin
    push_entry.marker = job_marker;
    push_entry.bin = job_bin;
    push_entry.sequence_number = job_sequence;
    push_entry.kind = job_kind;
    push_entry.fill = job_fill;
    push_entry.centre = job_centre;
    push_entry.low = job_low;
    push_entry.up = job_up;
    push_entry.has_centre = job_has_centre;
    push_entry.has_low = job_has_low;
    push_entry.has_up = job_has_up;
    push_entry.bucket = x_bucket;
    for (int i = 0; i < 4; i++) begin
      case (job_kind)
        KIND_LOW: push_entry.hits[i] = (3'(i) < job_fill) && x_bucket[16 * i + 4];
        KIND_HIGH: push_entry.hits[i] = (3'(i) < job_fill) && !x_bucket[16 * i + 4];
        default: push_entry.hits[i] = (3'(i) < job_fill);
      endcase
    end
  end

  flop_fifo #(
    .WIDTH ($bits(job_t)),
    .DEPTH (JOB_DEPTH)
  ) u_jobs (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (job_push),
    .push_data (push_entry),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      (full),
    .count     (job_count)
  );

  // EXPANSION
  // One x hit a cycle leaves the head job, with the quadrants whose buckets both hold hits.
  always_comb begin
    logic centre_u;
    logic centre_v;
    logic low_u;
    logic low_v;
    logic up_u;
    logic up_v;
    logic late;

    centre_u = head.has_centre && (u_fill[head.centre] != 3'd0);
    centre_v = head.has_centre && (v_fill[head.centre] != 3'd0);
    low_u = head.has_low && (u_fill[head.low] != 3'd0);
    low_v = head.has_low && (v_fill[head.low] != 3'd0);
    up_u = head.has_up && (u_fill[head.up] != 3'd0);
    up_v = head.has_up && (v_fill[head.up] != 3'd0);
    for (int i = 0; i < 4; i++) begin
      late = head.bucket[16 * i + 4];
      hit_quadrants[i] = 5'd0;
      hit_quadrants[i][2] = centre_u && centre_v;
      if (head.kind == KIND_CENTRE) begin
        hit_quadrants[i][0] = !late && low_u && centre_v;
        hit_quadrants[i][1] = !late && centre_u && low_v;
        hit_quadrants[i][3] = late && centre_u && up_v;
        hit_quadrants[i][4] = late && up_u && centre_v;
      end
      eligible[i] = head.hits[i] && !expanded[i] && (hit_quadrants[i] != 5'd0);
    end
  end

  assign head_dead = dead_valid && (head.bin == dead_bin);

  always_comb begin
    logic [1:0] index;
    logic       more;

    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[i]) begin
        index = 2'(i);
      end
    end
    more = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (eligible[i] && (2'(i) != index)) begin
        more = 1'b1;
      end
    end

    expand_token.valid = !empty && !head_dead;
    expand_token.marker = head.marker;
    expand_token.bin = head.bin;
    expand_token.sequence_number = head.sequence_number;
    expand_token.strip = head.bucket[16 * index + 5 +: 11];
    expand_token.fine = head.bucket[16 * index +: 5];
    expand_token.quadrants = (eligible != 4'd0) ? hit_quadrants[index] : 5'd0;
    expand_token.centre = head.centre;
    expand_token.low = head.low;
    expand_token.up = head.up;
    expand_token.count = 3'd0;
    if (!more && (head.kind == KIND_CENTRE)) begin
      expand_token.count = head.fill;
    end

    pop = !empty && (head_dead || (hit_ready && (head.marker || !more)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expanded <= '0;
    end else if (pop) begin
      expanded <= '0;
    end else if (hit_ready && !empty && (eligible != 4'd0)) begin
      expanded <= expanded | (eligible & ~(eligible - 4'd1));
    end
  end

  // HIT STAGE
  assign hit_dead = dead_valid && (hit_stage.bin == dead_bin);
  assign hit_ready = !hit_stage.valid || hit_dead || scale_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_stage <= '0;
    end else if (hit_ready) begin
      hit_stage <= expand_token;
    end
  end

  // SCALE STAGE
  // scale_x * x is formed once per x hit, one stage ahead of its quadrants.
  assign scale_dead = dead_valid && (scale_stage.bin == dead_bin);
  assign scale_ready = !scale_stage.valid || scale_dead || scale_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_stage <= '0;
      scale_product <= '0;
    end else if (scale_ready) begin
      scale_stage <= hit_dead ? '0 : hit_stage;
      scale_product <= 13'(({11'd0, cfg_scale_x} * {10'd0, hit_stage.strip}) >> 8);
    end
  end

  // QUADRANT STEPPER
  // The test register takes one quadrant a cycle, or half of one at width 8. A cut search's
  // end marker goes in ahead of everything queued.
  logic [4:0] steps_left;
  logic [2:0] quadrant;
  logic [1:0] u_entry;
  logic [1:0] v_entry;
  logic       stepping;

  assign steps_left = scale_stage.quadrants & ~steps_done;
  assign stepping = scale_stage.valid && !scale_dead && !scale_stage.marker;

  always_comb begin
    quadrant = 3'd0;
    for (int k = 4; k >= 0; k--) begin
      if (steps_left[k]) begin
        quadrant = 3'(k);
      end
    end

    case (quadrant)
      3'd0: begin
        u_entry = scale_stage.low;
        v_entry = scale_stage.centre;
      end
      3'd1: begin
        u_entry = scale_stage.centre;
        v_entry = scale_stage.low;
      end
      3'd3: begin
        u_entry = scale_stage.centre;
        v_entry = scale_stage.up;
      end
      3'd4: begin
        u_entry = scale_stage.up;
        v_entry = scale_stage.centre;
      end
      default: begin
        u_entry = scale_stage.centre;
        v_entry = scale_stage.centre;
      end
    endcase
  end

  if (U_SLOTS == 4) begin : g_full_quadrant
    assign step_last = ((steps_left & ~(5'd1 << quadrant)) == 5'd0);
  end else begin : g_half_quadrant
    assign step_last = half_done && ((steps_left & ~(5'd1 << quadrant)) == 5'd0);
  end

  assign scale_advance = !hold && !inject && scale_stage.valid && (scale_stage.marker || step_last || (steps_left == 5'd0));
  assign inject_taken = !hold && inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_done <= '0;
      half_done <= 1'b0;
    end else if (scale_advance || scale_dead) begin
      steps_done <= '0;
      half_done <= 1'b0;
    end else if (!hold && !inject && stepping) begin
      if ((U_SLOTS == 4) || half_done) begin
        steps_done <= steps_done | (5'd1 << quadrant);
      end
      half_done <= (U_SLOTS != 4) && !half_done;
    end
  end

  // TEST REGISTER
  logic       test_held;
  logic       test_injected;
  logic [3:0] half_base;

  assign half_base = (U_SLOTS == 4) ? 4'd0 : (half_done ? 4'd2 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_held <= 1'b0;
      test_marker <= 1'b0;
      test_injected <= 1'b0;
      test_bin <= '0;
      test_count <= '0;
      test_u_strip <= '0;
      test_u_valid <= '0;
      test_v_strip <= '0;
      test_v_valid <= '0;
      test_low <= '0;
      test_high <= '0;
      test_scaled <= '0;
      test_x_strip <= '0;
      test_x_fine <= '0;
    end else if (!hold) begin
      test_held <= inject || (scale_stage.valid && !scale_dead);
      test_marker <= inject || scale_stage.marker;
      test_injected <= inject;
      test_bin <= inject ? inject_bin : scale_stage.bin;
      test_count <= (inject || !scale_advance) ? 3'd0 : scale_stage.count;
      for (int i = 0; i < U_SLOTS; i++) begin
        test_u_strip[i] <= u_bucket[u_entry][16 * (i + int'(half_base)) + 5 +: 11];
        test_u_valid[i] <= stepping && (steps_left != 5'd0) && (3'(i + int'(half_base)) < u_fill[u_entry]);
      end
      for (int j = 0; j < 4; j++) begin
        test_v_strip[j] <= v_bucket[v_entry][16 * j + 5 +: 11];
        test_v_valid[j] <= stepping && (steps_left != 5'd0) && (3'(j) < v_fill[v_entry]);
      end
      test_low <= $signed({2'b00, scale_product}) - $signed({9'd0, cfg_tolerance});
      test_high <= $signed({2'b00, scale_product}) + $signed({9'd0, cfg_tolerance});
      test_scaled <= scale_product;
      test_x_strip <= scale_stage.strip;
      test_x_fine <= scale_stage.fine;
    end
  end

  // A token of a cut search stops here; the injected marker of that search passes.
  assign test_valid = test_held && !(dead_valid && (test_bin == dead_bin) && !test_injected);

  // The sequencer only commits a frame when the queue has room for all of it.
  assert property (@(posedge clk) !(job_push && full && !pop));

  // OLDEST JOB
  always_comb begin
    oldest_valid = 1'b1;
    if (scale_stage.valid) begin
      oldest_sequence = scale_stage.sequence_number;
    end else if (hit_stage.valid) begin
      oldest_sequence = hit_stage.sequence_number;
    end else if (!empty) begin
      oldest_sequence = head.sequence_number;
    end else begin
      oldest_valid = 1'b0;
      oldest_sequence = head.sequence_number;
    end
  end

endmodule
