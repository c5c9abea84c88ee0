// Load of the busiest sector: array slots, tester steps, builder picks and search ends.
// Built by tb/tb.mk for make bench-load alone, bound into the sector of cfg_sector 1. It prints
// one LOAD line per eight bunches and one SEARCH_END line per search that ends uncut, with the
// core cycles from the core edge at which n reaches c + LATE_WINDOW + 2 (the edge that lets the
// search's work on c + 1 start) to the end of the search, and the search's pair tests.
module sector_load_probe (
  input logic       clk_core,
  input logic       clk_bx,
  input logic [1:0] sector_number,
  input logic [3:0] bunch,
  input logic [3:0] late_window,
  input logic [3:0] tester_bin,
  input logic       close_search,
  input logic       cut,
  input logic       step,
  input logic       any_task,
  input logic       held,
  input logic       pick,
  input logic [2:0] reads,
  input logic [2:0] writes
);

  int slots_read [3];
  int slots_written [3];
  int steps = 0;
  int holds = 0;
  int picks = 0;
  int bunches = 0;
  int cycle_in_bunch = 0;
  int tests_in_search = 0;
  logic [3:0] seen_bunch = '0;

  always @(posedge clk_core) begin
    if (bunch != seen_bunch) cycle_in_bunch = 0;
    else cycle_in_bunch++;
    seen_bunch = bunch;
    if (sector_number == 2'd1) begin
      for (int p = 0; p < 3; p++) begin
        slots_read[p] += int'(reads[p]);
        slots_written[p] += int'(writes[p]);
      end
      steps += int'(step);
      holds += int'(held);
      picks += int'(pick);
      tests_in_search += int'(step && any_task);
      if (close_search) begin
        if (!cut)
          $display("SEARCH_END %0d %0d", (int'(4'(bunch - tester_bin)) - int'(late_window) - 2) * 4 + cycle_in_bunch,
                   tests_in_search);
        tests_in_search = 0;
      end
    end
  end

  always @(posedge clk_bx) begin
    if (sector_number == 2'd1) begin
      bunches++;
      if (bunches % 8 == 0) begin
        $display("LOAD x %0d %0d u %0d %0d v %0d %0d steps %0d holds %0d picks %0d cycles 32",
                 slots_read[0], slots_written[0], slots_read[1], slots_written[1], slots_read[2], slots_written[2],
                 steps, holds, picks);
        slots_read = '{0, 0, 0};
        slots_written = '{0, 0, 0};
        steps = 0;
        holds = 0;
        picks = 0;
      end
    end
  end

endmodule

bind sector sector_load_probe u_sector_load_probe (
  .clk_core     (clk_core),
  .clk_bx       (clk_bx),
  .sector_number(sector_number),
  .bunch        (bunch),
  .late_window  (late_window),
  .tester_bin   (u_scheduler.tester_bin),
  .close_search (u_scheduler.close_search),
  .cut          (cut),
  .step         (u_scheduler.step),
  .any_task     (u_scheduler.any_task),
  .held         (hold && test_valid),
  .pick         (u_builder.pick_pair),
  .reads        ({v_read, u_read, x_read}),
  .writes       ({u_writer_v.write_go, u_writer_u.write_go, u_writer_x.write_go})
);
