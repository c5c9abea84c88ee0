// Search order, start and deadline, bucket reads and cache tags of one sector.
module search_sequencer #(
  parameter int JOB_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   frame,
  input  logic [3:0]   bunch,
  input  logic [3:0]   cfg_late_window,
  input  logic [3:0]   cfg_latency,
  input  logic [255:0] x_nonzero,
  input  logic [255:0] x_early,
  input  logic [255:0] x_late,
  input  logic [255:0] u_nonzero,
  input  logic [255:0] v_nonzero,
  input  logic [15:0]  bin_pending,
  input  logic         x_written,
  input  logic [3:0]   x_written_bin,
  input  logic [2:0]   x_lookup_fill,
  input  logic [2:0]   u_lookup_fill,
  input  logic [2:0]   v_lookup_fill,
  input  logic         stepper_oldest_valid,
  input  logic [3:0]   stepper_oldest_sequence,
  input  logic [$clog2(JOB_DEPTH+1)-1:0] job_count,
  input  logic         test_taken,
  input  logic         test_marker,
  input  logic [2:0]   test_count,
  input  logic         inject_taken,
  output logic         bin_clear,
  output logic [3:0]   bin_clear_bin,
  output logic         x_read,
  output logic [7:0]   x_address,
  output logic         pair_read,
  output logic [7:0]   pair_address,
  output logic         job_push,
  output logic         job_marker,
  output logic [3:0]   job_bin,
  output logic [3:0]   job_sequence,
  output logic [1:0]   job_kind,
  output logic [2:0]   job_fill,
  output logic [1:0]   job_centre,
  output logic [1:0]   job_low,
  output logic [1:0]   job_up,
  output logic         job_has_centre,
  output logic         job_has_low,
  output logic         job_has_up,
  output logic         cache_write,
  output logic [1:0]   cache_entry,
  output logic [2:0]   cache_u_fill,
  output logic [2:0]   cache_v_fill,
  output logic         dead_valid,
  output logic [3:0]   dead_bin,
  output logic         inject,
  output logic [3:0]   inject_bin,
  output logic         count_clear,
  output logic [3:0]   count_clear_bin,
  output logic [2:0]   search_drop
);

  // Job kinds: late x hits of the bin below, early x hits of the bin above, x hits of the bin.
  localparam logic [1:0] KIND_LOW = 2'd0;
  localparam logic [1:0] KIND_HIGH = 2'd1;
  localparam logic [1:0] KIND_CENTRE = 2'd2;

  // Slot record: one x read and one u/v pair read of a frame slot, with the job that the x
  // read starts.
  typedef struct packed {
    logic       valid;
    logic       marker;
    logic [3:0] sequence_number;
    logic [3:0] position;
    logic       x_read;
    logic [1:0] kind;
    logic       pair_read;
    logic [1:0] pair_offset;
    logic [1:0] pair_entry;
    logic [1:0] centre;
    logic [1:0] low;
    logic [1:0] up;
    logic       has_centre;
    logic       has_low;
    logic       has_up;
  } slot_t;

  typedef struct packed {
    slot_t      slot;
    logic [3:0] bin;
    logic [2:0] x_fill;
    logic [2:0] u_fill;
    logic [2:0] v_fill;
  } issue_t;

  // INDEX HELPERS
  function automatic logic [1:0] first_set(input logic [1:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end else if (bits[1]) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  function automatic logic [1:0] second_set(input logic [1:0] bits);
    if (bits[0] && bits[1]) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  function automatic logic [1:0] ones(input logic [2:0] bits);
    return {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
  endfunction

  // Pair offsets in bins: centre 0, low -1, up +1.
  function automatic logic [3:0] pair_bin(input logic [3:0] bin, input logic [1:0] which);
    case (which)
      2'd1: return bin - 4'd1;
      2'd2: return bin + 4'd1;
      default: return bin;
    endcase
  endfunction

  function automatic logic [3:0] x_bin(input logic [3:0] bin, input logic [1:0] kind);
    case (kind)
      KIND_LOW: return bin - 4'd1;
      KIND_HIGH: return bin + 4'd1;
      default: return bin;
    endcase
  endfunction

  // SEARCH STATE
  logic [3:0]  search_bin;
  logic        started;
  logic [15:0] remaining;
  logic        partial_valid;
  logic [2:0]  partial_jobs;
  logic [1:0]  plan_age;
  logic        armed;
  logic [3:0]  oldest_bin;
  logic        cut_pending;
  logic        injected;
  logic [3:0]  issue_sequence;
  logic [3:0]  seen_bunch;
  logic [2:0]  quiet_history;
  logic        busy_now;
  logic        quiet;
  logic [3:0]  start_distance;
  logic [3:0]  oldest_distance;
  logic        may_start;
  logic        deadline;
  logic        cut_now;
  logic        cut_planning;
  logic        go;
  logic        go_empty;

  // CACHE TAGS
  logic [3:0]      tag_valid;
  logic [3:0][3:0] tag_bin;
  logic [3:0][3:0] tag_position;
  logic [3:0][3:0] last_use;
  logic [3:0]      in_use;
  logic [3:0]      locked;
  logic [3:0]      usable;
  logic            window_valid;
  logic [3:0]      window_start;

  // BIN VIEW
  logic [15:0] view_x;
  logic [15:0] view_early;
  logic [15:0] view_late;
  logic [15:0] view_late_below;
  logic [15:0] view_early_above;
  logic [15:0] view_u;
  logic [15:0] view_v;
  logic [15:0] view_active;
  logic [15:0] source;

  // POSITION PLAN
  logic        plan_a_valid;
  logic [3:0]  plan_a_position;
  logic [2:0]  plan_a_jobs;
  logic [2:0]  plan_a_pairs;
  logic        plan_b_valid;
  logic [3:0]  plan_b_position;
  logic [2:0]  plan_b_jobs;
  logic [2:0]  plan_b_pairs;
  logic [15:0] plan_source;

  // FRAME PLAN
  slot_t       frame_slot0;
  slot_t       frame_slot1;
  logic        frame_ready;
  logic [3:0]  frame_allocate;
  logic [3:0][3:0] frame_allocate_bin;
  logic [3:0][3:0] frame_allocate_position;
  logic [3:0]  frame_use_first;
  logic [3:0]  frame_use_second;
  logic [1:0]  frame_jobs;
  logic [15:0] frame_remaining;
  logic        frame_partial_valid;
  logic [2:0]  frame_partial_jobs;
  logic        frame_end;

  // ISSUE PIPE
  slot_t       slot1_pending;
  issue_t      issue_stage;
  issue_t      issue_delay;
  issue_t      issue_return;
  logic        marker_pending;
  logic [3:0]  marker_bin;
  logic [3:0]  marker_sequence;

  // DROP ACCOUNTING
  logic [6:0]  x_count [16];
  logic [6:0]  handled;
  logic        drop_measure;
  logic [3:0]  drop_bin;
  logic [7:0]  drop_backlog;

  // BIN CLEAR
  // When the bunch number steps to m, the bin of bunch m + 2 is cleared in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_bunch <= 4'd14;
    end else begin
      seen_bunch <= bunch;
    end
  end

  assign bin_clear = (bunch != seen_bunch);
  assign bin_clear_bin = bunch + 4'd2;

  // START CONDITION
  // Bins c - 1 to c + 1 must have had nothing queued for three cycles, so the bin view
  // and both plan stages behind it have seen every write.
  assign busy_now = bin_pending[search_bin - 4'd1] || bin_pending[search_bin] || bin_pending[search_bin + 4'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_history <= '1;
    end else begin
      quiet_history <= {quiet_history[1:0], busy_now};
    end
  end

  assign quiet = !busy_now && (quiet_history == 3'd0);
  assign start_distance = bunch - search_bin;
  assign may_start = !started && quiet && (start_distance >= cfg_late_window + 4'd2) && (start_distance <= cfg_latency);

  // DEADLINE
  assign oldest_distance = bunch - oldest_bin;
  assign deadline = armed && !cut_pending && (oldest_distance >= cfg_latency);
  assign cut_now = deadline && !(test_taken && test_marker);
  assign cut_planning = cut_now && (oldest_bin == search_bin);

  // BIN VIEW
  // Rows of the planning bin and its neighbours, taken from the fill flops every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_x <= '0;
      view_early <= '0;
      view_late <= '0;
      view_late_below <= '0;
      view_early_above <= '0;
      view_u <= '0;
      view_v <= '0;
    end else begin
      view_x <= x_nonzero[{search_bin, 4'd0} +: 16];
      view_early <= x_early[{search_bin, 4'd0} +: 16];
      view_late <= x_late[{search_bin, 4'd0} +: 16];
      view_late_below <= x_late[{search_bin - 4'd1, 4'd0} +: 16];
      view_early_above <= x_early[{search_bin + 4'd1, 4'd0} +: 16];
      view_u <= u_nonzero[{search_bin, 4'd0} +: 16];
      view_v <= v_nonzero[{search_bin, 4'd0} +: 16];
    end
  end

  assign view_active = view_x | ((view_late_below | view_early_above) & view_u & view_v);
  assign source = started ? remaining : view_active;

  // POSITION PLAN
  // The two lowest positions with work, and what each still needs.
  logic        next_a_valid;
  logic [3:0]  next_a_position;
  logic [2:0]  next_a_jobs;
  logic [2:0]  next_a_pairs;
  logic        next_b_valid;
  logic [3:0]  next_b_position;
  logic [2:0]  next_b_jobs;
  logic [2:0]  next_b_pairs;

  always_comb begin
    logic [15:0] rest;
    logic        has_pairs;

    rest = source;
    next_a_valid = (rest != 16'd0);
    next_a_position = 4'd0;
    for (int p = 15; p >= 0; p--) begin
      if (rest[p]) begin
        next_a_position = p[3:0];
      end
    end

    has_pairs = view_u[next_a_position] || view_v[next_a_position];
    next_a_jobs[0] = view_late_below[next_a_position] && view_u[next_a_position] && view_v[next_a_position];
    next_a_jobs[1] = view_early_above[next_a_position] && view_u[next_a_position] && view_v[next_a_position];
    next_a_jobs[2] = view_x[next_a_position];
    if (partial_valid) begin
      next_a_jobs = next_a_jobs & ~partial_jobs;
    end

    next_a_pairs[0] = next_a_jobs[0] || next_a_jobs[1] || (next_a_jobs[2] && has_pairs);
    next_a_pairs[1] = next_a_jobs[2] && has_pairs && view_early[next_a_position];
    next_a_pairs[2] = next_a_jobs[2] && has_pairs && view_late[next_a_position];

    rest[next_a_position] = 1'b0;
    next_b_valid = (rest != 16'd0);
    next_b_position = 4'd0;
    for (int p = 15; p >= 0; p--) begin
      if (rest[p]) begin
        next_b_position = p[3:0];
      end
    end

    has_pairs = view_u[next_b_position] || view_v[next_b_position];
    next_b_jobs[0] = view_late_below[next_b_position] && view_u[next_b_position] && view_v[next_b_position];
    next_b_jobs[1] = view_early_above[next_b_position] && view_u[next_b_position] && view_v[next_b_position];
    next_b_jobs[2] = view_x[next_b_position];
    next_b_pairs[0] = next_b_jobs[0] || next_b_jobs[1] || (next_b_jobs[2] && has_pairs);
    next_b_pairs[1] = next_b_jobs[2] && has_pairs && view_early[next_b_position];
    next_b_pairs[2] = next_b_jobs[2] && has_pairs && view_late[next_b_position];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_a_valid <= 1'b0;
      plan_a_position <= '0;
      plan_a_jobs <= '0;
      plan_a_pairs <= '0;
      plan_b_valid <= 1'b0;
      plan_b_position <= '0;
      plan_b_jobs <= '0;
      plan_b_pairs <= '0;
      plan_source <= '0;
    end else begin
      plan_a_valid <= next_a_valid;
      plan_a_position <= next_a_position;
      plan_a_jobs <= next_a_jobs;
      plan_a_pairs <= next_a_pairs;
      plan_b_valid <= next_b_valid;
      plan_b_position <= next_b_position;
      plan_b_jobs <= next_b_jobs;
      plan_b_pairs <= next_b_pairs;
      plan_source <= source;
    end
  end

  // ENTRY LOCKS
  // An entry is locked while a job that uses it has not yet passed the quadrant stepper.
  // Its in-use bit drops once it is seen unlocked, before the four-bit job number can wrap
  // back into the window.
  always_comb begin
    window_valid = 1'b1;
    window_start = issue_sequence;
    if (stepper_oldest_valid) begin
      window_start = stepper_oldest_sequence;
    end else if (issue_return.slot.valid) begin
      window_start = issue_return.slot.sequence_number;
    end else if (issue_delay.slot.valid) begin
      window_start = issue_delay.slot.sequence_number;
    end else if (issue_stage.slot.valid) begin
      window_start = issue_stage.slot.sequence_number;
    end else if (slot1_pending.valid) begin
      window_start = slot1_pending.sequence_number;
    end else begin
      window_valid = 1'b0;
    end

    for (int e = 0; e < 4; e++) begin
      locked[e] = in_use[e] && window_valid && ((last_use[e] - window_start) < (issue_sequence - window_start));
    end
  end

  // FRAME PLAN
  // Pair reads fill the first slots of a position and x reads its last ones, so that a
  // job's pairs are read no later than its x bucket. The centre job comes last.
  slot_t           next_slot0;
  slot_t           next_slot1;
  logic            next_ready;
  logic [3:0]      next_allocate;
  logic [3:0][3:0] next_allocate_bin;
  logic [3:0][3:0] next_allocate_position;
  logic [3:0]      next_use_first;
  logic [3:0]      next_use_second;
  logic [1:0]      next_jobs;
  logic [15:0]     next_remaining;
  logic            next_partial_valid;
  logic [2:0]      next_partial_jobs;
  logic            next_end;

  always_comb begin
    logic [5:0]      reference_valid;
    logic [5:0]      reference_hit;
    logic [5:0][1:0] reference_entry;
    logic [5:0][3:0] reference_bin;
    logic [5:0][3:0] reference_position;
    logic [5:0][1:0] reference_final;
    logic [2:0]      a_miss;
    logic [2:0]      b_miss;
    logic [1:0]      a_slots;
    logic [1:0]      b_slots;
    logic [3:0]      available;
    logic [3:0]      useless;
    logic [1:0]      free_first;
    logic [1:0]      free_second;
    logic [1:0]      free_count;
    logic            second_from_a;
    logic            pair0;
    logic            pair1;
    logic [1:0]      pair0_which;
    logic [1:0]      pair1_which;
    logic [1:0]      pair1_entry;
    logic            job0;
    logic            job1;
    logic [1:0]      job0_which;
    logic [1:0]      job1_which;
    logic [2:0]      jobs_slot0;
    logic [2:0]      jobs_slot1;
    logic            a_done;
    logic            b_done;

    // cache match of the six pairs of positions a and b
    for (int r = 0; r < 6; r++) begin
      reference_valid[r] = (r < 3) ? (plan_a_valid && plan_a_pairs[r % 3]) : (plan_b_valid && plan_b_pairs[r % 3]);
      reference_bin[r] = pair_bin(search_bin, 2'(r % 3));
      reference_position[r] = (r < 3) ? plan_a_position : plan_b_position;
      reference_hit[r] = 1'b0;
      reference_entry[r] = 2'd0;
      for (int e = 0; e < 4; e++) begin
        if (usable[e] && (tag_bin[e] == reference_bin[r]) && (tag_position[e] == reference_position[r])) begin
          reference_hit[r] = reference_valid[r];
          reference_entry[r] = 2'(e);
        end
      end
    end

    a_miss = plan_a_pairs & ~reference_hit[2:0];
    b_miss = plan_b_pairs & ~reference_hit[5:3];
    a_slots = (ones(plan_a_jobs) > ones(a_miss)) ? ones(plan_a_jobs) : ones(a_miss);
    b_slots = (ones(plan_b_jobs) > ones(b_miss)) ? ones(plan_b_jobs) : ones(b_miss);

    // free entries: stale ones first, then pairs that this search has passed
    for (int e = 0; e < 4; e++) begin
      available[e] = !locked[e];
      for (int r = 0; r < 6; r++) begin
        if (reference_hit[r] && (reference_entry[r] == 2'(e))) begin
          available[e] = 1'b0;
        end
      end
      useless[e] = !usable[e]
                   || ((tag_bin[e] != search_bin) && (tag_bin[e] != search_bin - 4'd1) && (tag_bin[e] != search_bin + 4'd1))
                   || ((tag_bin[e] == search_bin - 4'd1) && (tag_position[e] < plan_a_position));
    end

    free_count = 2'd0;
    free_first = 2'd0;
    free_second = 2'd0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int e = 0; e < 4; e++) begin
        if (available[e] && ((pass == 0) == useless[e])) begin
          if (free_count == 2'd0) begin
            free_first = 2'(e);
            free_count = 2'd1;
          end else if (free_count == 2'd1) begin
            free_second = 2'(e);
            free_count = 2'd2;
          end
        end
      end
    end

    // slot 0 from position a, slot 1 from a or from b
    second_from_a = (a_slots >= 2'd2);
    pair0 = plan_a_valid && (a_miss != 3'd0);
    pair0_which = first_set(a_miss[1:0]);
    job0 = plan_a_valid && (plan_a_jobs != 3'd0) && (ones(plan_a_jobs) == a_slots);
    job0_which = first_set(plan_a_jobs[1:0]);
    if (second_from_a) begin
      pair1 = (ones(a_miss) >= 2'd2);
      pair1_which = second_set(a_miss[1:0]);
      job1 = (ones(plan_a_jobs) + 2'd1 >= a_slots);
      job1_which = (ones(plan_a_jobs) == a_slots) ? second_set(plan_a_jobs[1:0]) : first_set(plan_a_jobs[1:0]);
    end else begin
      pair1 = plan_a_valid && plan_b_valid && (b_miss != 3'd0);
      pair1_which = first_set(b_miss[1:0]);
      job1 = plan_a_valid && plan_b_valid && (ones(plan_b_jobs) == b_slots);
      job1_which = first_set(plan_b_jobs[1:0]);
    end
    pair1_entry = pair0 ? free_second : free_first;

    // entry of every pair: a hit, or the entry that this frame reads it into
    for (int r = 0; r < 6; r++) begin
      if (reference_hit[r]) begin
        reference_final[r] = reference_entry[r];
      end else if ((r >= 3) || (pair1 && second_from_a && (pair1_which == 2'(r % 3)))) begin
        reference_final[r] = pair1_entry;
      end else begin
        reference_final[r] = free_first;
      end
    end

    next_slot0 = '0;
    next_slot0.valid = plan_a_valid;
    next_slot0.sequence_number = issue_sequence;
    next_slot0.position = plan_a_position;
    next_slot0.x_read = job0;
    next_slot0.kind = job0_which;
    next_slot0.pair_read = pair0;
    next_slot0.pair_offset = pair0_which;
    next_slot0.pair_entry = free_first;
    next_slot0.centre = reference_final[0];
    next_slot0.low = reference_final[1];
    next_slot0.up = reference_final[2];
    next_slot0.has_centre = plan_a_pairs[0];
    next_slot0.has_low = plan_a_pairs[1] && (job0_which == KIND_CENTRE);
    next_slot0.has_up = plan_a_pairs[2] && (job0_which == KIND_CENTRE);

    next_slot1 = '0;
    next_slot1.valid = plan_a_valid && (second_from_a || plan_b_valid);
    next_slot1.sequence_number = issue_sequence + {3'd0, job0};
    next_slot1.position = second_from_a ? plan_a_position : plan_b_position;
    next_slot1.x_read = job1;
    next_slot1.kind = job1_which;
    next_slot1.pair_read = pair1;
    next_slot1.pair_offset = pair1_which;
    next_slot1.pair_entry = pair1_entry;
    next_slot1.centre = second_from_a ? reference_final[0] : reference_final[3];
    next_slot1.low = second_from_a ? reference_final[1] : reference_final[4];
    next_slot1.up = second_from_a ? reference_final[2] : reference_final[5];
    next_slot1.has_centre = second_from_a ? plan_a_pairs[0] : plan_b_pairs[0];
    next_slot1.has_low = (second_from_a ? plan_a_pairs[1] : plan_b_pairs[1]) && (job1_which == KIND_CENTRE);
    next_slot1.has_up = (second_from_a ? plan_a_pairs[2] : plan_b_pairs[2]) && (job1_which == KIND_CENTRE);

    // jobs of this frame and the position state after it
    jobs_slot0 = job0 ? (3'd1 << job0_which) : 3'd0;
    jobs_slot1 = job1 ? (3'd1 << job1_which) : 3'd0;
    a_done = (a_slots <= 2'd2);
    b_done = !second_from_a && plan_b_valid && (b_slots == 2'd1);
    next_remaining = plan_source;
    if (plan_a_valid && a_done) begin
      next_remaining[plan_a_position] = 1'b0;
    end
    if (plan_a_valid && b_done) begin
      next_remaining[plan_b_position] = 1'b0;
    end

    next_ready = ({1'b0, pair0} + {1'b0, pair1}) <= free_count;
    next_jobs = {1'b0, job0} + {1'b0, job1};
    next_end = (next_remaining == 16'd0);
    next_partial_valid = plan_a_valid && (!a_done || (!second_from_a && plan_b_valid && !b_done));
    if (!a_done) begin
      next_partial_jobs = (partial_valid ? partial_jobs : 3'd0) | jobs_slot0 | jobs_slot1;
    end else begin
      next_partial_jobs = jobs_slot1;
    end

    // tags written and entries used by this frame
    for (int e = 0; e < 4; e++) begin
      next_allocate[e] = (pair0 && (free_first == 2'(e))) || (pair1 && (pair1_entry == 2'(e)));
      if (pair0 && (free_first == 2'(e))) begin
        next_allocate_bin[e] = pair_bin(search_bin, pair0_which);
        next_allocate_position[e] = plan_a_position;
      end else begin
        next_allocate_bin[e] = pair_bin(search_bin, pair1_which);
        next_allocate_position[e] = next_slot1.position;
      end
      next_use_first[e] = job0 && (((next_slot0.centre == 2'(e)) && next_slot0.has_centre)
                                   || ((next_slot0.low == 2'(e)) && next_slot0.has_low)
                                   || ((next_slot0.up == 2'(e)) && next_slot0.has_up));
      next_use_second[e] = job1 && (((next_slot1.centre == 2'(e)) && next_slot1.has_centre)
                                    || ((next_slot1.low == 2'(e)) && next_slot1.has_low)
                                    || ((next_slot1.up == 2'(e)) && next_slot1.has_up));
    end
  end

  // Entries of other bins only count once the search has started and invalidated them.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      usable[e] = tag_valid[e] && (started || (tag_bin[e] == search_bin) || (tag_bin[e] == search_bin - 4'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot0 <= '0;
      frame_slot1 <= '0;
      frame_ready <= 1'b0;
      frame_allocate <= '0;
      frame_allocate_bin <= '0;
      frame_allocate_position <= '0;
      frame_use_first <= '0;
      frame_use_second <= '0;
      frame_jobs <= '0;
      frame_remaining <= '0;
      frame_partial_valid <= 1'b0;
      frame_partial_jobs <= '0;
      frame_end <= 1'b0;
    end else begin
      frame_slot0 <= next_slot0;
      frame_slot1 <= next_slot1;
      frame_ready <= next_ready;
      frame_allocate <= next_allocate;
      frame_allocate_bin <= next_allocate_bin;
      frame_allocate_position <= next_allocate_position;
      frame_use_first <= next_use_first;
      frame_use_second <= next_use_second;
      frame_jobs <= next_jobs;
      frame_remaining <= next_remaining;
      frame_partial_valid <= next_partial_valid;
      frame_partial_jobs <= next_partial_jobs;
      frame_end <= next_end;
    end
  end

  // COMMIT
  // Frames are committed in slot 3, for reads in slots 0 and 1 of the next frame.
  assign go = (frame == 2'd3) && (plan_age == 2'd3) && !cut_planning && (started || may_start)
              && (frame_slot0.valid ? frame_ready : !started)
              && ({1'b0, job_count} + 4'(issue_return.slot.valid) + 4'(issue_delay.slot.valid) + 4'(frame_jobs)
                  + 4'(frame_end || !frame_slot0.valid) <= 4'(JOB_DEPTH));

  // A bin with nothing to search is closed in slot 1 or 2 without waiting for the frame
  // plan, so the sequencer can catch up after a late search.
  assign go_empty = ((frame == 2'd1) || (frame == 2'd2)) && (plan_age != 2'd0) && !started && may_start
                    && !cut_planning && !marker_pending && (view_active == 16'd0)
                    && ({1'b0, job_count} + 4'(issue_return.slot.valid) + 4'(issue_delay.slot.valid) + 4'd1 <= 4'(JOB_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_bin <= '0;
      started <= 1'b0;
      remaining <= '0;
      partial_valid <= 1'b0;
      partial_jobs <= '0;
      plan_age <= '0;
      armed <= 1'b0;
      issue_sequence <= '0;
      tag_valid <= '0;
      tag_bin <= '0;
      tag_position <= '0;
      last_use <= '0;
      in_use <= '0;
      marker_pending <= 1'b0;
      marker_bin <= '0;
      marker_sequence <= '0;
    end else begin
      plan_age <= (plan_age == 2'd3) ? 2'd3 : plan_age + 2'd1;
      in_use <= locked;

      if (go) begin
        plan_age <= '0;
        armed <= 1'b1;
        issue_sequence <= issue_sequence + {2'd0, frame_jobs};

        // A new search keeps only the pairs of its own bin and the bin below.
        if (!started) begin
          for (int e = 0; e < 4; e++) begin
            if ((tag_bin[e] != search_bin) && (tag_bin[e] != search_bin - 4'd1)) begin
              tag_valid[e] <= 1'b0;
            end
          end
        end

        for (int e = 0; e < 4; e++) begin
          if (frame_allocate[e] && frame_slot0.valid) begin
            tag_valid[e] <= 1'b1;
            tag_bin[e] <= frame_allocate_bin[e];
            tag_position[e] <= frame_allocate_position[e];
          end
          if (frame_use_second[e] && frame_slot0.valid) begin
            last_use[e] <= frame_slot1.sequence_number;
            in_use[e] <= 1'b1;
          end else if (frame_use_first[e] && frame_slot0.valid) begin
            last_use[e] <= frame_slot0.sequence_number;
            in_use[e] <= 1'b1;
          end
        end

        if (frame_end || !frame_slot0.valid) begin
          search_bin <= search_bin + 4'd1;
          started <= 1'b0;
          partial_valid <= 1'b0;
          marker_pending <= 1'b1;
          marker_bin <= search_bin;
          marker_sequence <= issue_sequence + {2'd0, frame_jobs};
        end else begin
          started <= 1'b1;
          remaining <= frame_remaining;
          partial_valid <= frame_partial_valid;
          partial_jobs <= frame_partial_jobs;
        end
      end else if (go_empty) begin
        plan_age <= '0;
        armed <= 1'b1;
        search_bin <= search_bin + 4'd1;
      end else if (cut_planning) begin
        plan_age <= '0;
        search_bin <= search_bin + 4'd1;
        started <= 1'b0;
        partial_valid <= 1'b0;
      end

      if (frame == 2'd1) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // ISSUE PIPE
  // Slot 0 goes out from the frame plan, slot 1 one cycle later and the end marker of a
  // finished search in slot 2. The record follows the read to its data.
  logic [3:0] pending_bin;

  always_comb begin
    if (go && frame_slot0.valid) begin
      x_read = frame_slot0.x_read;
      pair_read = frame_slot0.pair_read;
      x_address = {x_bin(search_bin, frame_slot0.kind), frame_slot0.position};
      pair_address = {pair_bin(search_bin, frame_slot0.pair_offset), frame_slot0.position};
    end else begin
      x_read = (frame == 2'd0) && slot1_pending.valid && slot1_pending.x_read;
      pair_read = (frame == 2'd0) && slot1_pending.valid && slot1_pending.pair_read;
      x_address = {x_bin(pending_bin, slot1_pending.kind), slot1_pending.position};
      pair_address = {pair_bin(pending_bin, slot1_pending.pair_offset), slot1_pending.position};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_pending <= '0;
      pending_bin <= '0;
      issue_stage <= '0;
      issue_delay <= '0;
      issue_return <= '0;
    end else begin
      issue_delay <= issue_stage;
      issue_return <= issue_delay;
      issue_stage <= '0;

      if (go) begin
        slot1_pending <= frame_slot0.valid ? frame_slot1 : '0;
        pending_bin <= search_bin;
      end else if (frame == 2'd0) begin
        slot1_pending <= '0;
      end

      if (go && frame_slot0.valid) begin
        issue_stage.slot <= frame_slot0;
        issue_stage.bin <= search_bin;
        issue_stage.x_fill <= x_lookup_fill;
        issue_stage.u_fill <= u_lookup_fill;
        issue_stage.v_fill <= v_lookup_fill;
      end else if (frame == 2'd0) begin
        issue_stage.slot <= slot1_pending;
        issue_stage.bin <= pending_bin;
        issue_stage.x_fill <= x_lookup_fill;
        issue_stage.u_fill <= u_lookup_fill;
        issue_stage.v_fill <= v_lookup_fill;
      end else if ((frame == 2'd1) && marker_pending) begin
        issue_stage.slot.valid <= 1'b1;
        issue_stage.slot.marker <= 1'b1;
        issue_stage.slot.sequence_number <= marker_sequence;
        issue_stage.bin <= marker_bin;
      end else if (go_empty) begin
        issue_stage.slot.valid <= 1'b1;
        issue_stage.slot.marker <= 1'b1;
        issue_stage.slot.sequence_number <= issue_sequence;
        issue_stage.bin <= search_bin;
      end
    end
  end

  // DATA RETURN
  assign cache_write = issue_return.slot.valid && issue_return.slot.pair_read;
  assign cache_entry = issue_return.slot.pair_entry;
  assign cache_u_fill = issue_return.u_fill;
  assign cache_v_fill = issue_return.v_fill;
  assign job_push = issue_return.slot.valid && (issue_return.slot.x_read || issue_return.slot.marker)
                    && !(dead_valid && (issue_return.bin == dead_bin));
  assign job_marker = issue_return.slot.marker;
  assign job_bin = issue_return.bin;
  assign job_sequence = issue_return.slot.sequence_number;
  assign job_kind = issue_return.slot.kind;
  assign job_fill = issue_return.x_fill;
  assign job_centre = issue_return.slot.centre;
  assign job_low = issue_return.slot.low;
  assign job_up = issue_return.slot.up;
  assign job_has_centre = issue_return.slot.has_centre;
  assign job_has_low = issue_return.slot.has_low;
  assign job_has_up = issue_return.slot.has_up;

  // OPEN SEARCHES AND CUTS
  // A cut search loses its queued work, and its end marker is put in front of the next
  // search's tests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_bin <= '0;
      cut_pending <= 1'b0;
      injected <= 1'b0;
      dead_valid <= 1'b0;
      dead_bin <= '0;
      handled <= '0;
      drop_measure <= 1'b0;
      drop_bin <= '0;
    end else begin
      drop_measure <= cut_now;

      if (cut_now) begin
        cut_pending <= 1'b1;
        dead_valid <= 1'b1;
        dead_bin <= oldest_bin;
        drop_bin <= oldest_bin;
      end else if ((go || go_empty) && !started && (search_bin == dead_bin)) begin
        dead_valid <= 1'b0;
      end

      if (inject_taken) begin
        injected <= 1'b1;
      end

      if (test_taken && test_marker) begin
        oldest_bin <= oldest_bin + 4'd1;
        handled <= '0;
        cut_pending <= 1'b0;
        injected <= 1'b0;
      end else if (test_taken) begin
        handled <= handled + {4'd0, test_count};
      end
    end
  end

  assign inject = cut_pending && !injected;
  assign inject_bin = dead_bin;

  // COUNT CLEAR
  assign count_clear = (go && !started) || go_empty || (cut_planning && !started);
  assign count_clear_bin = search_bin;

  // X HITS PER BIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        x_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (bin_clear && (bin_clear_bin == b[3:0])) begin
          x_count[b] <= '0;
        end else if (x_written && (x_written_bin == b[3:0])) begin
          x_count[b] <= x_count[b] + 1'b1;
        end
      end
    end
  end

  // SEARCH DROP COUNT
  // The x hits of a cut bin that were not handled are reported at up to seven a cycle.
  logic [8:0] backlog_next;

  always_comb begin
    backlog_next = {1'b0, drop_backlog} - {6'd0, search_drop};
    if (drop_measure) begin
      backlog_next = backlog_next + {2'b00, x_count[drop_bin] - handled};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_backlog <= '0;
    end else begin
      drop_backlog <= backlog_next[8] ? 8'hff : backlog_next[7:0];
    end
  end

  assign search_drop = (drop_backlog > 8'd7) ? 3'd7 : drop_backlog[2:0];

endmodule
