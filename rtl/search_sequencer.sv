// Search order, start condition and one job a cycle for the active positions of a bin.
module search_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   bunch,
  input  logic [3:0]   cfg_late_window,
  input  logic [3:0]   cfg_latency,
  input  logic [255:0] x_early,
  input  logic [255:0] x_late,
  input  logic [255:0] u_nonzero,
  input  logic [255:0] v_nonzero,
  input  logic [15:0]  x_pending,
  input  logic [15:0]  u_pending,
  input  logic [15:0]  v_pending,
  input  logic         job_room,
  input  logic         cut,
  input  logic [3:0]   cut_bin,
  output logic         job_valid,
  output logic [3:0]   job_bin,
  output logic [3:0]   job_position,
  output logic [1:0]   job_kind,
  output logic         job_side,
  output logic         job_last,
  output logic         job_empty,
  output logic         bin_clear,
  output logic [3:0]   bin_clear_bin,
  output logic [3:0]   search_bin,
  output logic [2:0][15:0] u_rows,       // filled u buckets of search_bin - 1, search_bin, + 1
  output logic [2:0][15:0] v_rows,
  output logic         above_closed,
  output logic         above_x_written
);

  // Job kinds: early x hits of the bin (side pair below), late x hits of the bin (side pair
  // above), late x hits of the bin below and early x hits of the bin above.
  localparam logic [1:0] KIND_EARLY = 2'd0;
  localparam logic [1:0] KIND_LATE = 2'd1;
  localparam logic [1:0] KIND_BELOW = 2'd2;
  localparam logic [1:0] KIND_ABOVE = 2'd3;

  logic [3:0]  bin_below;
  logic [3:0]  bin_above;
  logic [3:0]  seen_bunch;
  logic [63:0] planned;
  logic [3:0]  distance;
  logic        settled;
  logic        open;
  logic        final_part;
  logic        cut_here;
  logic        advance;

  // BIN CLEAR
  // When the bunch number steps to m, the bin of bunch m is cleared in the next cycle. The
  // first hit of bunch m enters the port registers at the edge after the clear, and the last
  // write of bunch m - 16 has been made by then even from a full write FIFO at LATE_WINDOW 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_bunch <= 4'd14;
    end else begin
      seen_bunch <= bunch;
    end
  end

  assign bin_clear = (bunch != seen_bunch);
  assign bin_clear_bin = bunch;

  // START CONDITION
  // Bin b is closed from the core edge at which n reaches b + LATE_WINDOW + 1, the edge at which
  // its last hits enter the port registers. The search of c plans its jobs once bin c is
  // closed, the deadline of c has not passed, and no x hit of c - 1 or c is still on its way
  // to the array. u and v hits of those bins may still wait: their buckets count as filled,
  // and the scheduler tests a pair only once its hits are in. Its work on bin c + 1 waits until c + 1 is closed and no x hit of c + 1 is
  // waiting: only then does it plan its last job, so that an early x hit of c + 1 that arrives
  // late still gets its job. The scheduler tests the pairs and x hits of c + 1 only once c + 1
  // is closed and nothing of it is waiting. At LATE_WINDOW 0 the bin of c + 1 is the one that
  // is cleared for reuse in the cycle after n reaches c + 1, so the search does not plan in
  // that cycle, when the bin's flags are those of the bunch before.
  assign bin_below = search_bin - 4'd1;
  assign bin_above = search_bin + 4'd1;
  assign distance = bunch - search_bin;
  assign settled = !(bin_clear && (bin_clear_bin == bin_above));
  assign open = (distance >= cfg_late_window + 4'd1) && (distance < cfg_latency) && settled
                && !x_pending[bin_below] && !x_pending[search_bin];
  assign above_closed = (distance >= cfg_late_window + 4'd2);
  assign final_part = above_closed && !x_pending[bin_above];
  assign cut_here = cut && (cut_bin == search_bin);

  // ACTIVE JOBS
  // Job kind * 16 + p is active when its x hits are present and one of its quadrants has both
  // buckets filled. A bucket counts as filled while hits of its plane and bin are still
  // waiting, and one of c + 1 also while its bin is open, so a late x hit keeps its side pair;
  // the test then finds the true fill. Jobs are planned kind by kind, those that need nothing of c + 1 first (early
  // x hits of c, late x hits of c - 1, then late x hits of c and early x hits of c + 1), so that
  // the tests that can go ahead are not held behind a job that waits for c + 1.
  logic [15:0] early_row;
  logic [15:0] late_row;
  logic [15:0] late_below_row;
  logic [15:0] early_above_row;
  logic [15:0] u_below;
  logic [15:0] u_centre;
  logic [15:0] u_above;
  logic [15:0] v_below;
  logic [15:0] v_centre;
  logic [15:0] v_above;
  logic [15:0] centre_pair;
  logic [15:0] side_below;
  logic [15:0] side_above;
  logic [63:0] active;
  logic [63:0] todo;
  logic [63:0] rest;
  logic [5:0]  pick;
  logic        found;

  assign early_row = x_early[{search_bin, 4'd0} +: 16];
  assign late_row = x_late[{search_bin, 4'd0} +: 16];
  assign late_below_row = x_late[{bin_below, 4'd0} +: 16];
  assign early_above_row = x_early[{bin_above, 4'd0} +: 16];
  assign u_rows[0] = u_nonzero[{bin_below, 4'd0} +: 16];
  assign u_rows[1] = u_nonzero[{search_bin, 4'd0} +: 16];
  assign u_rows[2] = u_nonzero[{bin_above, 4'd0} +: 16];
  assign v_rows[0] = v_nonzero[{bin_below, 4'd0} +: 16];
  assign v_rows[1] = v_nonzero[{search_bin, 4'd0} +: 16];
  assign v_rows[2] = v_nonzero[{bin_above, 4'd0} +: 16];
  assign u_below = u_rows[0] | {16{u_pending[bin_below]}};
  assign u_centre = u_rows[1] | {16{u_pending[search_bin]}};
  assign u_above = u_rows[2] | {16{u_pending[bin_above] || !above_closed}};
  assign v_below = v_rows[0] | {16{v_pending[bin_below]}};
  assign v_centre = v_rows[1] | {16{v_pending[search_bin]}};
  assign v_above = v_rows[2] | {16{v_pending[bin_above] || !above_closed}};

  assign centre_pair = u_centre & v_centre;
  assign side_below = (u_below & v_centre) | (u_centre & v_below);
  assign side_above = (u_above & v_centre) | (u_centre & v_above);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      active[p] = early_row[p] && (centre_pair[p] || side_below[p]);
      active[16 + p] = late_below_row[p] && centre_pair[p];
      active[32 + p] = late_row[p] && (centre_pair[p] || side_above[p]);
      active[48 + p] = early_above_row[p] && centre_pair[p];
    end
  end

  // NEXT JOB
  assign todo = active & ~planned;

  always_comb begin
    pick = '0;
    for (int k = 63; k >= 0; k--) begin
      if (todo[k]) begin
        pick = 6'(k);
      end
    end
  end

  assign found = (todo != '0);
  assign rest = todo & ~(64'd1 << pick);

  // Until the work on c + 1 may start, the search plans only the jobs that it has found. Once it
  // may, a search with no job left closes with an empty last job, which the scheduler folds into
  // the search's newest buffered job when it can.
  logic [1:0] pick_kind;

  always_comb begin
    case (pick[5:4])
      2'd0: pick_kind = KIND_EARLY;
      2'd1: pick_kind = KIND_BELOW;
      2'd2: pick_kind = KIND_LATE;
      default: pick_kind = KIND_ABOVE;
    endcase
  end

  assign job_valid = open && job_room && !cut_here && (found || final_part);
  assign job_bin = search_bin;
  assign job_position = pick[3:0];
  assign job_kind = pick_kind;
  assign job_empty = !found;
  assign job_last = final_part && (rest == '0);
  assign job_side = ((pick_kind == KIND_EARLY) && side_below[pick[3:0]])
                    || ((pick_kind == KIND_LATE) && side_above[pick[3:0]]);

  // SEARCH STATE
  // A cut search is left at once; its end marker comes from the tester.
  assign advance = (job_valid && job_last) || cut_here;

  assign above_x_written = !x_pending[bin_above];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_bin <= '0;
      planned <= '0;
    end else if (advance) begin
      search_bin <= search_bin + 4'd1;
      planned <= '0;
    end else if (job_valid) begin
      planned <= planned | (64'd1 << pick);
    end
  end

endmodule
