  // MERGE BURST
  // One bunch gives each sector one x hit whose centre u and v buckets hold
  // two u and three v hits, all six pairs accepted: 24 triplets that fit the
  // sectors' output FIFOs while the derandomizer is empty, so every one must
  // leave. The v hits take three bunches of the link and are sent up to two
  // bunches late, inside LATE_WINDOW 5.
  task automatic test_merge_burst();
    int status[STATUS_COUNT];
    longint burst[$];
    start_scenario("one bunch of six triplets in every sector", {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                   {5, 11, 4}, 0);
    for (int round = 0; round < 2; round++) begin
      planned_hit_t plan[$];
      longint bunch;
      bunch = trig_abs + 2;
      for (int sector = 0; sector < 4; sector++) begin
        int base;
        int fine;
        base = 512 * sector + 32 * (4 + 6 * round + sector);
        fine = (round == 0) ? 8 : 24;
        plan.push_back(stim.make_hit(PLANE_X, base + 16, int'(bunch), fine, int'(bunch), sector));
        for (int i = 0; i < 2; i++) plan.push_back(stim.make_hit(PLANE_U, base + 14 + 2 * i, int'(bunch), fine));
        for (int i = 0; i < 3; i++) plan.push_back(stim.make_hit(PLANE_V, base + 15 + i, int'(bunch), fine));
        expect_case($sformatf("six triplets of one x hit in sector %0d", sector), base + 16, bunch);
      end
      put_plan(plan);
      burst.push_back(bunch);
      wait_bunches(model.latency + model.late_window + 10);
    end
    end_scenario(status);

    foreach (burst[i]) begin
      int bunch;
      int arrived;
      bunch = internal_of(burst[i]);
      arrived = model.received_in_bunch.exists(bunch) ? model.received_in_bunch[bunch] : 0;
      $display("  internal bunch %0d: %0d of 24 triplets left, frame %0d", bunch, arrived,
               model.frame_seen.exists(bunch) ? model.frame_seen[bunch] : -1);
      if (arrived != 24) fail($sformatf("%0d of the 24 triplets of internal bunch %0d left, expected all", arrived, bunch));
    end
    if (status[STAT_DERAND_DROP] != 0)
      fail($sformatf("DERAND_DROP is %0d after bursts that fit the sectors' output FIFOs", status[STAT_DERAND_DROP]));
    check_intent();
  endtask

  // ONE SECTOR A BUNCH
  // Every second bunch b one sector in turn gets an early x hit with four u
  // and four v hits at its position in b and four of each in b - 1, all 64
  // pairs accepted: 48 triplets in bunch b and 16 in b - 1, about 32 a bunch,
  // and no bunch has triplets in two sectors. The position moves with each
  // event, so no payload comes back within 100 bunches and a triplet labelled
  // with another bunch's number matches no expected one.
  task automatic test_merge_lag();
    int status[STATUS_COUNT];
    longint first;
    int turns;
    int order_errors;
    int last_bunch;
    start_scenario("sustained excess from one sector a bunch", {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                   {2, 12, 6}, 0);
    // Each sector's builder gets 64 pairs every eight bunches, as many as it
    // takes, so searches may be cut behind its backlog, which the model does not time.
    model.derand_doubt = 1;
    model.overload_every_sector = 1;
    model.overload_from = internal;
    model.overload_until = internal + 120;
    turns = 48;
    first = trig_abs + 3;
    for (int turn = 0; turn < turns; turn++) begin
      planned_hit_t plan[$];
      longint bunch;
      int base;
      bunch = first + 2 * turn;
      while (trig_abs + 1 < bunch - 1) wait_bunch();
      base = 512 * (turn % 4) + 32 * (1 + (turn / 4) % 14);
      plan.push_back(stim.make_hit(PLANE_X, base + 15, int'(bunch), 4 + turn % 8, int'(bunch), 0));
      for (int rel = -1; rel <= 0; rel++)
        for (int i = 0; i < 4; i++) begin
          plan.push_back(stim.make_hit(PLANE_U, base + 13 + i, int'(bunch) + rel, 12, int'(bunch) + rel, i));
          plan.push_back(stim.make_hit(PLANE_V, base + 15 + i, int'(bunch) + rel, 12, int'(bunch) + rel, i));
        end
      put_plan(plan);
    end
    wait_bunches(4);
    end_scenario(status);

    // bunch order, and every triplet under its own bunch's number
    order_errors = 0;
    last_bunch = -1;
    foreach (model.matched[i]) begin
      if (model.matched[i].matched_bunch < last_bunch) begin
        order_errors++;
        if (order_errors <= 5)
          fail($sformatf("triplet %h of internal bunch %0d left after one of internal bunch %0d", model.matched[i].data,
                         model.matched[i].matched_bunch, last_bunch));
      end else last_bunch = model.matched[i].matched_bunch;
    end
    $display("  %0d triplets left, %0d under their own bunch's number, %0d out of bunch order", model.triplets_received,
             model.matched.size(), order_errors);
    if (model.matched.size() != model.triplets_received)
      fail($sformatf("%0d triplets left that the model could not place under their own bunch's number",
                     model.triplets_received - model.matched.size()));
    if (status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP] == 0) fail("bench: the excess was never dropped");
    check_acceptance(status);
  endtask

  // DROP COUNT
  // For 300 bunches each sector gets one x hit a bunch at one position, with
  // a u and a v hit there in every bunch, while trk_ready is 0: about 16
  // accepted triplets a bunch against the port's four, so the sectors' output
  // FIFOs and the derandomizer overflow. After 20 quiet bunches and a drain,
  // every triplet that a frame counted has left or is in TRIPLET_DROP or
  // DERAND_DROP, and DERAND_DROP no longer moves.
  task automatic test_drop_count();
    int status[STATUS_COUNT];
    int position[4] = '{5, 9, 2, 12};
    int drops_first;
    int drops_later;
    int idle;
    start_scenario("flood with trk_ready low, then a drain", {REG_TOLERANCE, REG_EDGE_WINDOW}, {63, 0}, 0);
    model.derand_doubt = 1;
    stall_from = core_edge;
    stall_to = 1 << 40;
    for (int b = 0; b < 300; b++) begin
      planned_hit_t plan[$];
      int bunch;
      bunch = int'(trig_abs + 1);
      for (int sector = 0; sector < 4; sector++) begin
        int base;
        base = 512 * sector + 32 * position[sector];
        plan.push_back(stim.make_hit(PLANE_X, base + 16, bunch, $urandom_range(31, 0), bunch, sector));
        plan.push_back(stim.make_hit(PLANE_U, base + $urandom_range(31, 0), bunch, $urandom_range(31, 0), bunch, sector));
        plan.push_back(stim.make_hit(PLANE_V, base + $urandom_range(31, 0), bunch, $urandom_range(31, 0), bunch, sector));
      end
      put_plan(plan);
      wait_bunch();
    end
    stall_to = core_edge + 1;
    wait_bunches(20);

    // drained once trk_valid has stayed low for 64 core cycles
    idle = 0;
    for (int i = 0; i < 20000 && idle < 64; i++) begin
      @(posedge clk_core);
      idle = (trk_valid === 1'b1) ? 0 : idle + 1;
    end
    if (idle < 64) fail("bench: the derandomizer did not drain");
    ring_read(REG_STATUS + STAT_DERAND_DROP, drops_first);
    repeat (1500) @(posedge clk_core);
    ring_read(REG_STATUS + STAT_DERAND_DROP, drops_later);
    $display("  DERAND_DROP %0d after the drain, %0d 1,500 core cycles later", drops_first, drops_later);
    if (drops_later != drops_first) fail($sformatf("DERAND_DROP rose from %0d to %0d after the last triplet had left", drops_first, drops_later));

    // The sectors' output FIFOs drop at this load, which the model does not time.
    model.status_max[STAT_TRIPLET_DROP] = 65535;
    end_scenario(status);
    check_acceptance(status);
  endtask

  // REALIGNMENT THAT SKIPS EDGE 4
  // The trigger link moves by two core cycles, so the clk_bx pulse that is
  // committed when the next bx_bcr rise is seen falls 2 core cycles into the
  // rise bunch, after the rise, and the next pulse on edge 8. The bunch that
  // the committed pulse starts is new bunch 0. A triplet stamped 0 is sent as
  // word 0 at the clk_hit edge 6 core cycles into the rise bunch and one
  // stamped 1 at edge 10.
  task automatic test_realign_numbering();
    int status[STATUS_COUNT];
    for (int late_window = 1; late_window <= 5; late_window++) begin
      planned_hit_t plan[$];
      longint rise;
      longint rise_start;
      int zero;
      int stamped[2];
      start_scenario($sformatf("realignment that skips edge 4 at LATE_WINDOW %0d", late_window),
                     {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE}, {late_window, 12, 20}, 0);
      frame_trace = 1;
      wait_bunches(4);
      repeat (3) @(posedge clk_core);
      #(period_ns / 8.0);
      trig_phase = (trig_phase + 2) % 4;
      wait_bunches(4);

      rise = trig_abs + 1;
      rise_start = edge_of_bunch(rise);
      bcr_request = 1;
      for (int k = 0; k < 2; k++) begin
        stamped[k] = stim.track(plan, 1 + k, 6 + 3 * k, 2, int'(rise + 1 + k), 12, int'(rise + 1 + k), 12,
                                int'(rise + 1 + k), 12);
        foreach (plan[i]) plan[i].slot = 2;
        put_plan(plan);
      end
      wait_bunches(3);

      zero = -1;
      foreach (pulse_edge[i]) if (pulse_edge[i] == rise_start + 2) zero = i;
      if (zero < 0) fail($sformatf("bench: no clk_bx pulse 2 core cycles into the rise bunch (edge %0d)", rise_start + 2));
      for (int k = 0; k < 2; k++)
        expect_case($sformatf("triplet stamped %0d after the realignment", k), stamped[k], internal0_abs + zero + k);
      end_scenario(status);

      for (int k = 0; k < 2 && zero >= 0; k++) begin
        int field;
        field = -1;
        foreach (model.matched[j])
          if (model.matched[j].data[31:21] == 11'(stamped[k])) field = model.matched[j].data[47:38];
        $display("  stamp %0d: internal bunch %0d, triplet bunch field %0d, frame %h", k, zero + k,
                 field, frame_word.exists(zero + k) ? frame_word[zero + k] : 16'hxxxx);
        if (field != k) fail($sformatf("the triplet stamped %0d did not leave with bunch field %0d", k, k));
        if (!frame_word.exists(zero + k) || frame_word[zero + k] !== {8'(k), 8'd1})
          fail($sformatf("frame of internal bunch %0d is %h, expected bunch %0d and count 1", zero + k,
                         frame_word.exists(zero + k) ? frame_word[zero + k] : 16'hxxxx, k));
      end
      check_intent();
      frame_trace = 0;
      frame_word.delete();
      traced_hit.delete();
    end
  endtask

  // RING STREAM ACROSS RST_N
  // Packets follow each other with no gap: an own read of TOLERANCE, a read,
  // a write and a read for the node five hops on, so that one of the node's
  // two buffers takes the own read and the forwarded write in turn. rst_n is
  // held low for 2 to 3 us in steps of 10 ns, which moves its release over a
  // whole microsecond of the stream. No own write is sent, so no register may
  // change, and an own read answers its value, or 0 up to 1 us after the
  // release while it may wait behind the exchange that the reset left open.
  bit ring_stream_on = 0;
  longint ring_stream_first = 0;

  task automatic ring_stream();
    ring_stream_first = ring_edge + 1;
    while (ring_stream_on) begin
      if (ring_tx.size() < 20) begin
        ring_send({2'b10, 6'd0}, REG_TOLERANCE, $urandom_range(65535, 0));
        ring_send({2'b10, 6'd5}, REG_SCALE_X, $urandom_range(65535, 0));
        ring_send({2'b01, 6'd5}, REG_SCALE_X, 'h03FF);
        ring_send({2'b10, 6'd5}, REG_SCALE_X, $urandom_range(65535, 0));
      end
      @(posedge clk_ring);
    end
  endtask

  task automatic test_ring_after_reset();
    int status[STATUS_COUNT];
    int value;
    int failed_steps;
    start_scenario("gapless ring stream across rst_n", no_config, no_config, 0, -1, 0);
    failed_steps = 0;
    for (int step = 0; step <= 25; step++) begin
      realtime group_start;
      int errors_before;
      errors_before = bench_errors;
      printed = 18;                   // two messages for each reset length
      ring_stream_on = 1;
      fork
        ring_stream();
      join_none
      repeat (12) @(posedge clk_ring);

      // the group of four packets starts at a fixed ring edge
      while ((ring_edge - ring_stream_first) % 20 != 0) @(posedge clk_ring);
      group_start = $realtime;
      #(150.0);
      assert_core_reset();
      #(2000.0 + 40.0 * step);
      release_core_reset();
      own_read_zero_until = $realtime + 1000.0;
      #(2500.0);
      ring_stream_on = 0;
      ring_idle();

      ring_read(REG_TOLERANCE, value);
      ring_read(REG_SCALE_X, value);
      if (bench_errors > errors_before) begin
        failed_steps++;
        $display("  rst_n low for %0d ns: %0d errors", 2000 + 40 * step, bench_errors - errors_before);
      end
    end
    $display("  %0d of 26 reset lengths gave errors", failed_steps);
    end_scenario(status);
  endtask

  // RESETS DURING A RING ACCESS
  // ring_rst_n asserts in every core cycle of a write's crossing into the
  // core, and rst_n in every core cycle from a read's last byte until its
  // answer is loaded. A probe that make bench binds into the top checks that
  // the held access does not change while the core may take it, and the
  // read data while the ring may load it.
  task automatic test_reset_mid_access();
    int status[STATUS_COUNT];
    int value;
    realtime start;
    start_scenario("resets asserted during ring accesses", {REG_TOLERANCE}, {45}, 0);

    for (int k = -2; k <= 14; k++) begin
      int data;
      data = $urandom_range(62, 1);
      if (data == regs.walk[stim.reserved_tot]) data++;
      ring_write_now(REG_WALK + stim.reserved_tot, data, start);
      #(start + 5 * ring_period_ns + (k + 0.3) * period_ns - $realtime);
      assert_ring_reset();
      #(300.0);
      release_ring_reset();
      ring_read(REG_WALK + stim.reserved_tot, value);
    end

    for (int k = 0; k <= 48; k++) begin
      ring_write(REG_TOLERANCE, 45);
      ring_idle();
      @(posedge clk_ring);
      start = $realtime;
      void'(ring_read_start(REG_TOLERANCE));
      #(start + 5 * ring_period_ns + (k + 0.3) * period_ns - $realtime);
      pulse_resets(1, 0);
      #(1200.0);
      ring_idle();
    end
    ring_read(REG_TOLERANCE, value);
    end_scenario(status);

    $display("  ring_rst_n met an open request %0d times, rst_n met an open answer %0d times", held_resets, answer_resets);
    if (handshake_probes == 1) begin
      if (held_resets == 0) fail("bench: ring_rst_n never met a request that the core could take");
      if (answer_resets == 0) fail("bench: rst_n never met an answer that the ring could load");
    end else if (handshake_probes > 1) fail($sformatf("ring handshake probe bound %0d times, not once", handshake_probes));
    else if ($test$plusargs("handshake_probe")) fail("+handshake_probe given, but the bench was built without the probe");
    else $display("  held access and read data not watched: the bench was built without the ring handshake probe");
  endtask
