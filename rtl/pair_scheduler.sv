// Job buffers, bucket reads, search deadline and quadrant stepping in front of the pair-test array.
module pair_scheduler #(
  parameter int SEARCH_WIDTH = 16,
  parameter int ENTRIES = 6,
  parameter int JOBS = 4,
  localparam int U_SLOTS = SEARCH_WIDTH / 4,
  localparam int STEPS = 4 / U_SLOTS,
  localparam int TASKS = 12 * STEPS,
  localparam int RING_WIDTH = $clog2(JOBS),
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     bunch,
  input  logic [3:0]                     cfg_latency,
  input  logic [9:0]                     cfg_scale_x,
  input  logic                           job_valid,
  input  logic [3:0]                     job_bin,
  input  logic [3:0]                     job_position,
  input  logic [1:0]                     job_kind,
  input  logic                           job_side,
  input  logic                           job_last,
  input  logic                           job_empty,
  output logic                           job_room,
  output logic                           x_wanted_any,
  output logic                           x_needed,
  output logic                           x_read,
  output logic [7:0]                     x_address,
  input  logic                           x_slot,
  input  logic [2:0]                     x_fill,
  input  logic [63:0]                    x_bucket,
  input  logic                           x_stored,
  input  logic [7:0]                     x_stored_address,
  output logic                           u_wanted,
  output logic                           u_needed,
  output logic                           u_read,
  output logic [7:0]                     u_address,
  input  logic                           u_slot,
  input  logic [2:0]                     u_fill,
  output logic                           v_wanted,
  output logic                           v_needed,
  output logic                           v_read,
  output logic [7:0]                     v_address,
  input  logic                           v_slot,
  input  logic [2:0]                     v_fill,
  input  logic [2:0][15:0]               u_rows,
  input  logic [2:0][15:0]               v_rows,
  input  logic                           u_stored,
  input  logic [7:0]                     u_stored_address,
  input  logic                           v_stored,
  input  logic [7:0]                     v_stored_address,
  output logic                           cache_allocate,
  output logic [INDEX_WIDTH-1:0]         cache_allocate_entry,
  output logic [ENTRIES-1:0]             cache_u_update,
  output logic [ENTRIES-1:0]             cache_v_update,
  output logic                           cache_u_write,
  output logic [INDEX_WIDTH-1:0]         cache_u_entry,
  output logic [2:0]                     cache_u_fill,
  output logic                           cache_v_write,
  output logic [INDEX_WIDTH-1:0]         cache_v_entry,
  output logic [2:0]                     cache_v_fill,
  input  logic [ENTRIES-1:0][63:0]       cache_u_bucket,
  input  logic [ENTRIES-1:0][63:0]       cache_v_bucket,
  input  logic [ENTRIES-1:0][3:0]        cache_u_mask,
  input  logic [ENTRIES-1:0][3:0]        cache_v_mask,
  input  logic                           bin_clear,
  input  logic [3:0]                     bin_clear_bin,
  input  logic [15:0]                    pair_pending,
  input  logic [3:0]                     search_bin,
  input  logic                           above_closed,
  input  logic                           above_x_written,
  input  logic                           x_written,
  input  logic [3:0]                     x_written_bin,
  output logic                           cut,
  output logic [3:0]                     cut_bin,
  output logic [2:0]                     search_drop,
  output logic [3:0]                     awaited_bin,
  input  logic                           hold,
  output logic                           test_valid,
  output logic                           test_marker,
  output logic [3:0]                     test_bin,
  output logic [U_SLOTS-1:0][10:0]       test_u_strip,
  output logic [U_SLOTS-1:0]             test_u_valid,
  output logic [U_SLOTS-1:0]             test_u_side,
  output logic [3:0][10:0]               test_v_strip,
  output logic [3:0]                     test_v_valid,
  output logic [3:0]                     test_v_side,
  output logic [12:0]                    test_scaled,
  output logic [10:0]                    test_x_strip,
  output logic [4:0]                     test_x_fine
);

  localparam logic [1:0] KIND_EARLY = 2'd0;
  localparam logic [1:0] KIND_BELOW = 2'd2;
  localparam logic [1:0] KIND_ABOVE = 2'd3;

  // BIN HELPERS
  function automatic logic [3:0] x_bin(input logic [3:0] bin, input logic [1:0] kind);
    case (kind)
      KIND_BELOW: return bin - 4'd1;
      2'd3: return bin + 4'd1;
      default: return bin;
    endcase
  endfunction

  function automatic logic [3:0] side_bin(input logic [3:0] bin, input logic [1:0] kind);
    return (kind == KIND_EARLY) ? bin - 4'd1 : bin + 4'd1;
  endfunction

  // Oldest set bit of a job mask, counted from the head of the ring.
  function automatic logic [RING_WIDTH:0] oldest(input logic [JOBS-1:0] mask, input logic [RING_WIDTH-1:0] start);
    logic [RING_WIDTH:0]   result;
    logic [RING_WIDTH-1:0] index;

    result = '0;
    for (int k = JOBS - 1; k >= 0; k--) begin
      index = start + RING_WIDTH'(k);
      if (mask[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  // JOB BUFFERS
  logic [JOBS-1:0]                  busy;
  logic [JOBS-1:0][1:0]             epoch;
  logic [JOBS-1:0][3:0]             bin;
  logic [JOBS-1:0][3:0]             position;
  logic [JOBS-1:0][1:0]             kind;
  logic [JOBS-1:0]                  side;
  logic [JOBS-1:0]                  last;
  logic [JOBS-1:0]                  empty;
  logic [JOBS-1:0]                  x_issued;
  logic [JOBS-1:0]                  x_done;
  logic [JOBS-1:0]                  x_round;
  logic [JOBS-1:0]                  x_stale;
  logic [JOBS-1:0][3:0]             hits;
  logic [JOBS-1:0][3:0][15:0]       x_hit;      // strip and fine time
  logic [JOBS-1:0][3:0][12:0]       product;    // (scale_x * strip) >> 8
  logic [JOBS-1:0]                  centre_linked;
  logic [JOBS-1:0]                  side_linked;
  logic [JOBS-1:0][INDEX_WIDTH-1:0] centre_entry;
  logic [JOBS-1:0][INDEX_WIDTH-1:0] side_entry;
  logic [RING_WIDTH-1:0]            head;
  logic [RING_WIDTH-1:0]            tail;

  // CACHE TAGS
  logic [ENTRIES-1:0]               tag_valid;
  logic [ENTRIES-1:0][3:0]          tag_bin;
  logic [ENTRIES-1:0][3:0]          tag_position;
  logic [ENTRIES-1:0]               arrived;
  logic [ENTRIES-1:0]               in_flight;
  logic [ENTRIES-1:0]               u_landed;
  logic [ENTRIES-1:0]               v_landed;
  logic [ENTRIES-1:0]               locked;
  logic [INDEX_WIDTH-1:0]           replace;

  // TESTER
  logic [3:0]                       tester_bin;
  logic [JOBS-1:0]                  cut_jobs;
  logic [TASKS-1:0]                 task_done;

  // The ring is full when the tail has come round to the head and a job is buffered. A job
  // leaves the ring when it is tested, in any order within its search, so the head follows the
  // oldest buffered job a cycle late, and the free buffers behind it wait for it to pass.
  assign job_room = !((tail == head) && (busy != '0));

  // X READS
  // One x bucket per job, oldest job first, in any slot that the x array offers. The choice
  // is made a cycle ahead, so the address and the request come from flops. A job of early x
  // hits of c + 1 reads its bucket as soon as it is planned. An x hit that the array takes
  // into a job's bucket after the job's read makes the read stale: the job reads the bucket
  // again, and the data of the stale read is let go (the job's read round). Only a bucket of
  // c + 1 can still take hits when its job is planned.
  logic [JOBS-1:0]            x_wanted;
  logic [RING_WIDTH:0]        x_choice;
  logic                       x_next_valid;
  logic [RING_WIDTH-1:0]      x_job;
  logic                       x_live;
  logic [2:0]                 x_pipe_valid;
  logic [2:0][RING_WIDTH-1:0] x_pipe_job;
  logic [2:0][1:0]            x_pipe_epoch;
  logic [2:0][2:0]            x_pipe_fill;
  logic [2:0]                 x_pipe_round;
  logic                       x_back;
  logic [RING_WIDTH-1:0]      x_back_job;

  assign x_live = x_next_valid && busy[x_job] && !x_issued[x_job];
  assign x_wanted_any = x_next_valid;
  // The writer lets a read for a job of the tester's search ahead of the writes of c + 1.
  assign x_needed = x_next_valid && (bin[x_job] == tester_bin);
  assign x_read = x_live && x_slot;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      x_stale[j] = x_stored && busy[j] && x_issued[j] && (x_stored_address == {x_bin(bin[j], kind[j]), position[j]});
    end
  end

  assign x_wanted = busy & ~empty & ~x_issued & ~((JOBS'(x_read)) << x_job);
  assign x_choice = oldest(x_wanted, head);

  // A job planned in this cycle is chosen from the next one on, which keeps the planner's
  // path out of the read address.
  logic [RING_WIDTH-1:0] x_chosen;

  assign x_chosen = x_choice[RING_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_next_valid <= 1'b0;
      x_job <= '0;
      x_address <= '0;
    end else begin
      x_next_valid <= x_choice[RING_WIDTH];
      x_job <= x_chosen;
      x_address <= {x_bin(bin[x_chosen], kind[x_chosen]), position[x_chosen]};
    end
  end

  // The record follows the read to its data, two cycles after the array takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_pipe_valid <= '0;
      x_pipe_job <= '0;
      x_pipe_epoch <= '0;
      x_pipe_fill <= '0;
      x_pipe_round <= '0;
    end else begin
      x_pipe_valid <= {x_pipe_valid[1:0], x_read};
      x_pipe_job <= {x_pipe_job[1:0], x_job};
      x_pipe_epoch <= {x_pipe_epoch[1:0], epoch[x_job]};
      x_pipe_fill <= {x_pipe_fill[1:0], x_fill};
      x_pipe_round <= {x_pipe_round[1:0], x_round[x_job]};
    end
  end

  assign x_back_job = x_pipe_job[2];
  assign x_back = x_pipe_valid[2] && busy[x_back_job] && (epoch[x_back_job] == x_pipe_epoch[2])
                  && (x_round[x_back_job] == x_pipe_round[2]);

  // Hits of the job's half of the bunch are kept as the bucket lands. scale_x * x is formed
  // once per hit over two cycles, from partial products of the strip's upper five and lower
  // six bits, and the job counts as read when the sums are in.
  logic [3:0]       back_hits;
  logic             back_early;
  logic [3:0][14:0] upper_partial;
  logic [3:0][15:0] lower_partial;
  logic             sum_valid;
  logic [RING_WIDTH-1:0] sum_job;
  logic [1:0]       sum_epoch;
  logic             sum_round;
  logic [3:0][12:0] sum_product;
  logic             sum_back;

  assign back_early = (kind[x_back_job][0] == kind[x_back_job][1]);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      back_hits[i] = (3'(i) < x_pipe_fill[2]) && (x_bucket[16 * i + 4] != back_early);
    end
  end

  // One copy of scale_x per hit lane keeps the fan-out of the configuration register off the
  // multipliers, which already start from the late SRAM read register.
  logic [3:0][9:0] scale_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_local <= {4{10'd512}};
    end else begin
      scale_local <= {4{cfg_scale_x}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_partial <= '0;
      lower_partial <= '0;
      sum_valid <= 1'b0;
      sum_job <= '0;
      sum_epoch <= '0;
      sum_round <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        upper_partial[i] <= scale_local[i] * x_bucket[16 * i + 11 +: 5];
        lower_partial[i] <= scale_local[i] * x_bucket[16 * i + 5 +: 6];
      end
      sum_valid <= x_back;
      sum_job <= x_back_job;
      sum_epoch <= x_pipe_epoch[2];
      sum_round <= x_pipe_round[2];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_product[i] = 13'(({upper_partial[i], 6'd0} + {5'd0, lower_partial[i]}) >> 8);
    end
  end

  assign sum_back = sum_valid && busy[sum_job] && (epoch[sum_job] == sum_epoch) && (x_round[sum_job] == sum_round);

  // PAIR READS
  // The oldest job with a pair to find looks it up; a miss reads u and v together into a
  // free entry. Entries in use by a job or still being read are never replaced. The job
  // and pair to look up are chosen a cycle ahead.
  logic [JOBS-1:0]             centre_wanted;
  logic [JOBS-1:0]             side_wanted;
  logic [RING_WIDTH:0]         pair_choice;
  logic                        pair_next_valid;
  logic [RING_WIDTH-1:0]       pair_job;
  logic                        pair_is_side;
  logic                        pair_live;
  logic [3:0]                  key_bin;
  logic [3:0]                  key_position;
  logic [ENTRIES-1:0]          match;
  logic                        hit;
  logic [INDEX_WIDTH-1:0]      hit_entry;
  logic                        victim_found;
  logic [INDEX_WIDTH-1:0]      victim;
  logic                        link;
  logic [INDEX_WIDTH-1:0]      link_entry;
  logic                        allocate;

  // A pair is looked up as soon as its job is planned, also while hits of its bin are still on
  // the way to the arrays: the cache copies every later write into the entry (see the head
  // job), so the reads of c + 1 go out in slots that the writers leave before c + 1 closes.
  assign pair_live = pair_next_valid && busy[pair_job]
                     && (pair_is_side ? !side_linked[pair_job] : !centre_linked[pair_job]);

  // The next choice is made twice, as if the pair looked up now were linked and as if it were
  // not, so that the tag compare only selects between the two results.
  logic [JOBS-1:0]       centre_linked_now;
  logic [JOBS-1:0]       side_linked_now;
  logic [RING_WIDTH:0]   keep_choice;
  logic [RING_WIDTH:0]   link_choice;
  logic                  keep_side;
  logic                  link_side;
  logic [3:0]            keep_bin;
  logic [3:0]            link_bin;

  assign centre_wanted = busy & ~empty & ~centre_linked;
  assign side_wanted = busy & ~empty & side & ~side_linked;
  assign centre_linked_now = (pair_next_valid && !pair_is_side) ? JOBS'(1) << pair_job : '0;
  assign side_linked_now = (pair_next_valid && pair_is_side) ? JOBS'(1) << pair_job : '0;

  assign keep_choice = oldest(centre_wanted | side_wanted, head);
  assign link_choice = oldest((centre_wanted & ~centre_linked_now) | (side_wanted & ~side_linked_now), head);
  assign keep_side = !centre_wanted[keep_choice[RING_WIDTH-1:0]];
  assign link_side = !(centre_wanted[link_choice[RING_WIDTH-1:0]] && !centre_linked_now[link_choice[RING_WIDTH-1:0]]);
  assign keep_bin = keep_side ? side_bin(bin[keep_choice[RING_WIDTH-1:0]], kind[keep_choice[RING_WIDTH-1:0]])
                              : bin[keep_choice[RING_WIDTH-1:0]];
  assign link_bin = link_side ? side_bin(bin[link_choice[RING_WIDTH-1:0]], kind[link_choice[RING_WIDTH-1:0]])
                              : bin[link_choice[RING_WIDTH-1:0]];

  assign pair_choice = link ? link_choice : keep_choice;

  // A job planned while no buffered job has a pair to find goes straight to the lookup with
  // its centre pair, a cycle ahead of the choice from the buffers.
  logic keep_direct;
  logic link_direct;

  assign keep_direct = job_valid && !job_empty && !keep_choice[RING_WIDTH];
  assign link_direct = job_valid && !job_empty && !link_choice[RING_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_next_valid <= 1'b0;
      pair_job <= '0;
      pair_is_side <= 1'b0;
      key_bin <= '0;
      key_position <= '0;
    end else if (link ? link_direct : keep_direct) begin
      pair_next_valid <= 1'b1;
      pair_job <= tail;
      pair_is_side <= 1'b0;
      key_bin <= job_bin;
      key_position <= job_position;
    end else begin
      pair_next_valid <= pair_choice[RING_WIDTH];
      pair_job <= pair_choice[RING_WIDTH-1:0];
      pair_is_side <= link ? link_side : keep_side;
      key_bin <= link ? link_bin : keep_bin;
      key_position <= position[pair_choice[RING_WIDTH-1:0]];
    end
  end

  always_comb begin
    hit = 1'b0;
    hit_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = tag_valid[e] && (tag_bin[e] == key_bin) && (tag_position[e] == key_position);
      if (match[e]) begin
        hit = 1'b1;
        hit_entry = INDEX_WIDTH'(e);
      end
    end
  end

  // The entry to replace is chosen a cycle ahead from the oldest one on. An entry linked or
  // read in this cycle is left out, and one freed in this cycle waits for the next choice.
  logic [ENTRIES-1:0]     free_next;
  logic [INDEX_WIDTH-1:0] replace_next;
  logic                   victim_next_found;
  logic [INDEX_WIDTH-1:0] victim_next;

  always_comb begin
    locked = '0;
    for (int j = 0; j < JOBS; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (busy[j] && ((centre_linked[j] && (centre_entry[j] == INDEX_WIDTH'(e)))
                        || (side_linked[j] && (side_entry[j] == INDEX_WIDTH'(e))))) begin
          locked[e] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic [INDEX_WIDTH-1:0] index;

    free_next = ~locked & ~in_flight;
    if (link) begin
      free_next[link_entry] = 1'b0;
    end
    replace_next = replace;
    if (allocate) begin
      replace_next = (32'(victim) == ENTRIES - 1) ? '0 : victim + 1'b1;
    end

    victim_next_found = 1'b0;
    victim_next = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      index = (32'(replace_next) + 32'(k) >= 32'(ENTRIES)) ? INDEX_WIDTH'(32'(replace_next) + 32'(k) - 32'(ENTRIES))
                                                          : INDEX_WIDTH'(32'(replace_next) + 32'(k));
      if (free_next[index]) begin
        victim_next_found = 1'b1;
        victim_next = index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_found <= 1'b0;
      victim <= '0;
    end else begin
      victim_found <= victim_next_found;
      victim <= victim_next;
    end
  end

  // A miss takes its entry at the lookup, so later lookups of the same pair hit it while it
  // is read. Each array reads its half of the pair in the first slot that it offers, the
  // other array's slots aside, and a half that finds no slot waits in that array's queued
  // read, which asks the writer for the next slot. A miss that finds an array's queued read
  // taken and no slot waits until that read has gone out, and the lookups behind it wait too.
  // A bucket that holds no hit at the lookup (of the planner's bin or the bins beside it) is not
  // read and does not queue: its half of the entry lands empty at once, and the hits that the array takes into it from then on are
  // copied into the entry. The lookup still waits for a free slot or queue as any miss does,
  // which keeps the bucket's fill flag out of the lookup's decision.
  logic u_free;
  logic v_free;
  logic u_filled;
  logic v_filled;

  // The fill flags come from the planner's rows of search_bin - 1 to search_bin + 1; a bucket
  // of another bin counts as filled and is read.
  logic [2:0] key_row;

  assign key_row[0] = (key_bin == search_bin - 4'd1);
  assign key_row[1] = (key_bin == search_bin);
  assign key_row[2] = (key_bin == search_bin + 4'd1);
  assign u_filled = !(key_row != '0)
                    || (key_row[0] && u_rows[0][key_position]) || (key_row[1] && u_rows[1][key_position])
                    || (key_row[2] && u_rows[2][key_position]);
  assign v_filled = !(key_row != '0)
                    || (key_row[0] && v_rows[0][key_position]) || (key_row[1] && v_rows[1][key_position])
                    || (key_row[2] && v_rows[2][key_position]);
  assign u_free = !u_wanted || u_slot;
  assign v_free = !v_wanted || v_slot;
  assign allocate = pair_live && !hit && victim_found && u_free && v_free;
  assign link = pair_live && (hit || allocate);
  assign link_entry = hit ? hit_entry : victim;
  assign cache_allocate = allocate;
  assign cache_allocate_entry = victim;

  // WRITES INTO ENTRIES
  // A hit that an array takes into a bucket held by an entry is copied into the entry from the
  // writer's request register, in the cycle in which the array takes it.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cache_u_update[e] = u_stored && tag_valid[e] && ({tag_bin[e], tag_position[e]} == u_stored_address);
      cache_v_update[e] = v_stored && tag_valid[e] && ({tag_bin[e], tag_position[e]} == v_stored_address);
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    logic                        slot;
    logic [2:0]                  fill;
    logic                        read;
    logic                        queued;
    logic [INDEX_WIDTH-1:0]      queued_entry;
    logic [7:0]                  queued_address;
    logic [3:0]                  queued_search;
    logic [2:0]                  pipe_valid;
    logic [2:0][INDEX_WIDTH-1:0] pipe_entry;
    logic [2:0][2:0]             pipe_fill;

    logic                        filled;

    assign slot = (plane == 0) ? u_slot : v_slot;
    assign fill = (plane == 0) ? u_fill : v_fill;
    assign filled = (plane == 0) ? u_filled : v_filled;
    assign read = slot && (queued || (allocate && filled));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queued <= 1'b0;
        queued_entry <= '0;
        queued_address <= '0;
        queued_search <= '0;
      end else if (allocate && filled && (queued || !slot)) begin
        queued <= 1'b1;
        queued_entry <= victim;
        queued_address <= {key_bin, key_position};
        queued_search <= bin[pair_job];
      end else if (read) begin
        queued <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pipe_valid <= '0;
        pipe_entry <= '0;
        pipe_fill <= '0;
      end else begin
        pipe_valid <= {pipe_valid[1:0], read};
        pipe_entry <= {pipe_entry[1:0], queued ? queued_entry : victim};
        pipe_fill <= {pipe_fill[1:0], fill};
      end
    end
  end

  // The queued read is for a job of the tester's search: the writer lets it ahead of the writes
  // of c + 1.
  assign u_wanted = g_plane[0].queued;
  assign u_needed = g_plane[0].queued && (g_plane[0].queued_search == tester_bin);
  assign u_read = g_plane[0].read;
  assign u_address = g_plane[0].queued ? g_plane[0].queued_address : {key_bin, key_position};
  assign v_wanted = g_plane[1].queued;
  assign v_needed = g_plane[1].queued && (g_plane[1].queued_search == tester_bin);
  assign v_read = g_plane[1].read;
  assign v_address = g_plane[1].queued ? g_plane[1].queued_address : {key_bin, key_position};

  assign cache_u_write = g_plane[0].pipe_valid[2];
  assign cache_u_entry = g_plane[0].pipe_entry[2];
  assign cache_u_fill = g_plane[0].pipe_fill[2];
  assign cache_v_write = g_plane[1].pipe_valid[2];
  assign cache_v_entry = g_plane[1].pipe_entry[2];
  assign cache_v_fill = g_plane[1].pipe_fill[2];

  // An entry has arrived when both halves have landed, and is in flight until then.
  assign arrived = u_landed & v_landed;
  assign in_flight = ~arrived;

  // A closed bin keeps its buckets until the bin is cleared for reuse, so an entry stays
  // good until then, whichever search read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bin <= '0;
      tag_position <= '0;
      u_landed <= '1;
      v_landed <= '1;
      replace <= '0;
    end else begin
      replace <= replace_next;

      for (int e = 0; e < ENTRIES; e++) begin
        if (bin_clear && (tag_bin[e] == bin_clear_bin)) begin
          tag_valid[e] <= 1'b0;
        end
      end

      if (cache_u_write) begin
        u_landed[cache_u_entry] <= 1'b1;
      end

      if (cache_v_write) begin
        v_landed[cache_v_entry] <= 1'b1;
      end

      if (allocate) begin
        tag_valid[victim] <= 1'b1;
        tag_bin[victim] <= key_bin;
        tag_position[victim] <= key_position;
        u_landed[victim] <= !u_filled;
        v_landed[victim] <= !v_filled;
      end
    end
  end

  // X HITS OF C + 1 SETTLED
  // A job of early x hits of c + 1 is tested only once c + 1 is closed and none of its x hits
  // is on the way to the array. The flag is registered, so it trails the last x hit's pending
  // count by a cycle, the cycle in which the array takes that hit; the read that the hit made
  // stale has been let go by then, and the job reads its bucket again.
  logic above_x_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_x_settled <= 1'b0;
    end else begin
      above_x_settled <= above_closed && above_x_written;
    end
  end

  // TESTED JOB
  // The tester takes the jobs of its search in any order: each cycle it keeps the job that it
  // has begun, or turns to the oldest job of the search that is ready, so that a job that waits
  // for a bucket or for the hits of c + 1 holds up no job behind it. The search's last job,
  // planned when the search has no more jobs to plan, may be tested before the others; the
  // search closes when its last job has been tested and no job of it is left, and the end
  // marker travels with that test. The choice is made a cycle ahead, from registers, and the
  // tester checks the chosen job in full before it steps. Its tasks are hit by quadrant (centre
  // pair, u of the side pair, v of the side pair), and at width 8 each quadrant in two halves of
  // the u bucket.
  logic [RING_WIDTH-1:0]  test_job;
  logic                   test_ready;
  logic [3:0]             centre_u_mask;
  logic [3:0]             centre_v_mask;
  logic                   centre_v_filled;
  logic [3:0]             side_u_mask;
  logic [3:0]             side_v_mask;
  logic                   side_v_filled;
  logic [2:0]             quadrant_ok;
  logic                   packed_v;
  logic                   packed_u;
  logic [TASKS-1:0]       tasks;
  logic [TASKS-1:0]       todo;
  logic [$clog2(TASKS)-1:0] pick;
  logic                   any_task;
  logic                   last_task;
  logic [1:0]             pick_hit;
  logic [1:0]             pick_quadrant;
  logic                   pick_half;

  assign centre_u_mask = cache_u_mask[centre_entry[test_job]];
  assign centre_v_mask = cache_v_mask[centre_entry[test_job]];
  assign centre_v_filled = centre_v_mask[0];
  assign side_u_mask = cache_u_mask[side_entry[test_job]];
  assign side_v_mask = cache_v_mask[side_entry[test_job]];
  assign side_v_filled = side_v_mask[0];

  // The tested job may start in the cycle its products are summed, taking them from the adder.
  logic test_summing;

  assign test_summing = sum_back && (sum_job == test_job);

  // A job is tested once the bins of its pairs have no u or v hit on the way to the arrays, and
  // a side pair of c + 1 also once c + 1 is closed. A hit stops counting as pending in the cycle
  // in which the array takes it and the entry copies it at the end of that cycle, so the
  // pending flags are also kept a cycle longer. A job of early x hits of c + 1 also waits until
  // no x hit of c + 1 is on the way.
  logic [15:0]     pair_pending_late;
  logic [15:0]     bin_settled;
  logic [JOBS-1:0] job_settled;     // every condition but the products, from registers
  logic [JOBS-1:0] of_tester;       // buffered jobs of the tester's bin
  logic [JOBS-1:0] of_next;         // and of the bin after it
  logic [JOBS-1:0] test_one_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending_late <= '0;
    end else begin
      pair_pending_late <= pair_pending;
    end
  end

  assign bin_settled = ~pair_pending & ~pair_pending_late;

  always_comb begin
    logic [3:0] job_side_bin;

    for (int j = 0; j < JOBS; j++) begin
      job_side_bin = side_bin(bin[j], kind[j]);
      job_settled[j] = empty[j]
                       || (!((kind[j] == KIND_ABOVE) && (bin[j] == search_bin) && !above_x_settled)
                           && bin_settled[bin[j]]
                           && (!side[j] || (bin_settled[job_side_bin]
                                            && !((job_side_bin == search_bin + 4'd1) && !above_closed)))
                           && centre_linked[j] && arrived[centre_entry[j]]
                           && (!side[j] || (side_linked[j] && arrived[side_entry[j]])));
      of_tester[j] = busy[j] && (bin[j] == tester_bin);
      of_next[j] = busy[j] && (bin[j] == tester_bin + 4'd1);
    end
  end

  assign test_one_hot = JOBS'(1) << test_job;

  logic test_alone;

  assign test_alone = ((of_tester & ~test_one_hot) == '0);
  assign test_ready = of_tester[test_job]
                      && (empty[test_job] || ((x_done[test_job] || test_summing) && job_settled[test_job]));

  // Candidates for the next cycle: another job of the search, and a job of the next search once
  // this one closes. A job whose products are in, or summed in this cycle, and whose conditions
  // hold is ready; failing that, the oldest job of the search is watched.
  logic [JOBS-1:0]     ready_job;
  logic [RING_WIDTH:0] ready_choice;
  logic [RING_WIDTH:0] watch_choice;
  logic [RING_WIDTH:0] next_ready_choice;
  logic [RING_WIDTH:0] next_watch_choice;
  logic                test_started;
  logic                test_valid_job;
  logic [RING_WIDTH-1:0] test_job_next;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      ready_job[j] = (empty[j] || x_done[j] || (sum_back && (sum_job == RING_WIDTH'(j)))) && job_settled[j];
    end
  end

  assign ready_choice = oldest(of_tester & ready_job & ~test_one_hot, head);
  assign watch_choice = oldest(of_tester & ~test_one_hot, head);
  assign next_ready_choice = oldest(of_next & ready_job, head);
  assign next_watch_choice = oldest(of_next, head);
  assign test_started = (task_done != '0);
  assign test_valid_job = of_tester[test_job];

  always_comb begin
    if (close_search) begin
      test_job_next = next_ready_choice[RING_WIDTH] ? next_ready_choice[RING_WIDTH-1:0]
                    : next_watch_choice[RING_WIDTH] ? next_watch_choice[RING_WIDTH-1:0] : tail;
    end else if (retire) begin
      test_job_next = ready_choice[RING_WIDTH] ? ready_choice[RING_WIDTH-1:0]
                    : watch_choice[RING_WIDTH] ? watch_choice[RING_WIDTH-1:0] : tail;
    end else if (test_valid_job && (test_started || test_ready)) begin
      test_job_next = test_job;
    end else if (ready_choice[RING_WIDTH]) begin
      test_job_next = ready_choice[RING_WIDTH-1:0];
    end else if (test_valid_job) begin
      test_job_next = test_job;
    end else begin
      test_job_next = watch_choice[RING_WIDTH] ? watch_choice[RING_WIDTH-1:0] : tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_job <= '0;
    end else begin
      test_job <= test_job_next;
    end
  end

  // The head is the oldest buffered job, or the tail when none is.
  logic [RING_WIDTH:0]   head_choice;
  logic [RING_WIDTH-1:0] head_next;

  assign head_choice = oldest(busy, head);
  assign head_next = head_choice[RING_WIDTH] ? head_choice[RING_WIDTH-1:0] : tail;

  assign quadrant_ok[0] = centre_u_mask[0] && centre_v_filled;
  assign quadrant_ok[1] = side[test_job] && side_u_mask[0] && centre_v_filled;
  assign quadrant_ok[2] = side[test_job] && centre_u_mask[0] && side_v_filled;

  // The centre u bucket meets both v buckets in one test when their hits fit in the four v
  // slots together: centre v hits first, then the side v hits. The side-v quadrant then has
  // no task of its own. The u slots are packed in the same way, so that the centre v bucket
  // meets both u buckets, and the side-u quadrant has no task of its own. When both are packed,
  // the side u hits meet the side v hits in the test too; those pairs belong to the search of
  // the second bin and are left out of the test.
  assign packed_v = quadrant_ok[0] && quadrant_ok[2]
                    && !((centre_v_mask[0] && side_v_mask[3]) || (centre_v_mask[1] && side_v_mask[2])
                         || (centre_v_mask[2] && side_v_mask[1]) || (centre_v_mask[3] && side_v_mask[0]));
  assign packed_u = (STEPS == 1) && quadrant_ok[0] && quadrant_ok[1]
                    && !((centre_u_mask[0] && side_u_mask[3]) || (centre_u_mask[1] && side_u_mask[2])
                         || (centre_u_mask[2] && side_u_mask[1]) || (centre_u_mask[3] && side_u_mask[0]));

  // At width 8 the second half of a quadrant is skipped when the u bucket holds two hits
  // or fewer.
  always_comb begin
    logic upper_half;

    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 3; q++) begin
        upper_half = (q == 1) ? side_u_mask[2] : centre_u_mask[2];
        for (int s = 0; s < STEPS; s++) begin
          tasks[(3 * i + q) * STEPS + s] = !empty[test_job] && hits[test_job][i] && quadrant_ok[q]
                                           && ((s == 0) || upper_half) && !((q == 2) && packed_v)
                                           && !((q == 1) && packed_u);
        end
      end
    end
  end

  assign todo = tasks & ~task_done;
  assign any_task = (todo != '0);

  always_comb begin
    logic [$clog2(TASKS)-1:0] quadrant_index;

    pick = '0;
    for (int k = TASKS - 1; k >= 0; k--) begin
      if (todo[k]) begin
        pick = ($clog2(TASKS))'(k);
      end
    end
    quadrant_index = pick / ($clog2(TASKS))'(STEPS);
    pick_half = (STEPS == 2) && pick[0];
    pick_hit = 2'(quadrant_index / 3);
    pick_quadrant = 2'(quadrant_index % 3);
  end

  assign last_task = ((todo & ~(TASKS'(1) << pick)) == '0);

  // DEADLINE
  // The search of the oldest open bin is cut when its distance passes LATENCY + 1: its jobs are
  // dropped and its end marker goes into the test register in their place.
  logic [3:0] tester_distance;
  logic       deadline;
  logic       held;
  logic       owe;
  logic       repay;
  logic [4:0] owed;       // end markers of cut searches waiting for the test register
  logic       step;
  logic       retire;
  logic       close_search;

  logic       bunch_seen;  // the bunch number has stepped since reset

  // The bunch number stands at 14 in internal bunch 0, a distance that would cut bin 0 before
  // its hits arrive, so no cut comes before the first step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_seen <= 1'b0;
    end else if (tester_distance != 4'd14) begin
      bunch_seen <= 1'b1;
    end
  end

  assign tester_distance = bunch - tester_bin;
  assign awaited_bin = tester_bin + 4'd1;
  assign deadline = bunch_seen && (tester_distance >= cfg_latency) && (tester_distance <= 4'd14);

  // A cut never waits for the builder, because a late cut holds up the cuts behind it until
  // a bin passes distance 14 uncut and is searched a full turn late. A held test of the bin
  // was counted when it arrived, so it stays and carries the end marker, and a test that is
  // ready in the cycle of the cut enters the register with the marker in the same way. When
  // the register holds the marker of an earlier search instead, the new marker is owed and
  // enters the register as soon as it is free, ahead of any test.
  assign cut = deadline;
  assign cut_bin = tester_bin;
  assign held = hold && test_valid;
  assign owe = cut && ((owed != '0) || (held && test_marker));
  assign repay = !held && (owed != '0);
  assign step = !hold && test_ready && (owed == '0);
  assign retire = step && (!any_task || last_task);
  // The search's last job may leave before others; the search closes with the test of its
  // one job left once the last job has been planned.
  logic last_seen;

  assign close_search = cut || (retire && test_alone && (last[test_job] || last_seen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
    end else if (close_search) begin
      last_seen <= 1'b0;
    end else if (retire && last[test_job]) begin
      last_seen <= 1'b1;
    end
  end

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      cut_jobs[j] = cut && busy[j] && (bin[j] == tester_bin);
    end
  end

  // LAST JOB
  // A search that has no job left when its work on c + 1 may start closes with an empty last
  // job. When the search's newest job is still buffered and is not leaving in this cycle, the
  // last mark goes onto that job instead, so the end marker costs the tester no cycle.
  logic [RING_WIDTH-1:0] newest;
  logic                  fold_last;
  logic                  allocate_job;

  assign newest = tail - 1'b1;
  assign fold_last = job_valid && job_empty && job_last && busy[newest] && (bin[newest] == job_bin)
                     && !(retire && (test_job == newest)) && !(cut && (bin[newest] == tester_bin));
  assign allocate_job = job_valid && !fold_last;

  // BUFFER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      epoch <= '0;
      bin <= '0;
      position <= '0;
      kind <= '0;
      side <= '0;
      last <= '0;
      empty <= '0;
      x_issued <= '0;
      x_done <= '0;
      x_round <= '0;
      hits <= '0;
      x_hit <= '0;
      product <= '0;
      centre_linked <= '0;
      side_linked <= '0;
      centre_entry <= '0;
      side_entry <= '0;
      head <= '0;
      tail <= '0;
      task_done <= '0;
      tester_bin <= '0;
    end else begin
      if (x_read) begin
        x_issued[x_job] <= 1'b1;
      end


      if (x_back) begin
        hits[x_back_job] <= back_hits;
        x_hit[x_back_job] <= x_bucket;
      end

      if (sum_back) begin
        x_done[sum_job] <= 1'b1;
        product[sum_job] <= sum_product;
      end

      // A stale read is let go, also when its data arrives in the same cycle.
      for (int j = 0; j < JOBS; j++) begin
        if (x_stale[j]) begin
          x_issued[j] <= 1'b0;
          x_done[j] <= 1'b0;
          x_round[j] <= !x_round[j];
        end
      end

      if (link && pair_is_side) begin
        side_linked[pair_job] <= 1'b1;
        side_entry[pair_job] <= link_entry;
      end else if (link) begin
        centre_linked[pair_job] <= 1'b1;
        centre_entry[pair_job] <= link_entry;
      end

      if (fold_last) begin
        last[newest] <= 1'b1;
      end

      if (allocate_job) begin
        epoch[tail] <= epoch[tail] + 2'd1;
        bin[tail] <= job_bin;
        position[tail] <= job_position;
        kind[tail] <= job_kind;
        side[tail] <= job_side;
        last[tail] <= job_last;
        empty[tail] <= job_empty;
        x_issued[tail] <= 1'b0;
        x_done[tail] <= 1'b0;
        centre_linked[tail] <= 1'b0;
        side_linked[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end

      busy <= (busy & ~cut_jobs & ~((JOBS'(retire)) << test_job)) | (JOBS'(allocate_job) << tail);
      head <= head_next;

      if (cut || retire) begin
        task_done <= '0;
      end else if (step) begin
        task_done <= task_done | (TASKS'(1) << pick);
      end

      if (close_search) begin
        tester_bin <= tester_bin + 4'd1;
      end
    end
  end

  // OWED MARKERS
  // At most four tests of 16 pairs wait ahead of them (one picked, two queued and the held
  // one). The builder takes at least one pair a cycle, so these take at most 64 cycles, in
  // which 16 more deadlines pass, and five bits are enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + 5'(owe) - 5'(repay);
    end
  end

  // TEST REGISTER
  logic [63:0] u_bucket;
  logic [63:0] centre_v_bucket;
  logic [63:0] side_v_bucket;
  logic [3:0][10:0] v_strip;
  logic [3:0]  v_valid;
  logic [3:0]  v_side;
  logic [U_SLOTS-1:0][10:0] u_strip;
  logic [U_SLOTS-1:0]       u_valid;
  logic [U_SLOTS-1:0]       u_side;
  logic [63:0] side_u_bucket;
  logic [63:0] centre_u_bucket;
  logic [3:0]  u_mask;
  logic [15:0] pick_x;
  logic [12:0] pick_product;

  assign centre_u_bucket = cache_u_bucket[centre_entry[test_job]];
  assign u_bucket = (pick_quadrant == 2'd1) ? side_u_bucket : centre_u_bucket;
  assign centre_v_bucket = cache_v_bucket[centre_entry[test_job]];
  assign side_v_bucket = cache_v_bucket[side_entry[test_job]];
  assign u_mask = (pick_quadrant == 2'd1) ? side_u_mask : centre_u_mask;
  assign side_u_bucket = cache_u_bucket[side_entry[test_job]];

  // V SLOTS
  // A packed test fills the slots above the centre hits with the side hits from slot 0 on.
  always_comb begin
    logic [1:0] centre_count;
    logic [1:0] side_slot;

    centre_count = 2'(centre_v_mask[1]) + 2'(centre_v_mask[2]) + 2'(centre_v_mask[3]) + 2'd1;
    for (int j = 0; j < 4; j++) begin
      side_slot = 2'(j) - centre_count;
      v_side[j] = 1'b0;
      if (pick_quadrant == 2'd2) begin
        v_strip[j] = side_v_bucket[16 * j + 5 +: 11];
        v_valid[j] = side_v_mask[j];
      end else if (packed_v && (pick_quadrant == 2'd0) && !centre_v_mask[j]) begin
        v_strip[j] = side_v_bucket[16 * side_slot + 5 +: 11];
        v_valid[j] = side_v_mask[side_slot];
        v_side[j] = 1'b1;
      end else begin
        v_strip[j] = centre_v_bucket[16 * j + 5 +: 11];
        v_valid[j] = centre_v_mask[j];
      end
    end
  end

  // U SLOTS
  // A packed test fills the u slots above the centre hits with the side hits in the same way.
  always_comb begin
    logic [1:0] centre_count;
    logic [1:0] side_slot;

    centre_count = 2'(centre_u_mask[1]) + 2'(centre_u_mask[2]) + 2'(centre_u_mask[3]) + 2'd1;
    for (int i = 0; i < U_SLOTS; i++) begin
      side_slot = 2'(i) - centre_count;
      u_side[i] = 1'b0;
      if (packed_u && (pick_quadrant == 2'd0) && !centre_u_mask[i]) begin
        u_strip[i] = side_u_bucket[16 * side_slot + 5 +: 11];
        u_valid[i] = side_u_mask[side_slot];
        u_side[i] = 1'b1;
      end else begin
        u_strip[i] = u_bucket[16 * (i + U_SLOTS * int'(pick_half)) + 5 +: 11];
        u_valid[i] = u_mask[i + U_SLOTS * int'(pick_half)];
      end
    end
  end

  assign pick_x = x_hit[test_job][pick_hit];
  assign pick_product = test_summing ? sum_product[pick_hit] : product[test_job][pick_hit];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_marker <= 1'b0;
      test_bin <= '0;
      test_u_strip <= '0;
      test_u_valid <= '0;
      test_u_side <= '0;
      test_v_side <= '0;
      test_v_strip <= '0;
      test_v_valid <= '0;
      test_scaled <= '0;
      test_x_strip <= '0;
      test_x_fine <= '0;
    end else if (held) begin
      if (cut) begin
        test_marker <= 1'b1;
      end
    end else begin
      test_valid <= cut || step || repay;
      test_marker <= close_search || repay;
      test_bin <= repay ? tester_bin - owed[3:0] : tester_bin;
      for (int i = 0; i < U_SLOTS; i++) begin
        test_u_strip[i] <= u_strip[i];
        test_u_valid[i] <= step && any_task && u_valid[i];
        test_u_side[i] <= u_side[i];
      end
      for (int j = 0; j < 4; j++) begin
        test_v_strip[j] <= v_strip[j];
        test_v_valid[j] <= step && any_task && v_valid[j];
        test_v_side[j] <= v_side[j];
      end
      test_scaled <= pick_product;
      test_x_strip <= pick_x[15:5];
      test_x_fine <= pick_x[4:0];
    end
  end

  // SEARCH DROP COUNT
  // At a cut, the x hits of the bin whose own jobs were not finished are reported, at up
  // to seven a cycle.
  logic [6:0] x_count [16];
  logic [6:0] handled;
  logic [10:0] backlog;   // sixteen bins of 64 x hits at most
  logic [10:0] backlog_next;
  logic [2:0] retired_hits;

  always_comb begin
    retired_hits = '0;
    for (int i = 0; i < 4; i++) begin
      retired_hits = retired_hits + 3'(hits[test_job][i]);
    end
  end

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
          x_count[b] <= x_count[b] + 7'd1;
        end
      end
    end
  end

  // The amount is taken at the cut and added to the backlog a cycle later. A job that the cut's
  // own test finishes is not counted.
  logic       drop_pending;
  logic [6:0] drop_amount;

  always_comb begin
    backlog_next = backlog - {8'd0, search_drop};
    if (drop_pending) begin
      backlog_next = backlog_next + {4'd0, drop_amount};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handled <= '0;
      backlog <= '0;
      drop_pending <= 1'b0;
      drop_amount <= '0;
    end else begin
      backlog <= backlog_next;
      drop_pending <= cut;
      drop_amount <= x_count[tester_bin] - handled
                     - ((retire && !empty[test_job] && !kind[test_job][1]) ? {4'd0, retired_hits} : 7'd0);

      if (close_search) begin
        handled <= '0;
      end else if (retire && !empty[test_job] && !kind[test_job][1]) begin
        handled <= handled + {4'd0, retired_hits};
      end
    end
  end

  assign search_drop = (backlog > 11'd7) ? 3'd7 : backlog[2:0];

  // A job is only planned into a free buffer, and the head job belongs to the oldest open bin.
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate_job && busy[tail]));
  assert property (@(posedge clk) disable iff (!rst_n) !(step && (bin[test_job] != tester_bin)));

  // The tester never runs past a deadline, and the owed markers never wrap.
  assert property (@(posedge clk) disable iff (!rst_n) !(bunch_seen && tester_distance == 4'd15 && $past(tester_distance) == 4'd14));
  assert property (@(posedge clk) disable iff (!rst_n) !(owe && !repay && (owed == '1)));

endmodule
