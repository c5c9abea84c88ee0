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
  output logic         above_closed_early,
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
  logic        bunch_stepped;
  logic [63:0] planned;
  logic [3:0]  distance;
  logic        settled;
  logic        open;
  logic        above_closed;
  logic        final_part;
  logic [15:0] bin_pending;
  logic        cut_here;
  logic        advance;

  // BIN CLEAR
  // When the bunch number steps to m, the bin of bunch m is cleared in the next cycle. The
  // first hit of bunch m reaches the sector a bunch later, and the last write of bunch
  // m - 16 has been made by then even from a full write FIFO at LATE_WINDOW 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_bunch <= 4'd14;
      bunch_stepped <= 1'b0;
    end else begin
      seen_bunch <= bunch;
      bunch_stepped <= bin_clear;
    end
  end

  assign bin_clear = (bunch != seen_bunch);
  assign bin_clear_bin = bunch;

  // START CONDITION
  // Bin b is closed from the second core edge after n reaches b + LATE_WINDOW + 1, when its
  // last hits are in the port registers. The search of c plans its jobs once bin c is closed,
  // the deadline of c has not passed, and no hit of c - 1 or c is still on its way to the
  // arrays. Its work on bin c + 1 waits until c + 1 is closed and no x hit of c + 1 is waiting:
  // only then does it plan its last job, so that an early x hit of c + 1 that arrives late
  // still gets its job, and only then may the scheduler look up pairs of c + 1 and read the x
  // hits of c + 1 for the search's jobs.
  assign bin_below = search_bin - 4'd1;
  assign bin_above = search_bin + 4'd1;
  assign distance = bunch - search_bin;
  assign settled = !bin_clear && !bunch_stepped;
  assign bin_pending = x_pending | u_pending | v_pending;
  assign open = (distance >= cfg_late_window + 4'd1) && ({1'b0, distance} <= {1'b0, cfg_latency} + 5'd1)
                && ((distance != cfg_late_window + 4'd1) || settled)
                && !bin_pending[bin_below] && !bin_pending[search_bin];
  assign above_closed = (distance >= cfg_late_window + 4'd2) && ((distance != cfg_late_window + 4'd2) || settled);
  assign final_part = above_closed && !x_pending[bin_above];
  assign cut_here = cut && (cut_bin == search_bin);

  // ACTIVE JOBS
  // Job kind * 16 + p is active when its x hits are present and one of its quadrants has both
  // buckets filled. A bucket of c + 1 counts as filled while its bin is open or hits of its
  // plane and bin are still waiting, so a late x hit keeps its side pair; the read then finds
  // the true fill. Jobs are planned kind by kind, those that need nothing of c + 1 first (early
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
  assign u_below = u_nonzero[{bin_below, 4'd0} +: 16];
  assign u_centre = u_nonzero[{search_bin, 4'd0} +: 16];
  assign u_above = u_nonzero[{bin_above, 4'd0} +: 16] | {16{u_pending[bin_above] || !above_closed}};
  assign v_below = v_nonzero[{bin_below, 4'd0} +: 16];
  assign v_centre = v_nonzero[{search_bin, 4'd0} +: 16];
  assign v_above = v_nonzero[{bin_above, 4'd0} +: 16] | {16{v_pending[bin_above] || !above_closed}};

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

  // The scheduler takes the closing of c + 1 from a register that is formed a cycle ahead, so
  // that its lookups see it in the same cycle as the sequencer. A bin at distance
  // LATE_WINDOW + 2 closes in the cycle after the one in which the step was seen, and a bunch
  // step at the next edge only moves a bin further. After the search moves on, the register
  // starts again from the new bin's next cycle; the jobs of a bin that the search has left are
  // free anyway. The x hits of c + 1 are judged in the cycle itself, since the last of them
  // enter the port registers at the closing edge. Distance 15 lies past every deadline and
  // wraps to 0 at the next step, so it is left out of the forecast.
  logic above_closed_next;

  assign above_closed_next = ((distance >= cfg_late_window + 4'd3) && (distance <= 4'd14))
                             || ((distance == cfg_late_window + 4'd2) && (settled || bunch_stepped));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_closed_early <= 1'b0;
    end else begin
      above_closed_early <= above_closed_next && !advance;
    end
  end

  assign above_x_written = !x_pending[bin_above];

  // The forecast holds but in the cycle after LATE_WINDOW is rewritten.
  logic [3:0] seen_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_window <= 4'd0;
    end else begin
      seen_window <= cfg_late_window;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(above_closed_early && !above_closed && (seen_window == cfg_late_window)));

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
