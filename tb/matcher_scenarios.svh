  // TRAFFIC
  bit traffic_stop = 0;
  bit traffic_done = 0;

  // Tracks in `count` different sectors of the next bunch, each sent up to
  // `max_delay` bunches late.
  task automatic plan_next_bunch(int count, int max_delay = 0, int noise = 2);
    planned_hit_t plan[$];
    int sector[4];
    matcher_stimulus::shuffle(sector);
    for (int i = 0; i < count && i < 4; i++)
      void'(stim.simple_track(plan, sector[i], $urandom_range(15, 0), int'(trig_abs + 1), noise,
                              $urandom_range(max_delay, 0)));
    put_plan(plan);
  endtask

  task automatic traffic(int bunches, int count, int max_delay = 0);
    traffic_done = 0;
    for (int b = 0; b < bunches && !traffic_stop; b++) begin
      plan_next_bunch(count, max_delay);
      wait_bunch();
    end
    traffic_done = 1;
  endtask

  task automatic background_traffic(int bunches, int count);
    traffic_stop = 0;
    traffic_done = 0;
    fork
      traffic(bunches, count);
    join_none
  endtask

  task automatic wait_traffic();
    while (!traffic_done) @(posedge clk_core);
    traffic_stop = 0;
  endtask

  // Four words per plane in every bunch, none able to reach the strips that
  // the ring is changing.
  task automatic full_rate(int bunches);
    planned_hit_t plan[$];
    for (int b = 0; b < bunches && !traffic_stop; b++) begin
      for (int plane = 0; plane < 3; plane++)
        for (int i = 0; i < 4; i++) begin
          planned_hit_t hit;
          hit = stim.noise_hit(plane, int'(trig_abs + 1), i);
          hit.slot = i;
          plan.push_back(hit);
        end
      put_plan(plan);
      wait_bunch();
    end
    traffic_done = 1;
  endtask

  // INTENT OF DIRECTED CASES
  // A case names the x strip of its track and the trigger bunch whose search
  // must find it (-1 when it must not be found). This checks the model too.
  typedef struct {
    string name;
    int x;
    longint bunch;
    longint near;
  } intent_t;

  intent_t intent[$];
  int drops_expected[STATUS_COUNT];

  // `bunch` is -1 for a case that must find nothing near bunch `near`.
  function automatic void expect_case(string name, int x, longint bunch, longint near = -1);
    if (x < 0) fail($sformatf("bench: case %s has no track", name));
    else intent.push_back('{name: name, x: x, bunch: bunch, near: (bunch >= 0) ? bunch : near});
  endfunction

  // A drop that the case must cause; the model counts it on its own.
  function automatic void expect_drop(int index);
    drops_expected[index]++;
  endfunction

  function automatic void check_intent();
    foreach (intent[i]) begin
      int where;
      bit received;
      bit sure;
      int centre;
      where = -1;
      received = 0;
      sure = 0;
      centre = internal_of(intent[i].near);
      for (int b = centre - 2; b <= centre + 2; b++)
        if (model.group_of.exists(b))
          foreach (model.group_of[b].triplet[j])
            if (model.group_of[b].triplet[j].payload[31:21] == 11'(intent[i].x) && where != centre) begin
              where = b;
              received = model.group_of[b].triplet[j].matched;
              sure = model.group_of[b].triplet[j].sure;
            end
      if (intent[i].bunch < 0 && where >= 0)
        fail($sformatf("case %s: model finds its triplet in internal bunch %0d, none expected", intent[i].name, where));
      if (intent[i].bunch >= 0 && where != centre)
        fail($sformatf("case %s: model puts its triplet in internal bunch %0d, expected %0d", intent[i].name, where, centre));
      if (intent[i].bunch >= 0 && sure && !received) fail($sformatf("case %s: triplet not received", intent[i].name));
    end
    for (int i = 0; i < STATUS_COUNT; i++)
      if (drops_expected[i] > model.status_min[i])
        fail($sformatf("cases expect %0d %s drops, the model only %0d", drops_expected[i], status_name(i), model.status_min[i]));
    $display("  %0d directed cases checked", intent.size());
    intent.delete();
    foreach (drops_expected[i]) drops_expected[i] = 0;
  endfunction

  // Ring write whose last byte the node takes exactly 5 ring periods after
  // the returned time.
  task automatic ring_write_now(int address, int data, output realtime start);
    while (ring_tx.size() > 0) @(posedge clk_ring);
    @(posedge clk_ring);
    start = $realtime;
    ring_write(address, data);
  endtask

  // Releases ring_rst_n between two ring edges and returns when the next byte
  // queued is the first that the node takes.
  task automatic release_ring_reset();
    @(posedge clk_ring);
    #(ring_period_ns / 2.0);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk_ring);
  endtask

  // WORKLOAD
  // The peak offers more triplets than the east port carries, so the model
  // leaves every triplet uncertain and the drop counters must account for
  // those that never arrive.
  task automatic test_workload();
    planned_hit_t plan[$];
    int last_position[4];
    int status[STATUS_COUNT];
    longint first;
    int bunches;
    longint window_edge;
    longint window_transfers;
    real rate;
    bunches = 300;
    start_scenario("workload at the peak input");
    model.derand_doubt = 1;
    first = trig_abs + 1;
    for (int b = 0; b < bunches; b++) begin
      stim.workload_bunch(plan, int'(trig_abs + 1), 3, last_position);
      put_plan(plan);
      wait_bunch();
      if (b == 40) begin
        window_edge = core_edge;
        window_transfers = transfers;
      end
    end

    // triplets delivered per bunch while the input runs at the peak
    rate = real'(transfers - window_transfers) * 4.0 / real'(core_edge - window_edge);
    $display("  %0d triplets delivered in %0d core cycles", transfers - window_transfers, core_edge - window_edge);
    end_scenario(status);
    model.check_drop_accounting(status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP]);
    $display("  triplets of bunches %0d to %0d matched: %0.3f a bunch", internal_of(first + 40),
             internal_of(first + bunches - 21), received_per_bunch(internal_of(first + 40), internal_of(first + bunches - 21)));
    $display("FIGURE triplets_per_bunch %0.3f", rate);
  endtask

  // BX_BCR IN MID-RUN
  task automatic test_bcr();
    planned_hit_t plan[$];
    int status[STATUS_COUNT];
    longint rise;
    planned_hit_t hit;
    start_scenario("bx_bcr in mid-run with late hits", {REG_LATE_WINDOW, REG_LATENCY}, {4, 10});
    frame_trace = $test$plusargs("frames");
    traffic(28, 2, 1);

    // rise in bunch `rise`; bunch rise + 1 is new bunch 0
    rise = trig_abs + 1;
    bcr_request = 1;
    for (int k = 0; k <= 9; k++) begin
      case (k)
        0: begin
          expect_case("old track sent late", stim.simple_track(plan, 0, 2, int'(rise), 2, 1), rise);
          expect_case("late x of the old bunch with new u and v",
                      stim.track(plan, 1, 5, 2, int'(rise), 24, int'(rise + 1), 10, int'(rise + 1), 12), rise + 1);
          expect_case("early x of new bunch 0 with old u and v",
                      stim.track(plan, 2, 7, 2, int'(rise + 1), 4, int'(rise), 20, int'(rise), 22), rise);
          expect_case("late old x, new u, old v",
                      stim.track(plan, 3, 9, 2, int'(rise), 20, int'(rise + 1), 3, int'(rise), 30), rise);
        end
        1: begin
          expect_case("old track two bunches late", stim.simple_track(plan, 0, 11, int'(rise - 1), 2, 2), rise - 1);
          expect_case("new track", stim.simple_track(plan, 3, 4, int'(rise + 1)), rise + 1);
          hit = stim.make_hit(PLANE_U, stim.centre_strip(PLANE_U, 1, 12), int'(rise - 6), 9, int'(rise + 1));
          plan.push_back(hit);
          expect_drop(STAT_OUT_OF_WINDOW);
        end
        2: begin
          expect_case("old track sent after new bunch 0", stim.simple_track(plan, 2, 13, int'(rise), 2, 2), rise);
          expect_case("new track sent late", stim.simple_track(plan, 1, 3, int'(rise + 2), 2, 1), rise + 2);
        end
        7: begin
          // old numbering no longer kept
          hit = stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, 2, 6), int'(rise + 7), 5, int'(rise + 7));
          hit.stamp = wrap1024(ext_of(rise) + 7);
          plan.push_back(hit);
          expect_drop(STAT_OUT_OF_WINDOW);
          void'(stim.simple_track(plan, 0, 6, int'(rise + 7)));
        end
        default: plan_next_bunch(2, 1);
      endcase
      put_plan(plan);
      wait_bunch();
    end
    traffic(20, 2, 1);
    end_scenario(status);
    if (frame_trace) print_frames(rise, status);
    frame_trace = 0;
    check_intent();

    start_scenario("external number wraps from 1023 to 0 without bx_bcr", {REG_LATE_WINDOW, REG_LATENCY}, {3, 8});
    external_wrap();
    traffic(20, 2, 1);
    end_scenario(status);
    check_intent();
  endtask

  // FRAMES AROUND THE BX_BCR
  // Bunch `rise` is the last of the old numbering. A late hit of the old numbering
  // carries an old stamp and is sent after that bunch.
  function automatic void print_frames(longint rise, int status[STATUS_COUNT]);
    int zero;
    int agree;
    int rows;
    zero = internal_of(rise + 1);
    agree = 0;
    rows = 0;
    $display("FRAMES new bunch 0 is internal bunch %0d; LATE_WINDOW %0d, LATENCY %0d", zero, model.late_window, model.latency);
    $display("FRAMES internal  number  old number  bx_frame  bunch  count  model bunch  count  verdict");
    for (int c = zero - 6; c <= zero + model.late_window + 4; c++) begin
      string old_number;
      string seen;
      string verdict;
      int expected_bunch;
      old_number = model.bunch_keep_old[c] ? $sformatf("%0d", model.bunch_external_old[c]) : "-";
      expected_bunch = model.bunch_external[c] & 255;
      if (!frame_word.exists(c)) begin
        seen = "    none           ";
        verdict = "no frame";
      end else begin
        seen = $sformatf("    %h  %5d  %5d", frame_word[c], frame_word[c][15:8], frame_word[c][7:0]);
        verdict = (frame_word[c][15:8] == 8'(expected_bunch) && frame_word[c][7:0] >= model.frame_min[c]
                   && frame_word[c][7:0] <= model.frame_max[c]) ? "agrees" : "differs";
      end
      rows++;
      if (verdict == "agrees") agree++;
      $display("FRAMES %8d  %6d  %10s  %s  %11d  %6s  %s", c, model.bunch_external[c], old_number, seen,
               expected_bunch, $sformatf("%0d..%0d", model.frame_min[c], model.frame_max[c]), verdict);
    end

    $display("FRAMES late hits of the old numbering");
    $display("FRAMES plane  strip  stamp  bunch  sent in bunch  age in old numbering  old numbering kept");
    foreach (traced_hit[i]) begin
      planned_hit_t hit;
      hit = traced_hit[i];
      if ((hit.bunch <= rise || hit.stamp != ext_of(hit.bunch)) && hit.send > rise)
        $display("FRAMES %5s  %5d  %5d  %5d  %13d  %20d  %18s", plane_name(hit.plane), hit.strip, hit.stamp,
                 internal_of(hit.bunch), internal_of(hit.send), wrap1024(ext_of(rise) + int'(hit.send - rise) - hit.stamp),
                 model.bunch_keep_old[internal_of(hit.send)] ? "yes" : "no");
    end

    $display("FRAMES directed cases");
    foreach (intent[i]) begin
      int bunch;
      string arrived;
      bunch = internal_of(intent[i].bunch);
      arrived = "no triplet";
      foreach (model.matched[j])
        if (model.matched[j].data[31:21] == 11'(intent[i].x) && model.matched[j].matched_bunch == bunch)
          arrived = $sformatf("trk_data bunch %0d", model.matched[j].data[47:38]);
      if (intent[i].bunch < 0) $display("FRAMES no triplet expected, %s: %s", arrived, intent[i].name);
      else $display("FRAMES internal bunch %0d, number %0d, %s: %s", bunch, model.bunch_external[bunch], arrived, intent[i].name);
    end
    $display("FRAMES %s %0d, model %0d to %0d", status_name(STAT_OUT_OF_WINDOW), status[STAT_OUT_OF_WINDOW],
             model.status_min[STAT_OUT_OF_WINDOW], model.status_max[STAT_OUT_OF_WINDOW]);
    $display("FRAMES %0d of %0d frames agree with the model; errors in this scenario %0d", agree, rows,
             bench_errors + model.errors - scenario_errors);
    frame_word.delete();
    traced_hit.delete();
  endfunction

  // Late hits from before the wrap are filed under the same numbering.
  task automatic external_wrap();
    planned_hit_t plan[$];
    longint zero;
    int x;
    while (ext_of(trig_abs + 1) != 1020) begin
      plan_next_bunch(1);
      wait_bunch();
    end
    zero = trig_abs + 5;
    $display("  external bunch 0 after the wrap is trigger bunch %0d", zero);
    wait_bunches(2);

    // bunches 1022 and 1023
    expect_case("track of bunch 1022", stim.simple_track(plan, 2, 3, int'(zero - 2)), zero - 2);
    put_plan(plan);
    wait_bunch();
    x = stim.track(plan, 3, 11, 2, int'(zero), 4, int'(zero - 1), 20, int'(zero - 1), 22);
    plan[$ - 1].send = int'(zero);
    plan[$].send = int'(zero);
    expect_case("early x of bunch 0 with u and v of bunch 1023 sent in bunch 0", x, zero - 1);
    put_plan(plan);
    wait_bunch();

    // bunch 0
    expect_case("track of bunch 1023 sent in bunch 0", stim.simple_track(plan, 0, 4, int'(zero - 1), 2, 1), zero - 1);
    expect_case("track of bunch 1022 sent in bunch 0", stim.simple_track(plan, 1, 6, int'(zero - 2), 2, 2), zero - 2);
    x = stim.track(plan, 2, 9, 2, int'(zero - 1), 24, int'(zero), 10, int'(zero), 12);
    plan[$ - 2].send = int'(zero);
    expect_case("late x of bunch 1023 with u and v of bunch 0", x, zero);
    put_plan(plan);
    wait_bunch();

    // bunch 1
    expect_case("track of bunch 1023 sent in bunch 1", stim.simple_track(plan, 1, 13, int'(zero - 1), 2, 2), zero - 1);
    plan.push_back(stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, 0, 8), int'(zero - 4), 11, int'(zero + 1)));
    expect_drop(STAT_OUT_OF_WINDOW);
    put_plan(plan);
    wait_bunches(2);
  endtask

  // DIVIDER ALIGNMENT
  task automatic test_align();
    int status[STATUS_COUNT];
    for (int phase = 0; phase < 4; phase++) begin
      start_scenario($sformatf("alignment after a reset released %0d core cycles into a trigger bunch", phase),
                     no_config, no_config, phase == 0, phase);
      traffic(12, 3, 0);
      end_scenario(status);
    end

    start_scenario("trigger link moved by one, two and three core cycles");
    traffic(10, 3, 0);
    for (int shift = 1; shift <= 3; shift++) begin
      int pulses_before;
      wait_bunches(2);
      repeat (3) @(posedge clk_core);
      #(period_ns / 8.0);
      trig_phase = (trig_phase + shift) % 4;
      $display("  trigger link moved by %0d core cycles at edge %0d", shift, core_edge);
      wait_bunches(3);
      bcr_request = 1;
      pulses_before = internal;
      wait_bunches(3);
      if (realign || dut_phase != trig_phase) fail("bench: realignment did not complete");
      traffic(10, 3, 0);
    end
    end_scenario(status);
  endtask

  // RESETS
  // The first certain hit edge after the hit domain leaves reset is the first
  // of internal bunch 1; words of bunch 0 may meet a skipped clk_hit edge.
  task automatic align_with_first_hits();
    planned_hit_t plan[$];
    longint rise;
    garbage_until = core_edge + 8;
    wait_bunches(3);
    bcr_request = 1;
    rise = trig_abs + 1;
    void'(stim.track(plan, 0, 3, 2, int'(rise + 1), 9, int'(rise + 1), 9, int'(rise + 1), 9));
    foreach (plan[i]) plan[i].slot = 0;
    put_plan(plan);
    expect_case("first hit word of internal bunch 1",
                stim.track(plan, 1, 4, 2, int'(rise + 2), 9, int'(rise + 2), 9, int'(rise + 2), 9), rise + 2);
    foreach (plan[i]) plan[i].slot = 0;
    put_plan(plan);
    for (int i = 0; i < 100 && !(dut_aligned && internal >= 1); i++) @(posedge clk_core);
    if (!dut_aligned) fail("bench: no alignment after bx_bcr");
    #(period_ns / 8.0);
  endtask

  // Hits offered in trigger bunches `first` to `last` while the hit domain is
  // in reset, none of which may be taken: a track at the link's stamp, an x, u
  // and v hit 100 bunches old and a track at stamp 0, in slots 0, 1 and 2 of
  // each plane. Slots are fixed, so no word slips into a later bunch, and bunch
  // `last` keeps only its first `last_slots` slots.
  int words_in_reset = 0;

  task automatic offer_in_reset(longint first, longint last, int last_slots = 4);
    planned_hit_t plan[$];
    for (longint bunch = first; bunch <= last; bunch++) begin
      int sector;
      int link_hits;
      int next_slot[3];
      sector = $urandom_range(3, 0);
      void'(stim.simple_track(plan, sector, $urandom_range(15, 0), int'(bunch)));
      for (int plane = 0; plane < 3; plane++) begin
        planned_hit_t hit;
        hit = stim.noise_hit(plane, int'(bunch), (sector + 2) % 4);
        hit.stamp = wrap1024(ext_of(bunch) - 100);
        plan.push_back(hit);
      end
      link_hits = plan.size();
      void'(stim.simple_track(plan, (sector + 1) % 4, $urandom_range(15, 0), int'(bunch)));
      for (int i = link_hits; i < plan.size(); i++) plan[i].stamp = 0;
      next_slot = '{0, 0, 0};
      foreach (plan[i]) plan[i].slot = next_slot[plan[i].plane]++;
      if (bunch == last)
        for (int i = plan.size() - 1; i >= 0; i--) if (plan[i].slot >= last_slots) plan.delete(i);
      words_in_reset += plan.size();
      put_plan(plan);
    end
  endtask

  task automatic test_reset();
    int status[STATUS_COUNT];
    int value;
    int kept_strip;
    int kept_tot;
    realtime start;

    // rst_n alone
    start_scenario("rst_n alone in mid-traffic", {REG_TOLERANCE}, {11});
    kept_strip = $urandom_range(2047, 0);
    kept_tot = stim.walk_tot[0];
    ring_write(REG_OFFSET_V + kept_strip, 21);
    ring_idle();
    background_traffic(40, 2);
    wait_bunches(14);
    void'(ring_read_start(REG_TOLERANCE));
    repeat (6) @(posedge clk_ring);
    #($urandom_range(100, 0) * 1.0);
    traffic_stop = 1;

    // hits while rst_n is low, the last sampled 8 or more core cycles before the release
    assert_core_reset();
    offer_in_reset(trig_abs + 1, trig_abs + (int'(300.0 / period_ns) - 12) / 4);
    #(300.0);
    release_core_reset();

    // hits in the three bunches from the release
    offer_in_reset(trig_abs + 1, trig_abs + 3);
    garbage_until = core_edge + 60;
    wait_traffic();
    ring_read(REG_TOLERANCE, value);
    ring_read(REG_WALK + kept_tot, value);
    ring_read(REG_OFFSET_V + kept_strip, value);
    check_status(status);

    // The rise comes in the fourth bunch from here and internal bunch 0 starts
    // at the fifth. The words of that fourth bunch are sampled by edge 2 and
    // stay clear of the first clk_hit edge of internal bunch 0.
    offer_in_reset(trig_abs + 1, trig_abs + 4, 2);
    align_with_first_hits();
    traffic(12, 2, 0);
    end_scenario(status);
    check_intent();
    $display("  %0d hit words offered while the hit domain was in reset", words_in_reset);

    // ring_rst_n alone
    start_scenario("ring_rst_n alone in mid-traffic");
    background_traffic(60, 2);
    wait_bunches(10);
    ring_write_now(REG_WALK + stim.reserved_tot, 17, start);
    #(5 * ring_period_ns + 150.0 - ($realtime - start));
    assert_ring_reset();
    #(300.0);
    release_ring_reset();
    ring_write(REG_WALK + stim.reserved_tot - 1, 9);
    ring_read(REG_WALK + stim.reserved_tot - 1, value);
    ring_read(REG_WALK + stim.reserved_tot, value);
    $display("  write cut by ring_rst_n: WALK %0d reads %0d", stim.reserved_tot, value);

    // a packet whose first byte comes one ring edge early is not taken
    assert_ring_reset();
    #(300.0);
    @(posedge clk_ring);
    #(ring_period_ns / 2.0);
    ring_rst_n = 1'b1;
    @(posedge clk_ring);
    ring_write(REG_WALK + stim.reserved_tot - 2, 13);
    ring_tx.push_back('{data: 8'h00, valid: 1'b0, tag: 0});
    ring_read(REG_WALK + stim.reserved_tot - 2, value);
    wait_traffic();
    end_scenario(status);

    // both resets at their minimum length
    start_scenario("both resets together in mid-traffic");
    background_traffic(40, 2);
    wait_bunches(12);
    void'(ring_read_start(REG_TOLERANCE));
    #($urandom_range(400, 0) * 1.0);
    traffic_stop = 1;
    assert_core_reset();
    assert_ring_reset();
    #(300.0);
    release_core_reset();
    release_ring_reset();
    ring_write(REG_TOLERANCE, 12);
    ring_read(REG_TOLERANCE, value);
    wait_traffic();
    align_with_first_hits();
    traffic(12, 2, 0);
    end_scenario(status);
    check_intent();
  endtask

  // Resets released, or asserted, in every core cycle of a ring write's
  // crossing into the core. The write is applied whole or not at all.
  task automatic test_reset_sweep();
    int status[STATUS_COUNT];
    int value;
    int applied;
    int dropped;
    realtime start;
    realtime release_at;

    start_scenario("rst_n released across a ring write", no_config, no_config, 0);
    applied = 0;
    dropped = 0;
    for (int k = -4; k <= 34; k++) begin
      int data;
      data = {5'b0, 3'($urandom_range(7, 2)), 8'($urandom_range(200, 1))};
      if (data == regs.u_low[1]) data = data ^ 1;
      ring_write_now(REG_U_LOW + 2, data, start);
      release_at = start + 5 * ring_period_ns + (k + 0.3) * period_ns;
      #(release_at - 300.0 - $realtime);
      assert_core_reset();
      #(300.0);
      release_core_reset();
      ring_idle();
      ring_read(REG_U_LOW + 2, value);
      if (value == data) applied++;
      else dropped++;
    end
    $display("  rst_n sweep: %0d writes applied, %0d dropped", applied, dropped);

    applied = 0;
    dropped = 0;
    for (int k = -4; k <= 44; k++) begin
      int data;
      int old_value;
      old_value = regs.walk[stim.reserved_tot];
      data = $urandom_range(63, 0);
      if (data == old_value) data = data ^ 1;
      ring_write_now(REG_WALK + stim.reserved_tot, data, start);
      #(start + 5 * ring_period_ns + (k + 0.3) * period_ns - $realtime);
      assert_ring_reset();
      #(300.0);
      release_ring_reset();
      ring_write(REG_WALK + stim.reserved_tot - 1, k & 63);
      ring_read(REG_WALK + stim.reserved_tot - 1, value);
      ring_read(REG_WALK + stim.reserved_tot, value);
      if (value == data) applied++;
      else dropped++;
    end
    $display("  ring_rst_n sweep: %0d writes applied, %0d dropped", applied, dropped);
    end_scenario(status);
  endtask

  // RING
  task automatic test_ring();
    int status[STATUS_COUNT];
    int value;
    int address[$];
    int tag[$];
    int strip_x;
    int strip_u;
    int strip_v;
    int strip_masked;
    planned_hit_t plan[$];
    int certain_x[$];
    int waiting_x[$];
    longint late_a;
    longint late_c;

    start_scenario("register ring", no_config, no_config, 1, -1, 0);

    // every kind of register, before the first bx_bcr
    address = {REG_TOLERANCE, REG_SCALE_X, REG_SCALE_Y, REG_EDGE_WINDOW, REG_LATE_WINDOW, REG_LATENCY};
    for (int a = REG_U_LOW; a < REG_U_LOW + 16; a++) address.push_back(a);
    for (int i = 0; i < 3; i++) address.push_back(REG_WALK + $urandom_range(62, 0));
    for (int i = 0; i < 2; i++) begin
      address.push_back(REG_OFFSET_X + $urandom_range(2047, 0));
      address.push_back(REG_OFFSET_U + $urandom_range(2047, 0));
      address.push_back(REG_OFFSET_V + $urandom_range(2047, 0));
    end
    foreach (address[i]) begin
      int data;
      data = $urandom_range(65535, 0);
      if (address[i] == REG_LATE_WINDOW) data = (data & 'hFFF0) | $urandom_range(5, 0);
      if (address[i] == REG_LATENCY) data = (data & 'hFFF0) | $urandom_range(12, 11);
      ring_write(address[i], data);
    end
    foreach (address[i]) tag.push_back(ring_read_start(address[i]));
    foreach (tag[i]) ring_read_wait(tag[i], value);
    tag.delete();

    // unused addresses and read-only counters
    address = {'h0007, 'h000F, 'h0028, 'h0030, 'h00FF, 'h0140, 'h0FFF, 'h2800, 'h8000, 'hFFFF};
    foreach (address[i]) ring_write(address[i], 'hFFFF);
    for (int i = 0; i < STATUS_COUNT; i++) ring_write(REG_STATUS + i, 'hFFFF);
    foreach (address[i]) tag.push_back(ring_read_start(address[i]));
    foreach (tag[i]) ring_read_wait(tag[i], value);
    tag.delete();
    read_status(status);
    for (int i = 0; i < STATUS_COUNT; i++)
      if (status[i] != 0) fail($sformatf("%s reads %0d after a write to it", status_name(i), status[i]));
    ring_read(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL reads %0d while idle", value));

    // hop counts
    ring_write(REG_TOLERANCE, 9);
    ring_write(REG_TOLERANCE, 5, 3);
    ring_write(REG_TOLERANCE, 6, 63);
    ring_send({2'b10, 6'd1}, REG_TOLERANCE, 'h1234);
    ring_send({2'b10, 6'd2}, REG_SCALE_X, 'h0000);
    ring_send({2'b00, 6'd17}, 'hA5C3, 'h5A3C);
    ring_send({2'b00, 6'd0}, REG_TOLERANCE, 'h0001);
    ring_send({2'b11, 6'd5}, REG_TOLERANCE, 'h1234);
    ring_send({2'b11, 6'd0}, REG_SCALE_Y, 'h00FF);
    ring_read(REG_TOLERANCE, value);

    // gaps found_case packets
    for (int gap = 1; gap <= 4; gap++) begin
      ring_send({2'b01, 6'd0}, REG_TOLERANCE, 20 + gap, 0, gap);
      ring_tx.push_back('{data: 8'h00, valid: 1'b0, tag: 0});
    end
    ring_read(REG_TOLERANCE, value);
    if (value != 9) fail($sformatf("TOLERANCE reads %0d after packets with gaps, expected 9", value));

    // restore a configuration that the traffic below uses
    foreach (stim.avoid_strip[plane]) stim.avoid_strip[plane].delete();
    ring_write(REG_TOLERANCE, 8);
    ring_write(REG_SCALE_X, 512);
    ring_write(REG_SCALE_Y, 16);
    ring_write(REG_EDGE_WINDOW, 8);
    ring_write(REG_LATE_WINDOW, 2);
    ring_write(REG_LATENCY, 8);
    for (int k = 0; k < 4; k++) begin
      ring_write(REG_U_LOW + 2 * k, matcher_registers::default_low(k));
      ring_write(REG_U_HIGH + 2 * k, matcher_registers::default_high(k));
      ring_write(REG_V_LOW + 2 * k, matcher_registers::default_low(k));
      ring_write(REG_V_HIGH + 2 * k, matcher_registers::default_high(k));
    end
    ring_idle();
    align();
    wait_bunches(4);

    // offset accesses while every lane reads its table in every core cycle
    strip_x = 512 * 1 + 32 * 6 + 10;
    strip_u = 512 * 2 + 32 * 9 + 12;
    strip_v = 512 * 3 + 32 * 4 + 20;
    strip_masked = 512 * 0 + 32 * 3 + 7;
    stim.avoid_strip[PLANE_X][strip_x] = 1;
    stim.avoid_strip[PLANE_U][strip_u] = 1;
    stim.avoid_strip[PLANE_V][strip_v] = 1;
    stim.avoid_strip[PLANE_X][strip_masked] = 1;
    traffic_stop = 0;
    traffic_done = 0;
    fork
      full_rate(140);
    join_none
    wait_bunches(4);
    address = {REG_OFFSET_X + strip_x, REG_OFFSET_U + strip_u, REG_OFFSET_V + strip_v, REG_OFFSET_X + strip_masked};
    ring_write(address[0], 35);
    ring_write(address[1], 50);
    ring_write(address[2], 12);
    ring_write(address[3], 63);
    tag.push_back(ring_read_start(REG_OFFSET_U + strip_u + 1));
    tag.push_back(ring_read_start(address[0]));
    ring_read_wait(tag[0], value);
    ring_read_wait(tag[1], value);
    tag.delete();
    ring_idle();
    model.status_min[STAT_TABLE_DROP] += 6;
    traffic_stop = 1;
    wait_traffic();
    wait_bunches(3);

    // the written offsets act and the masked strip is dropped
    void'(put_strip_track(strip_x, -1, -1));
    wait_bunches(2);
    void'(put_strip_track(-1, strip_u, -1));
    wait_bunches(2);
    void'(put_strip_track(-1, -1, strip_v));
    wait_bunches(2);
    void'(put_strip_track(strip_masked, -1, -1));
    expect_drop(STAT_MASKED);
    end_scenario(status);
    check_intent();

    // table clear while hits flow
    start_scenario("table clear during full-rate input");
    stim.zero_offset_only = 1;
    traffic_stop = 0;
    traffic_done = 0;
    fork
      full_rate(140);
    join_none
    wait_bunches(4);
    ring_write(REG_CONTROL, 1);
    ring_read(REG_CONTROL, value);
    if (value != 1) fail($sformatf("CONTROL reads %0d during a clear, expected 1", value));
    traffic_stop = 1;
    wait_traffic();
    stim.zero_offset_only = 0;
    ring_read(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL reads %0d after a clear, expected 0", value));
    traffic(10, 2, 0);
    end_scenario(status);

    // The windows may be written whenever no hits are sent. Frames around the
    // change are not checked, since the counted bunch moves with LATENCY.
    start_scenario("late window and latency rewritten between hits, then late hits at the window's limit");
    traffic(10, 2, 0);
    wait_bunches(model.latency + model.late_window + 8);
    rewrite_windows(3, 11);
    wait_bunches(4);
    traffic(20, 2, 1);
    wait_bunches(model.latency + model.late_window + 8);
    rewrite_windows(5, 12);
    late_hits_at_window_limit(certain_x, waiting_x, late_a, late_c);
    end_scenario(status);
    check_late_hits(status, certain_x, waiting_x, late_a, late_c);
    check_intent();
  endtask

  task automatic rewrite_windows(int late_window, int latency);
    model.frames_from = 1 << 30;
    ring_write(REG_LATE_WINDOW, late_window);
    ring_write(REG_LATENCY, latency);
    ring_idle();
    model.capture_config();
    model.frames_from = internal + 16;
    $display("  LATE_WINDOW %0d and LATENCY %0d written by internal bunch %0d", model.late_window, model.latency, internal);
  endtask

  // A track through given strips, where -1 lets the generator choose.
  function automatic int put_strip_track(int x, int u, int v);
    planned_hit_t plan[$];
    int sector;
    int position;
    int bunch;
    int fine;
    int x_strip;
    bunch = int'(trig_abs + 1);
    fine = $urandom_range(31, 0);
    if (x >= 0) begin
      sector = x >> 9;
      position = (x >> 5) & 15;
    end else begin
      sector = ((u >= 0) ? u : v) >> 9;
      position = ((((u >= 0) ? u : v) >> 5) & 15);
    end
    for (int attempt = 0; attempt < 500; attempt++) begin
      int try_x;
      int try_u;
      int try_v;
      if (!stim.make_strips(sector, position, 2, try_x, try_u, try_v)) continue;
      if (x >= 0) try_x = x;
      if (u >= 0) try_u = u;
      if (v >= 0) try_v = v;
      if (u >= 0 && v < 0) try_v = stim.target_sum(try_x) - try_u + $urandom_range(4, 0) - 2;
      if (v >= 0 && u < 0) try_u = stim.target_sum(try_x) - try_v + $urandom_range(4, 0) - 2;
      if (x >= 0 && u < 0 && v < 0) try_v = stim.target_sum(try_x) - try_u;
      if (try_u + try_v - stim.target_sum(try_x) > 2 || try_u + try_v - stim.target_sum(try_x) < -2) continue;
      if (!in_bucket(PLANE_U, try_u, sector, position) || !in_bucket(PLANE_V, try_v, sector, position)) continue;
      plan.push_back(stim.make_hit(PLANE_X, try_x, bunch, fine));
      plan.push_back(stim.make_hit(PLANE_U, try_u, bunch, stim.fine_near(fine)));
      plan.push_back(stim.make_hit(PLANE_V, try_v, bunch, stim.fine_near(fine)));
      put_plan(plan);
      x_strip = try_x;
      if (regs.offset[PLANE_X][try_x] == 63) expect_case($sformatf("masked x strip %0d", try_x), try_x, -1, bunch);
      else expect_case($sformatf("track on strips %0d %0d %0d", try_x, try_u, try_v), try_x, bunch);
      return x_strip;
    end
    fail("bench: no track through the given strips");
    return -1;
  endfunction

  function automatic bit in_bucket(int plane, int strip, int sector, int position);
    int low;
    int high;
    stim.bucket_window(plane, sector, position, low, high);
    return strip >= low && strip <= high;
  endfunction

  // LATE HITS AT THE WINDOW'S LIMIT
  // Eight tracks of one bunch b lie at the odd positions of one sector. Their
  // x hits come in b or b + 1, their u and v hits two, three and four bunches late,
  // the last as late as LATE_WINDOW 5 lets them be filed, each on a position
  // edge and so written twice. Four edge hits of b + 1 go ahead of them, so
  // the late hits wait in backed-up write FIFOs, and the search of b waits
  // for them. Bin b is reused for b + 16, where each x strip comes again with
  // u and v partners six strips off: a late hit written into the reused bin
  // passes with a partner, and the triplet shows on trk_data and in the frame
  // of b + 16, where none is expected.
  //
  // In sector 1 the model knows the hits sent two and three bunches late for
  // certain, and their triplets must come out in bunch b. Those sent four
  // bunches late may be six bunches old when filed, so they are uncertain.
  // In sector 2 the searches of the five bins before b also take the arrays'
  // read slots while the late hits wait, so these are written later still and
  // the search of b can meet its deadline. The model does not time a search
  // that waits for hits in a write FIFO, so it leaves the searches of b - 1
  // to b + 1 there uncertain, and the x hits whose triplets are missing must
  // be found in the drop counters.
  function automatic bit edge_track(int sector, int position, output int x, output int u, output int v);
    int low;
    low = 512 * sector + 32 * position - 8;
    repeat (200) begin
      int residual;
      x = 512 * sector + 32 * position + $urandom_range(7, 0);
      u = low + $urandom_range(15, 0);
      residual = $urandom_range(4, 0) - 2;
      v = stim.target_sum(x) - u + residual;
      if (v >= low && v <= low + 15 && residual + 6 <= regs.tolerance && residual + 12 > regs.tolerance
          && stim.usable(PLANE_X, x) && stim.usable(PLANE_U, u) && stim.usable(PLANE_V, v)
          && stim.usable(PLANE_U, u + 6) && stim.usable(PLANE_V, v + 6)) return 1;
    end
    return 0;
  endfunction

  function automatic void late_tracks(ref planned_hit_t plan[$], ref int late_x[$], input int sector, longint b);
    // edge hits of b + 1 ahead of the late ones
    for (int i = 0; i < 4; i++) begin
      int boundary;
      boundary = 512 * sector + 32 * (2 + 2 * i);
      plan.push_back(stim.make_hit(PLANE_U, boundary - 3 + i, int'(b) + 1, 16, int'(b) + 1, i));
      plan.push_back(stim.make_hit(PLANE_V, boundary + 2 - i, int'(b) + 1, 16, int'(b) + 1, i));
    end

    for (int t = 0; t < 8; t++) begin
      int x;
      int u;
      int v;
      int fine;
      int late;
      late = (t < 4) ? 2 + t / 2 : 4;
      if (!edge_track(sector, 2 * t + 1, x, u, v)) begin
        fail($sformatf("bench: no edge track at position %0d of sector %0d", 2 * t + 1, sector));
        continue;
      end
      fine = $urandom_range(12, 2);
      plan.push_back(stim.make_hit(PLANE_X, x, int'(b), fine));
      plan.push_back(stim.make_hit(PLANE_U, u, int'(b), stim.fine_near(fine), int'(b) + late, (t < 4) ? t % 2 : t - 4));
      plan.push_back(stim.make_hit(PLANE_V, v, int'(b), stim.fine_near(fine), int'(b) + late, (t < 4) ? t % 2 : t - 4));
      if (late < 4) expect_case("late u and v behind backed-up write FIFOs", x, b);
      else expect_case("late u and v of the window's last bunch", x, b);
      late_x.push_back(x);

      // partners in the reused bin
      plan.push_back(stim.make_hit(PLANE_X, x, int'(b) + 16, 9, int'(b) + 16));
      plan.push_back(stim.make_hit(PLANE_U, u + 6, int'(b) + 16, 9, int'(b) + 16));
      plan.push_back(stim.make_hit(PLANE_V, v + 6, int'(b) + 16, 9, int'(b) + 16));
      expect_case("x hit of the reused bin with partners of a late hit", x, -1, b + 16);
    end
  endfunction

  // Where the triplets of the late tracks of internal bunch `bunch` came out.
  // Returns how many of those sent four bunches late arrived.
  function automatic int report_late_tracks(int sector, int bunch, int late_x[$]);
    int last_arrived;
    last_arrived = 0;
    foreach (late_x[t]) begin
      int arrived;
      bit sure;
      arrived = 0;
      sure = 0;
      foreach (model.matched[j])
        if (model.matched[j].matched_bunch == bunch && model.matched[j].data[31:21] == 11'(late_x[t])) arrived++;
      foreach (model.group_of[bunch].triplet[j])
        if (model.group_of[bunch].triplet[j].payload[31:21] == 11'(late_x[t])) sure = model.group_of[bunch].triplet[j].sure;
      $display("  sector %0d, u and v sent %0d bunches late: %s, %0d triplet%s in internal bunch %0d", sector,
               (t < 4) ? 2 + t / 2 : 4, sure ? "certain" : "uncertain", arrived, (arrived == 1) ? "" : "s", bunch);
      if (sector == 1 && t < 4 && !sure) fail($sformatf("bench: late track %0d of sector 1 is not certain", t));
      if (t >= 4 && arrived > 0) last_arrived++;
    end
    return last_arrived;
  endfunction

  task automatic late_hits_at_window_limit(ref int certain_x[$], ref int waiting_x[$], output longint a, output longint c);
    planned_hit_t plan[$];
    a = trig_abs + 2;
    late_tracks(plan, certain_x, 1, a);
    put_plan(plan);

    // sector 2: two tracks a bunch whose searches read while the late hits wait
    c = a + 11;
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 2; j++)
        expect_case("track searched while late hits wait",
                    stim.centre_track(plan, 2, (2 * i + 8 * j) % 16, int'(c) - 6 + i, $urandom_range(31, 0)), c - 6 + i);
    late_tracks(plan, waiting_x, 2, c);
    model.overload_sector = 2;
    model.overload_from = internal_of(c - 1);
    model.overload_until = internal_of(c + 1);
    put_plan(plan);
    while (trig_abs < c + 18) wait_bunch();
  endtask

  function automatic void check_late_hits(int status[STATUS_COUNT], int certain_x[$], int waiting_x[$], longint a,
                                          longint c);
    int accounted;
    int missing;
    if (report_late_tracks(1, internal_of(a), certain_x) == 0)
      fail("bench: no track of sector 1 whose u and v were sent four bunches late reached trk_data");
    void'(report_late_tracks(2, internal_of(c), waiting_x));

    // x hits without their triplet are counted where they were lost
    missing = model.missing_x_hits();
    accounted = status[STAT_OUT_OF_WINDOW] + status[STAT_WRITE_DROP] + status[STAT_BUCKET_FULL] + status[STAT_SEARCH_DROP]
              + status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP];
    $display("  x hits with missing triplets %0d, drops counted %0d", missing, accounted);
    if (missing > accounted) fail($sformatf("%0d x hits lost triplets, only %0d drops counted", missing, accounted));
  endfunction

  // SPLITS OVER TWO BUNCHES
  // Each case: x bunch and fine, u and v bunches (0 is b, 1 is b + 1), and the
  // bunch whose search finds it (-1 for none).
  task automatic split_cases();
    int x_rel[$];
    int x_fine[$];
    int u_rel[$];
    int u_fine[$];
    int v_rel[$];
    int v_fine[$];
    int found[$];
    string name[$];
    planned_hit_t plan[$];
    x_rel  = {0,  0,  0,  0,  1, 1,  1,  1, 0, 1,  0,  0,  1,  0};
    x_fine = {20, 20, 25, 30, 3, 8,  12, 0, 10, 20, 15, 16, 0, 15};
    u_rel  = {0,  1,  0,  1,  0, 0,  1,  1, 1, 0,  1,  1,  0,  0};
    u_fine = {18, 2,  26, 5,  28, 20, 4, 9, 3,  30, 2,  1,  31, 12};
    v_rel  = {0,  0,  1,  1,  0, 1,  0,  1, 1, 0,  0,  0,  0,  0};
    v_fine = {21, 27, 3,  7,  25, 2,  29, 6, 4,  27, 20, 19, 31, 14};
    found  = {0,  0,  0,  1,  0, 1,  1,  1, -1, -1, -1, 0,  0,  0};
    name   = {"x u v in b", "late x, u in b+1", "late x, v in b+1", "late x, u v in b+1",
              "early x in b+1, u v in b", "early x in b+1, v in b+1", "early x in b+1, u in b+1",
              "x u v in b+1", "early x, u v in b+1", "late x in b+1, u v in b", "early x, u in b+1",
              "x fine 16 is late", "x at b+1 fine 0, u v at b fine 31", "x fine 15, u v in b"};
    for (int first = 0; first < x_rel.size(); first += 4) begin
      longint bunch;
      bunch = trig_abs + 2;
      for (int i = first; i < first + 4 && i < x_rel.size(); i++) begin
        int x;
        int sector;
        sector = i - first;
        x = stim.track(plan, sector, $urandom_range(14, 1), 2, int'(bunch + x_rel[i]), x_fine[i],
                       int'(bunch + u_rel[i]), u_fine[i], int'(bunch + v_rel[i]), v_fine[i]);
        expect_case(name[i], x, (found[i] < 0) ? -1 : bunch + found[i], bunch);
      end
      put_plan(plan);
      wait_bunches(6);
    end
  endtask

  // Position-edge cases at the configured EDGE_WINDOW, and tolerance edges.
  task automatic edge_cases();
    planned_hit_t plan[$];
    int at_edge;
    int tolerance;
    at_edge = regs.edge_window;
    tolerance = regs.tolerance;
    for (int i = 0; i < 12; i++) begin
      int sector;
      int position;
      int base;
      int x;
      int u;
      int v;
      int plane;
      int bunch;
      bit found_case;
      bunch = int'(trig_abs + 2);
      sector = i % 4;
      position = $urandom_range(14, 1);
      base = 512 * sector + 32 * position;
      plane = (i % 2 == 0) ? PLANE_U : PLANE_V;
      found_case = (i % 3 != 2);
      x = base + ((i % 6 < 3) ? 6 : 25);
      if (i % 6 < 3) u = base - at_edge - (found_case ? 0 : 1);
      else u = base + 31 + at_edge + (found_case ? 0 : 1);
      v = stim.target_sum(x) - u + ((i % 4 == 1) ? tolerance : (i % 4 == 3) ? -tolerance : 0);
      if (plane == PLANE_V) begin
        int keep;
        keep = u;
        u = v;
        v = keep;
      end
      if (!in_bucket(plane == PLANE_U ? PLANE_V : PLANE_U, plane == PLANE_U ? v : u, sector, position)) found_case = 0;
      plan.push_back(stim.make_hit(PLANE_X, x, bunch, 12));
      plan.push_back(stim.make_hit(PLANE_U, u, bunch, 12));
      plan.push_back(stim.make_hit(PLANE_V, v, bunch, 12));
      put_plan(plan);
      expect_case($sformatf("%s strip %0d at the edge of position %0d%s", plane_name(plane), plane == PLANE_U ? u : v,
                            position, found_case ? "" : ", outside"), x, found_case ? bunch : -1, bunch);
      wait_bunches(3);
    end

    // just outside the tolerance
    for (int i = 0; i < 4; i++) begin
      int x;
      int u;
      int v;
      int bunch;
      int position;
      bunch = int'(trig_abs + 2);
      position = $urandom_range(13, 2);
      x = 512 * i + 32 * position + 16;
      u = 512 * i + 32 * position + 10;
      v = stim.target_sum(x) - u + ((i % 2 == 0) ? tolerance + 1 : -tolerance - 1);
      plan.push_back(stim.make_hit(PLANE_X, x, bunch, 7));
      plan.push_back(stim.make_hit(PLANE_U, u, bunch, 7));
      plan.push_back(stim.make_hit(PLANE_V, v, bunch, 7));
      put_plan(plan);
      expect_case("residual one past the tolerance", x, -1, bunch);
      wait_bunches(3);
    end
  endtask

  // A bucket that holds three hits takes word 0 of the next pair of its plane
  // and drops word 1, in every sector and plane. Each of the five hits pairs
  // with the one hit of each other plane.
  task automatic full_bucket_order();
    planned_hit_t plan[$];
    int index;
    index = 0;
    for (int sector = 0; sector < 4; sector++)
      for (int plane = 0; plane < 3; plane++) begin
        int bunch;
        int position;
        int centre;
        int strip[5];
        bit fits;
        bunch = int'(trig_abs + 2);
        fits = 0;
        for (int attempt = 0; attempt < 14 && !fits; attempt++) begin
          position = (3 * index + attempt) % 14 + 1;
          centre = 512 * sector + 32 * position + 16;
          fits = 1;
          for (int i = 0; i < 5; i++) begin
            strip[i] = centre + i - 2;
            if (!stim.usable(plane, strip[i])) fits = 0;
          end
          for (int other = 0; other < 3; other++)
            if (other != plane && !stim.usable(other, centre)) fits = 0;
        end

        // three hits in slots 0 to 2, then words 0 and 1 of one clk_hit cycle a bunch later
        for (int i = 0; i < 5; i++)
          plan.push_back(stim.make_hit(plane, strip[i], bunch, 6, (i < 3) ? bunch : bunch + 1, (i < 3) ? i : i - 3));
        for (int other = 0; other < 3; other++)
          if (other != plane) plan.push_back(stim.make_hit(other, centre, bunch, 6, bunch, 3));
        put_plan(plan);
        expect_case($sformatf("word 0 is the fourth %s hit of a bucket in sector %0d", plane_name(plane), sector),
                    (plane == PLANE_X) ? strip[3] : centre, bunch);
        expect_drop(STAT_BUCKET_FULL);
        index++;
        wait_bunches(2);
      end
  endtask

  // EVERY BUCKET
  // A unit is one sector, bin and position: four x, u and v hits that pair
  // only on the diagonal, at residuals of plus and minus 2, and a fifth hit of
  // each plane that finds its bucket full. The u and v hits of a late unit lie
  // in the bin after its x hits and those of an early unit in the bin before,
  // so its pairs are tested only through the x bucket's late or early flag.
  // Every sector, bin and position takes one late and one early unit.
  localparam int SWEEP_TOLERANCE = 2;

  task automatic bucket_sweep();
    int unit_x[5] = '{11, 21, 8, 18, 14};
    int unit_u[5] = '{10, 21, 9, 16, 14};
    int unit_v[5] = '{10, 23, 9, 18, 14};
    planned_hit_t plan[$];
    longint start;
    start = trig_abs + 3;
    for (int unit = 0; unit < 2048; unit++) begin
      int sector;
      int order;
      int base;
      bit late;
      longint bunch;
      longint pair_bunch;
      sector = unit % 4;
      order = unit / 4;
      late = order < 256;
      base = 512 * sector + 32 * ((order % 256) / 16);
      bunch = start + (5 * unit) / 4 + (late ? 0 : 3);
      pair_bunch = late ? bunch + 1 : bunch - 1;
      while (trig_abs + 2 < (late ? bunch : pair_bunch)) wait_bunch();
      for (int i = 0; i < 5; i++) begin
        plan.push_back(stim.make_hit(PLANE_X, base + unit_x[i], int'(bunch), late ? 20 + i : 4 + i));
        plan.push_back(stim.make_hit(PLANE_U, base + unit_u[i], int'(pair_bunch), $urandom_range(31, 0)));
        plan.push_back(stim.make_hit(PLANE_V, base + unit_v[i], int'(pair_bunch), $urandom_range(31, 0)));
      end
      put_plan(plan);
    end
    wait_bunches(4);
  endtask

  // Every pair-test lane at both edges of the tolerance, for tolerances of one
  // bit each: four u hits, two at the edge and two one strip outside it,
  // against four equal v hits, so that eight lanes accept and eight reject.
  task automatic tolerance_lanes();
    int tolerance_values[6] = '{1, 2, 4, 8, 16, 32};
    planned_hit_t plan[$];
    foreach (tolerance_values[t]) begin
      int tolerance;
      tolerance = tolerance_values[t];
      ring_write(REG_TOLERANCE, tolerance);
      ring_idle();
      repeat (30) @(posedge clk_core);
      model.capture_config();
      for (int test = 0; test < 16; test++) begin
        int side;
        bit edge_first;
        int base;
        int x;
        int v;
        int edge_strip;
        int bunch;
        side = ((test / 4) % 2 == 0) ? 1 : -1;
        edge_first = test >= 8;
        base = 512 * (test % 4) + 32 * (3 + (test + 5 * t) % 10);
        x = base + 16;
        v = x + side * (tolerance / 2);
        edge_strip = 2 * x + side * tolerance - v;
        bunch = int'(trig_abs + 2);
        plan.push_back(stim.make_hit(PLANE_X, x, bunch, 6, bunch, 0));
        for (int i = 0; i < 4; i++) begin
          plan.push_back(stim.make_hit(PLANE_U, ((i < 2) == edge_first) ? edge_strip : edge_strip + side, bunch, 6, bunch, i));
          plan.push_back(stim.make_hit(PLANE_V, v, bunch, 6, bunch, i));
        end
        put_plan(plan);
        expect_case($sformatf("tolerance %0d, residual %0d in eight lanes", tolerance, side * tolerance), x, bunch);
        wait_bunches(3);
      end
      wait_bunches(model.latency + model.late_window + 6);
    end
  endtask

  // JOB ORDER
  // Every job of a search (early or late x hits of the bin, late x hits of the
  // bin below, early x hits of the bin above, at one position) in every
  // sector, each followed in its search by a job at the next position or of
  // the next kind. Two searches a bunch, each with one triplet per job.
  task automatic job_pairs();
    int x_shift[4] = '{0, 0, -1, 1};
    int x_fine[4] = '{6, 24, 24, 6};
    planned_hit_t plan[$];
    int count;
    count = 0;
    for (int kind = 0; kind < 4; kind++) begin
      wait_bunches(2);
      for (int position = 0; position < 16; position++) begin
        if (kind == 3 && position == 15) continue;
        for (int sector = 0; sector < 4; sector++) begin
          int bunch;
          int job_position[2];
          int job_kind[2];
          bunch = int'(trig_abs + 3);
          job_position = '{position, (position < 15) ? position + 1 : 15};
          job_kind = '{kind, (position < 15) ? kind : kind + 1};
          for (int j = 0; j < 2; j++) begin
            int base;
            int x;
            base = 512 * sector + 32 * job_position[j];
            x = base + 16 + j;
            plan.push_back(stim.make_hit(PLANE_X, x, bunch + x_shift[job_kind[j]], x_fine[job_kind[j]]));
            if (j == 0 || job_position[1] != job_position[0]) begin
              plan.push_back(stim.make_hit(PLANE_U, base + 14, bunch, 12));
              plan.push_back(stim.make_hit(PLANE_V, base + 18, bunch, 12));
            end
            expect_case($sformatf("job of kind %0d at position %0d of sector %0d, %s of two", job_kind[j],
                                  job_position[j], sector, (j == 0) ? "first" : "second"), x, bunch);
          end
          put_plan(plan);
          if (++count % 2 == 0) wait_bunch();
        end
      end
    end
    wait_bunches(model.latency + 6);
  endtask

  task automatic test_split();
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    int strip;

    start_scenario("splits over two bunches and position edges", {REG_LATE_WINDOW}, {3});
    split_cases();
    edge_cases();

    // a full bucket and a masked strip
    strip = 512 * 2 + 32 * 7 + 16;
    // the fifth hit of the bucket is sent a bunch late, as only four fit
    for (int i = 0; i < 5; i++)
      plan.push_back(stim.make_hit(PLANE_U, strip + i - 2, int'(trig_abs + 2), 3 + i, int'(trig_abs + 2 + i / 4)));
    plan.push_back(stim.make_hit(PLANE_X, stim.centre_strip(PLANE_U, 1, 2), int'(trig_abs + 3), 3));
    if (stim.avoid_strip[PLANE_V].first(strip)) begin
      plan.push_back(stim.make_hit(PLANE_V, strip, int'(trig_abs + 3), 9));
      expect_drop(STAT_MASKED);
    end
    put_plan(plan);
    expect_drop(STAT_BUCKET_FULL);
    wait_bunches(4);
    full_bucket_order();
    end_scenario(status);
    check_intent();

    start_scenario("wide edge window, loose tolerance, saturated fields",
                   {REG_EDGE_WINDOW, REG_TOLERANCE, REG_SCALE_Y, REG_SCALE_X}, {31, 40, 127, 520});
    edge_cases();
    traffic(20, 2, 0);
    end_scenario(status);
    check_intent();

    start_scenario("no edge window, exact tolerance, negative y scale",
                   {REG_EDGE_WINDOW, REG_TOLERANCE, REG_SCALE_Y, REG_LATENCY}, {0, 0, 'h80, 7});
    split_cases();
    edge_cases();
    end_scenario(status);
    check_intent();

    start_scenario("pair-test lanes at the tolerance edges", {REG_TOLERANCE}, {1}, 0);
    tolerance_lanes();
    end_scenario(status);
    check_intent();

    start_scenario("every bucket filled to overflow through its early and late flags",
                   {REG_TOLERANCE, REG_LATE_WINDOW, REG_LATENCY}, {SWEEP_TOLERANCE, 4, 10});
    bucket_sweep();
    end_scenario(status);
    if (model.status_min[STAT_BUCKET_FULL] != model.status_max[STAT_BUCKET_FULL])
      fail($sformatf("bench: BUCKET_FULL after the sweep is not certain (%0d to %0d)", model.status_min[STAT_BUCKET_FULL],
                     model.status_max[STAT_BUCKET_FULL]));

    start_scenario("two jobs in every search, of every kind and position", no_config, no_config, 0);
    job_pairs();
    end_scenario(status);
    check_intent();
  endtask

  // LATENCY
  // A lone triplet in internal bunch 1, found by the first search after
  // alignment. Searches of bins that look closed after reset would pass it.
  task automatic first_bunch_track(ref longint lone_bunch[$], ref int lone_x[$]);
    planned_hit_t plan[$];
    longint rise;
    garbage_until = core_edge + 8;
    wait_bunches(3);
    bcr_request = 1;
    rise = trig_abs + 1;
    lone_x.push_back(stim.track(plan, 2, $urandom_range(15, 0), 2, int'(rise + 2), 14, int'(rise + 2), 12,
                                int'(rise + 2), 15));
    lone_bunch.push_back(rise + 2);
    expect_case("lone triplet of internal bunch 1", lone_x[$], rise + 2);
    foreach (plan[i]) plan[i].slot = 0;
    put_plan(plan);
    for (int i = 0; i < 100 && !(dut_aligned && internal >= 1); i++) @(posedge clk_core);
    if (!dut_aligned) fail("bench: no alignment after bx_bcr");
    #(period_ns / 8.0);
  endtask

  task automatic test_latency();
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    longint lone_bunch[$];
    int lone_x[$];
    longint slowest = -1;

    start_scenario("latency of a lone triplet", no_config, no_config, 1, -1, 0);
    first_bunch_track(lone_bunch, lone_x);
    wait_bunches(6);
    for (int round = 0; round < 5; round++) begin
      longint lone;
      int busy;
      int lone_sector;
      lone = trig_abs + 10;
      lone_sector = round % 4;
      busy = (lone_sector + 2) % 4;
      for (int k = 9; k >= 0; k--) begin
        longint bunch;
        bunch = trig_abs + 1;
        // a full bin in another sector, early x hits with every quadrant
        if (round < 4 && bunch == lone - 8)
          for (int i = 0; i < 4; i++) begin
            plan.push_back(stim.make_hit(PLANE_U, stim.centre_strip(PLANE_U, busy, 3 * i + 2), int'(bunch), 20));
            plan.push_back(stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, busy, 3 * i + 2), int'(bunch), 20));
          end
        if (round < 4 && bunch == lone - 7)
          for (int i = 0; i < 4; i++)
            void'(stim.track(plan, busy, 3 * i + 2, 2, int'(bunch), 2 + i, int'(bunch), 5, int'(bunch), 6));
        if (bunch == lone) begin
          lone_x.push_back(stim.track(plan, lone_sector, $urandom_range(15, 0), 2, int'(bunch), 14,
                                      int'(bunch), 12, int'(bunch), 15));
          lone_bunch.push_back(lone);
          expect_case("lone triplet", lone_x[$], lone);
        end
        put_plan(plan);
        wait_bunch();
      end
      wait_bunches(8);
    end
    end_scenario(status);

    foreach (lone_bunch[i]) begin
      int bunch;
      longint start_edge;
      bunch = internal_of(lone_bunch[i]);
      start_edge = pulse_edge[bunch + model.late_window + 4];
      foreach (model.matched[j])
        if (model.matched[j].matched_bunch == bunch && model.matched[j].data[31:21] == 11'(lone_x[i])) begin
          longint delay;
          delay = model.matched[j].offer_edge - start_edge;
          $display("  lone triplet %0d: on trk_data %0d core cycles after its search may start", i, delay);
          if (delay > 20) fail($sformatf("lone triplet of internal bunch %0d took %0d core cycles, limit 20", bunch, delay));
          if (pair_probes > 0) begin
            delay = cycles_after_accept(lone_x[i], model.matched[j].offer_edge);
            $display("  lone triplet %0d: on trk_data %0d core cycles after its pair test", i, delay);
            if (delay < 0) fail($sformatf("no pair test accepted x strip %0d of internal bunch %0d", lone_x[i], bunch));
            if (delay > 12) fail($sformatf("lone triplet of internal bunch %0d left %0d core cycles after its pair test, limit 12",
                                           bunch, delay));
            if (delay > slowest) slowest = delay;
          end
        end
    end

    // The pair-test probe is built into make bench alone, which asks for it with +pair_probe.
    if (pair_probes == 4 && slowest < 0) fail("no lone triplet was measured from its pair test");
    else if (pair_probes == 4) $display("FIGURE lone_triplet_cycles %0d", slowest);
    else if (pair_probes > 0) fail($sformatf("pair-test probe bound into %0d sectors, not 4", pair_probes));
    else if ($test$plusargs("pair_probe")) fail("+pair_probe given, but the bench was built without the pair-test probe");
    else $display("  cycles after the pair test not measured: the bench was built without the pair-test probe");
    check_intent();

    // Lone late x hits whose triplets come from the search's work on c + 1: the plan gives the
    // first pair test up to 8 core cycles after the edge that lets that work start and 9 core
    // cycles from the accepting test to trk_data, so the first triplet is offered within 17.
    for (int late_window = 0; late_window <= 5; late_window += 5) begin
      int x[$];
      longint bunch[$];
      start_scenario($sformatf("lone late x hits at the ports at LATE_WINDOW %0d, LATENCY %0d", late_window,
                               late_window + LATENCY_ABOVE_WINDOW), {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                     {late_window, late_window + LATENCY_ABOVE_WINDOW, 8}, 0);
      lone_late_cases(late_window, 12, x, bunch);
      end_scenario(status);
      foreach (x[k]) begin
        int c;
        longint start_edge;
        longint offered;
        c = internal_of(bunch[k]);
        start_edge = pulse_edge[c + late_window + 4];
        offered = -1;
        foreach (model.matched[j])
          if (model.matched[j].matched_bunch == c && model.matched[j].data[31:21] == 11'(x[k])
              && (offered < 0 || model.matched[j].offer_edge < offered))
            offered = model.matched[j].offer_edge;
        if (offered < 0) fail($sformatf("lone late x hit %0d (strip %0d) never offered on trk_data", k, x[k]));
        else begin
          $display("  lone late x hit %0d at LATE_WINDOW %0d: on trk_data %0d core cycles after its work on c + 1 may start",
                   k, late_window, offered - start_edge);
          if (offered - start_edge > 17)
            fail($sformatf("lone late x hit %0d of internal bunch %0d offered %0d core cycles after the edge, limit 8 + 9",
                           k, c, offered - start_edge));
        end
      end
      check_intent();
    end
  endtask

  // FRAME OF A LONE TRIPLET
  // Lone triplets, their three hits in the first hit cycle of their own bunch
  // c and nothing else within five bunches, at several LATE_WINDOW and
  // LATENCY. The frame driven during internal bunch c + LATENCY + 4 +
  // CUT_PAST_LATENCY (plan, Trigger count) counts each of them, and the frames
  // a bunch before and after it count nothing.
  task automatic test_lone_frame();
    int late_window[6] = '{0, 0, 2, 2, 5, 5};
    int latency[6] = '{5, 10, 7, 12, 10, 12};
    int slowest;
    slowest = -1;
    foreach (late_window[k]) begin
      int status[STATUS_COUNT];
      longint lone[$];
      start_scenario($sformatf("frames of lone triplets at LATE_WINDOW %0d, LATENCY %0d", late_window[k], latency[k]),
                     {REG_LATE_WINDOW, REG_LATENCY}, {late_window[k], latency[k]}, 0);
      frame_trace = 1;
      frame_during.delete();
      for (int t = 0; t < 8; t++) begin
        planned_hit_t plan[$];
        longint c;
        c = trig_abs + 3;
        expect_case($sformatf("lone triplet %0d", t), stim.simple_track(plan, t % 4, $urandom_range(15, 0), int'(c)), c);
        foreach (plan[i]) plan[i].slot = 0;
        put_plan(plan);
        lone.push_back(c);
        wait_bunches(8);
      end
      end_scenario(status);
      check_intent();

      foreach (lone[t]) begin
        int c;
        int counted_in;
        c = internal_of(lone[t]);
        counted_in = -1;
        for (int during = c + latency[k] + 1; during <= c + latency[k] + 7 + CUT_PAST_LATENCY; during++)
          if (frame_during.exists(during) && frame_during[during][7:0] != 0 && counted_in < 0) counted_in = during;
        $display("  lone triplet of internal bunch %0d: counted by the frame driven %0d bunches after it", c,
                 (counted_in < 0) ? -1 : counted_in - c);
        if (counted_in - c - latency[k] > slowest) slowest = counted_in - c - latency[k];
        for (int offset = 3 + CUT_PAST_LATENCY; offset <= 5 + CUT_PAST_LATENCY; offset++) begin
          int during;
          during = c + latency[k] + offset;
          if (!frame_during.exists(during))
            fail($sformatf("no frame seen during internal bunch %0d", during));
          else if (offset == 4 + CUT_PAST_LATENCY && frame_during[during] !== {8'(model.bunch_external[c]), 8'd1})
            fail($sformatf("frame %h during internal bunch %0d, expected bunch %0d and count 1 for the lone triplet of %0d",
                           frame_during[during], during, model.bunch_external[c] & 255, c));
          else if (offset != 4 + CUT_PAST_LATENCY && frame_during[during][7:0] != 0)
            fail($sformatf("frame %h during internal bunch %0d counts %0d, expected 0 a bunch %s the lone triplet's frame",
                           frame_during[during], during, frame_during[during][7:0],
                           (offset < 4 + CUT_PAST_LATENCY) ? "before" : "after"));
        end
      end
      frame_trace = 0;
      frame_word.delete();
      frame_during.delete();
      traced_hit.delete();
    end
    $display("FIGURE lone_frame_bunches_after_latency %0d", slowest);
  endtask

  // BACK-PRESSURE
  // Triplets that must be waiting in the derandomizer: those of bunches whose
  // searches ended, less those delivered.
  function automatic int backlog();
    int waiting;
    waiting = -int'(model.triplets_received);
    foreach (model.group_of[b])
      if (pulse_edge.exists(b + model.latency + 2 + CUT_PAST_LATENCY)
          && pulse_edge[b + model.latency + 2 + CUT_PAST_LATENCY] + 8 <= core_edge)
        waiting += model.group_of[b].sure_total;
    return waiting;
  endfunction

  function automatic int backlog_bunches();
    int bunches;
    bunches = 0;
    foreach (model.group_of[b])
      if (pulse_edge.exists(b + model.latency + 2 + CUT_PAST_LATENCY)
          && pulse_edge[b + model.latency + 2 + CUT_PAST_LATENCY] + 8 <= core_edge
          && model.group_of[b].sure_total > (model.received_in_bunch.exists(b) ? model.received_in_bunch[b] : 0))
        bunches++;
    return bunches;
  endfunction

  task automatic test_backpressure();
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    int last_position[4];
    int waiting;
    int whole;
    start_scenario("back-pressure at the peak input");
    for (int b = 0; b < 120; b++) begin
      if (b < 80) stim.workload_bunch(plan, int'(trig_abs + 1), 2, last_position);
      else plan_next_bunch(2);
      put_plan(plan);
      if (b == 40) begin
        stall_from = core_edge + 2;
        stall_to = stall_from + 100;
        fork
          begin
            while (core_edge < stall_to - 1) @(posedge clk_core);
            #(period_ns / 2.0);
            waiting = backlog();
            drain_until = stall_to + waiting - 2;
            $display("  trk_ready low for 100 cycles from edge %0d; %0d triplets of %0d bunches must leave back to back",
                     stall_from, waiting, backlog_bunches());
          end
        join_none
      end
      wait_bunch();
    end

    // trk_ready toggling every cycle, then random
    ready_mode = READY_TOGGLE;
    traffic(40, 2, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    traffic(30, 1, 0);
    marker_fifo_full();
    end_scenario(status);
    model.check_drop_accounting(status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP]);
    whole = model.check_whole_bunches();
    $display("  %0d bunches behind a full marker FIFO arrived whole or not at all", whole);
    if (whole == 0) fail("bench: the marker FIFO never filled");
  endtask

  // The marker FIFO fills while trk_ready is low and bunches of three
  // triplets keep coming. Bunches that find it full are dropped whole; the one
  // that takes the last marker keeps all three.
  task automatic marker_fifo_full();
    ready_mode = READY_ON;
    wait_bunches(model.latency + model.late_window + 12);
    model.whole_from = internal + 1;
    stall_from = core_edge + 2;
    stall_to = stall_from + 4 * 60;
    for (int b = 0; b < 56; b++) begin
      plan_next_bunch(3);
      wait_bunch();
    end
    while (core_edge < stall_to) @(posedge clk_core);
  endtask

  // BUSIEST SECTOR
  task automatic test_busy();
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    int position[$];
    bit early[$];
    int sector;
    int count;
    longint first;

    start_scenario("busiest sector");

    // four x hits of one bunch in one sector, then the bin closes
    for (int round = 0; round < 3; round++) begin
      longint bunch;
      bunch = trig_abs + 2;
      for (int i = 0; i < 4; i++) begin
        int spot;
        spot = (round == 1) ? 6 : 3 * i + 1;
        expect_case($sformatf("burst round %0d hit %0d", round, i),
                    stim.track(plan, round, spot, 2, int'(bunch), (round == 2) ? 3 + i : 9 + 5 * i,
                               int'(bunch), 12, int'(bunch), 13), bunch);
      end
      if (round == 2)
        for (int i = 0; i < 4; i++) begin
          plan.push_back(stim.make_hit(PLANE_U, stim.centre_strip(PLANE_U, round, 3 * i + 1), int'(bunch - 1), 25));
          plan.push_back(stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, round, 3 * i + 1), int'(bunch - 1), 25));
          plan[$ - 1].send = int'(bunch - 1);
          plan[$].send = int'(bunch - 1);
        end
      foreach (plan[i]) if (plan[i].send < trig_abs + 1) plan[i].send = int'(trig_abs + 1);
      put_plan(plan);
      wait_bunches(8);
    end

    // one x hit a bunch, alternating between position bins 3 and 9 and
    // between early and late, with u and v in both bunches of every x hit:
    // two u and two v writes in every bunch, the writers' rate
    sector = 2;
    count = 60;
    for (int b = 0; b < count + 2; b++) begin
      position.push_back((b % 2 == 0) ? 3 : 9);
      early.push_back(b % 2 == 0);
    end
    first = trig_abs + 2;
    wait_bunch();
    for (int b = 0; b < count; b++) begin
      int bunch;
      bunch = int'(first + b);
      expect_case($sformatf("alternating x %0d", b),
                  stim.centre_track(plan, sector, position[b], bunch, early[b] ? $urandom_range(15, 0) : $urandom_range(31, 16)),
                  bunch);
      if (b + 1 < count && early[b + 1]) begin
        plan.push_back(stim.make_hit(PLANE_U, stim.centre_strip(PLANE_U, sector, position[b + 1]), bunch, $urandom_range(31, 0)));
        plan.push_back(stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, sector, position[b + 1]), bunch, $urandom_range(31, 0)));
      end
      if (b > 0 && !early[b - 1]) begin
        plan.push_back(stim.make_hit(PLANE_U, stim.centre_strip(PLANE_U, sector, position[b - 1]), bunch, $urandom_range(31, 0)));
        plan.push_back(stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, sector, position[b - 1]), bunch, $urandom_range(31, 0)));
      end
      put_plan(plan);
      wait_bunch();
    end
    end_scenario(status);
    if (status[STAT_SEARCH_DROP] != 0) fail($sformatf("SEARCH_DROP is %0d in the busiest sector at its rate", status[STAT_SEARCH_DROP]));
    if (status[STAT_WRITE_DROP] != 0) fail($sformatf("WRITE_DROP is %0d in the busiest sector at its rate", status[STAT_WRITE_DROP]));
    check_intent();

    start_scenario("bucket reads behind busy writers", no_config, no_config, 0);
    reads_behind_writes();
    write_bursts();
    end_scenario(status);
    check_intent();

    test_ring_of_jobs();
  endtask

  // Four u and four v hits of one bin and sector in one bunch, each on a
  // position edge and so written twice: the writers fall behind and several
  // hits of the bin wait at once. Every bin of every sector takes such a
  // burst, each sector every fourth bunch, with one x hit that accepts one of
  // the sixteen u and v pairs.
  task automatic write_bursts();
    int u_offset[4] = '{24, 25, 38, 39};
    int v_offset[4] = '{-8, -7, 6, 7};
    planned_hit_t plan[$];
    for (int k = 0; k < 64; k++) begin
      int base;
      int bunch;
      base = 512 * ((k + k / 16) % 4) + 32 * ((3 * k) % 13 + 1);
      bunch = int'(trig_abs + 2);
      for (int i = 0; i < 4; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, base + u_offset[i], bunch, 12, bunch, i));
        plan.push_back(stim.make_hit(PLANE_V, base + v_offset[i], bunch, 12, bunch, i));
      end
      plan.push_back(stim.make_hit(PLANE_X, base + 27, bunch, 12, bunch, 0));
      put_plan(plan);
      expect_case($sformatf("burst of edge hits in sector %0d", (k + k / 16) % 4), base + 27, bunch);
      wait_bunch();
    end
    wait_bunches(model.latency + 6);
  endtask

  // Two early x hits at positions 2 and 10 of one bin, each with a u hit in
  // the bin before that its test rejects, while the u and v writers of the
  // same sector take two hits a bunch elsewhere and so use their own slots.
  // Each job misses the cache twice, and a miss that meets a write slot waits
  // as the queued read while the lookups behind it stop.
  task automatic reads_behind_writes();
    for (int sector = 0; sector < 4; sector++) begin
      planned_hit_t plan[$];
      int bunch;
      bunch = int'(trig_abs + 2);
      for (int i = 0; i < 2; i++) begin
        int base;
        base = 512 * sector + 32 * (8 * i + 2);
        plan.push_back(stim.make_hit(PLANE_U, base + 8, bunch - 1, 20));
        plan.push_back(stim.make_hit(PLANE_X, base + 16, bunch, 4 + i));
        plan.push_back(stim.make_hit(PLANE_U, base + 20, bunch, 8));
        plan.push_back(stim.make_hit(PLANE_V, base + 12, bunch, 8));
        expect_case($sformatf("x at position %0d of sector %0d behind busy writers", 8 * i + 2, sector), base + 16, bunch);
      end
      put_plan(plan);
      wait_bunches(2);
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 2; i++) begin
          plan.push_back(stim.make_hit(PLANE_U, stim.centre_strip(PLANE_U, sector, 8 * i + 6), int'(trig_abs + 1), 16));
          plan.push_back(stim.make_hit(PLANE_V, stim.centre_strip(PLANE_V, sector, 8 * i + 6), int'(trig_abs + 1), 16));
        end
        put_plan(plan);
        wait_bunch();
      end
      wait_bunches(model.latency + 4);
    end
  endtask

  // Twelve jobs in one search of one sector, more than the eight job
  // buffers, with twenty bucket pairs against the cache's eight entries.
  // Late x hits of c - 1 at positions 0 to 3 use the centre pair alone, and
  // early x hits of c at positions 4 to 11 also a side pair whose v hit lies
  // in c - 1. Each u and v hit sits on a position edge and fills the buckets
  // of two positions. Every x hit accepts its centre pair, and the early ones
  // their side pair too. The search wraps the job ring, so buffers are planned
  // again while older jobs still look up their pairs, and it must end well
  // before LATENCY 12 with no x hit in SEARCH_DROP.
  task automatic ring_of_jobs(int sector, longint c);
    planned_hit_t plan[$];
    int next_slot[3][longint];
    for (int k = 0; k < 6; k++) begin
      int boundary;
      boundary = 512 * sector + 32 * (2 * k + 1);
      plan.push_back(stim.make_hit(PLANE_U, boundary - 2, int'(c), 10));
      plan.push_back(stim.make_hit(PLANE_V, boundary - 1, int'(c), 10));
      if (k >= 2) plan.push_back(stim.make_hit(PLANE_V, boundary, int'(c - 1), 24));
      for (int side = 0; side < 2; side++) begin
        int x;
        x = boundary - 2 + 2 * side;
        if (k < 2) plan.push_back(stim.make_hit(PLANE_X, x, int'(c - 1), 20 + k));
        else plan.push_back(stim.make_hit(PLANE_X, x, int'(c), 3 + k));
        expect_case($sformatf("job at position %0d of twelve in sector %0d", 2 * k + side, sector), x, c);
      end
    end

    // four words of a plane a bunch, none later than one bunch
    foreach (plan[i]) begin
      longint send;
      send = plan[i].bunch;
      while (next_slot[plan[i].plane].exists(send) && next_slot[plan[i].plane][send] == 4) send++;
      if (!next_slot[plan[i].plane].exists(send)) next_slot[plan[i].plane][send] = 0;
      plan[i].send = int'(send);
      plan[i].slot = next_slot[plan[i].plane][send]++;
    end
    put_plan(plan);
  endtask

  task automatic test_ring_of_jobs();
    int status[STATUS_COUNT];
    start_scenario("more jobs in one search than job buffers", {REG_LATENCY}, {12}, 0);
    for (int round = 0; round < 8; round++) begin
      ring_of_jobs(round % 4, trig_abs + 3);
      wait_bunches(3 + round / 4);
    end
    wait_bunches(model.latency + 6);
    end_scenario(status);
    check_intent();
  endtask

  // OVERLOAD
  // The model cannot tell which searches are cut, so it expects the triplets
  // of those searches as uncertain. The counters must then account for every
  // x hit whose triplets did not arrive, and the frames must count exactly
  // what arrived when nothing was dropped after acceptance.
  task automatic test_overload();
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    int missing;
    int accounted;
    int frames_compared;
    int accepted;

    start_scenario("beam spot of two x hits a bunch in one sector");
    model.overload_sector = 1;
    model.overload_until = internal + 40 + model.latency + 4;
    for (int b = 0; b < 40; b++) begin
      int bunch;
      bunch = int'(trig_abs + 1);
      void'(stim.track(plan, 1, 5, 2, bunch, $urandom_range(31, 0), bunch, $urandom_range(31, 0), bunch, $urandom_range(31, 0)));
      void'(stim.track(plan, 1, 6, 2, bunch, $urandom_range(31, 0), bunch, $urandom_range(31, 0), bunch, $urandom_range(31, 0)));
      void'(stim.simple_track(plan, (b % 3 == 0) ? 0 : (b % 3 == 1) ? 2 : 3, $urandom_range(15, 0), bunch));
      put_plan(plan);
      wait_bunch();
    end
    traffic(30, 2, 0);
    end_scenario(status);

    missing = model.missing_x_hits();
    accounted = status[STAT_SEARCH_DROP] + status[STAT_WRITE_DROP] + status[STAT_BUCKET_FULL]
              + status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP];
    $display("  x hits with missing triplets %0d, drops counted %0d", missing, accounted);
    if (status[STAT_SEARCH_DROP] == 0) fail("no search was cut under the beam spot");
    if (missing > accounted) fail($sformatf("%0d x hits lost triplets, only %0d drops counted", missing, accounted));
    frames_compared = frames_against_arrivals(status);
    $display("  %0d frames compared with the triplets that arrived", frames_compared);

    start_scenario("end marker behind a full sector output FIFO", {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                   {2, 12, 63}, 0);
    marker_without_room();
    traffic(20, 2, 0);
    end_scenario(status);
    check_intent();
    if (status[STAT_SEARCH_DROP] == 0 || status[STAT_SEARCH_DROP] > 8)
      fail($sformatf("SEARCH_DROP is %0d, expected 1 to 8 for the eight x hits of the cut bin", status[STAT_SEARCH_DROP]));

    // every accepted triplet is delivered or counted at one drop point
    accepted = 0;
    foreach (model.frame_seen[b]) accepted += model.frame_seen[b];
    $display("  accepted %0d, delivered %0d, TRIPLET_DROP %0d, DERAND_DROP %0d", accepted, model.triplets_received,
             status[STAT_TRIPLET_DROP], status[STAT_DERAND_DROP]);
    if (accepted != model.triplets_received + status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP])
      fail($sformatf("%0d triplets accepted, %0d delivered and %0d counted as dropped", accepted, model.triplets_received,
                     status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP]));

    start_scenario("a search cut in every sector, also behind the builder's backlog", no_config, no_config, 0);
    for (int lone = 0; lone < 4; lone++) cut_in_every_sector(3, lone);
    cut_in_every_sector(4, 0);
    cut_in_every_bin();
    end_scenario(status);
    check_acceptance(status);
    check_intent();

    start_scenario("end markers queued ahead of a search in sectors 3, 0 and 2",
                   {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE}, {2, 12, 63}, 0);
    markers_ahead_of_search(1, {3, 0, 2});
    end_scenario(status);
    check_acceptance(status);
    check_intent();

    start_scenario("end markers queued ahead of a search in sector 1",
                   {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE}, {2, 12, 63}, 0);
    markers_ahead_of_search(2, {1});
    end_scenario(status);
    check_acceptance(status);
    check_intent();

    test_pairless_cut();
    test_frame_saturation();
  endtask

  // The holder keeps the merge at bins c - 1 and c for about ten bunches with
  // four early x hits whose pairs are all accepted. Meanwhile each target
  // sector t sends four triplets of c + 1 + t, the end markers of two empty
  // bins and eight triplets of c + 4 + t. The first entries fill the top's
  // capture buffer, so the markers and the eight triplets are written into
  // the sector's output FIFO, which the reset left at entry 0. The seventh and
  // eighth of them then lie at entries 8 to 15, each eight entries past a
  // lone end marker or a triplet.
  task automatic markers_ahead_of_search(int holder, int target[$]);
    planned_hit_t plan[$];
    longint c;
    wait_bunches(6);
    c = trig_abs + 3;
    for (int rel = -1; rel <= 0; rel++)
      for (int position = 4; position <= 10; position += 6) begin
        int base;
        base = 512 * holder + 32 * position;
        for (int i = 0; i < 2; i++) begin
          plan.push_back(stim.make_hit(PLANE_U, base + 10 + 4 * i, int'(c + rel), 20));
          plan.push_back(stim.make_hit(PLANE_V, base + 12 + 4 * i, int'(c + rel), 20));
          if (rel == 0) plan.push_back(stim.make_hit(PLANE_X, base + 11 + 2 * i, int'(c), 4 + i));
        end
      end
    foreach (target[t]) begin
      int base;
      int bunch;
      bunch = int'(c + 1 + t);
      base = 512 * target[t] + 32 * 3;
      plan.push_back(stim.make_hit(PLANE_X, base + 16, bunch, 8));
      for (int i = 0; i < 2; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, base + 12 + 3 * i, bunch, 8));
        plan.push_back(stim.make_hit(PLANE_V, base + 17 + 3 * i, bunch, 8));
      end
      expect_case($sformatf("four triplets ahead of the markers in sector %0d", target[t]), base + 16, bunch);

      bunch = int'(c + 4 + t);
      base = 512 * target[t] + 32 * 11;
      for (int i = 0; i < 2; i++) begin
        plan.push_back(stim.make_hit(PLANE_X, base + 14 + 4 * i, bunch, 9));
        plan.push_back(stim.make_hit(PLANE_U, base + 12 + 4 * i, bunch, 9));
        plan.push_back(stim.make_hit(PLANE_V, base + 15 + 4 * i, bunch, 9));
      end
      expect_case($sformatf("eight triplets behind two end markers in sector %0d", target[t]), base + 14, bunch);
    end
    put_plan(plan);
    wait_bunches(30);
  endtask

  // Four early x hits at one position of bin c, each with three quadrants of
  // accepted pairs in bins c - 1 and c (three u by three v hits a bucket, so
  // three tests an x hit that no packing joins): more than the builder takes
  // before the deadline at two pairs a cycle, so the search is cut with a test
  // held in the test register and SEARCH_DROP rises by 1 to 4. With four by
  // four hits a bucket, the builder still works on the search of c - 1 when c
  // reaches its deadline. Lone x hits at position 1, one accepted pair each,
  // go first and move the builder's rhythm against the cut, so that over lone
  // counts of 0 to 3 some cut meets a full queue. When the bin before keeps
  // the builder busy, the cut may find the lone hits still untested, and they
  // count in SEARCH_DROP as well.
  task automatic cut_in_every_sector(int hits_per_bucket, int lone = 0);
    for (int sector = 0; sector < 4; sector++) begin
      planned_hit_t plan[$];
      int drops_before;
      int drops_after;
      int centre;
      int bunch;
      ring_read(REG_STATUS + STAT_SEARCH_DROP, drops_before);
      bunch = int'(trig_abs + 3);
      centre = 512 * sector + 32 * (4 + 3 * sector) + 16;
      for (int i = 0; i < hits_per_bucket; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, centre - hits_per_bucket / 2 + i, bunch - 1, 20, bunch - 1, i));
        plan.push_back(stim.make_hit(PLANE_V, centre - hits_per_bucket / 2 + i, bunch - 1, 20, bunch - 1, i));
        plan.push_back(stim.make_hit(PLANE_U, centre - hits_per_bucket / 2 + i, bunch, 10, bunch, i));
        plan.push_back(stim.make_hit(PLANE_V, centre - hits_per_bucket / 2 + i, bunch, 10, bunch, i));
      end
      for (int i = 0; i < 4; i++) plan.push_back(stim.make_hit(PLANE_X, centre - 1 + (i + 1) / 2, bunch, 3 + i, bunch, i));
      if (lone > 0) begin
        int light;
        light = 512 * sector + 32 * 1 + 16;
        plan.push_back(stim.make_hit(PLANE_U, light + 2, bunch, 8));
        plan.push_back(stim.make_hit(PLANE_V, light - 2, bunch, 8));
        for (int i = 0; i < lone; i++) plan.push_back(stim.make_hit(PLANE_X, light - 1 + i, bunch, 20 + i));
      end
      put_plan(plan);
      wait_bunches(model.latency + 8);
      ring_read(REG_STATUS + STAT_SEARCH_DROP, drops_after);
      $display("  sector %0d: SEARCH_DROP rose by %0d", sector, drops_after - drops_before);
      for (int b = bunch - 2; b <= bunch + 1; b++)
        $display("    internal bunch %0d: frame %0d, received %0d, expected up to %0d", internal_of(b),
                 model.frame_seen.exists(internal_of(b)) ? model.frame_seen[internal_of(b)] : -1,
                 model.received_in_bunch.exists(internal_of(b)) ? model.received_in_bunch[internal_of(b)] : 0,
                 model.group_of.exists(internal_of(b)) ? model.group_of[internal_of(b)].triplet.size() : -1);
      if (drops_after - drops_before < 1 || drops_after - drops_before > 4 + lone)
        fail($sformatf("SEARCH_DROP rose by %0d for the cut search in sector %0d, expected 1 to %0d", drops_after - drops_before,
                       sector, 4 + lone));
    end
  endtask

  // A cut in every bin of every sector, one case every nine bunches. A lone x
  // hit at position 1 is tested and retired first, so the amount taken at the
  // cut counts only the three x hits at position 9, which are still
  // unfinished. While the cut bin holds the merge, two sectors on, one x hit
  // accepts six pairs of the next bunch, which wait in that sector's output
  // FIFO behind the end markers of its empty bins.
  task automatic cut_in_every_bin();
    planned_hit_t plan[$];
    longint start;
    start = trig_abs + 3;
    for (int k = 0; k < 64; k++) begin
      int sector;
      int waiting;
      int bunch;
      int light;
      int heavy;
      int burst;
      sector = (k / 16) % 4;
      waiting = (sector + 2) % 4;
      bunch = int'(start + 9 * k);
      while (trig_abs + 2 < bunch - 1) wait_bunch();
      light = 512 * sector + 32 * 1 + 16;
      heavy = 512 * sector + 32 * 9 + 16;
      burst = 512 * waiting + 32 * (k % 16) + 16;
      plan.push_back(stim.make_hit(PLANE_X, light, bunch, 2, bunch, 3));
      plan.push_back(stim.make_hit(PLANE_U, light + 2, bunch, 2, bunch, 2));
      plan.push_back(stim.make_hit(PLANE_V, light - 2, bunch, 2, bunch, 2));
      for (int i = 0; i < 2; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, heavy - 1 + i, bunch - 1, 20, bunch - 1, i));
        plan.push_back(stim.make_hit(PLANE_U, heavy - 1 + i, bunch, 10, bunch, i));
        plan.push_back(stim.make_hit(PLANE_V, heavy - 1 + i, bunch, 10, bunch, i));
      end
      for (int i = 0; i < 3; i++) plan.push_back(stim.make_hit(PLANE_X, heavy - 1 + i, bunch, 3 + i, bunch, i));
      plan.push_back(stim.make_hit(PLANE_X, burst, bunch + 1, 8, bunch + 1, 0));
      for (int i = 0; i < 3; i++) plan.push_back(stim.make_hit(PLANE_U, burst - 1 + i, bunch + 1, 8, bunch + 1, i));
      for (int i = 0; i < 2; i++) plan.push_back(stim.make_hit(PLANE_V, burst - i, bunch + 1, 8, bunch + 1, i));
      put_plan(plan);
      expect_case($sformatf("six triplets in sector %0d behind a cut in sector %0d", waiting, sector), burst, bunch + 1);
    end
    wait_bunches(model.latency + 8);
  endtask

  // PAIRLESS X HITS AT A CUT
  // A cut counts every x hit of its bin that no finished job took, also one
  // at a position that is not active. Bin 12 of each sector in turn holds
  // four early x hits at position 11, each with two quadrants of 16 accepted
  // pairs (u hits in bins c - 1 and c, v hits in c). Those 128 pairs keep the
  // builder, and the search behind it, past the deadline. The bin also holds
  // an early x hit at position 6 with no u or v hit near it, and one at
  // position 10 with a v hit alone. Positions are searched in increasing
  // order, so no job of the bin finishes and SEARCH_DROP rises by all six.
  task automatic pairless_at_cut();
    for (int sector = 0; sector < 4; sector++) begin
      planned_hit_t plan[$];
      int drops_before;
      int drops_after;
      int base;
      int heavy;
      int bunch;
      wait_bunches(6);
      ring_read(REG_STATUS + STAT_SEARCH_DROP, drops_before);
      while (internal_of(trig_abs + 3) % 16 != 12) wait_bunch();
      bunch = int'(trig_abs + 3);
      base = 512 * sector;
      heavy = base + 32 * 11 + 16;
      for (int i = 0; i < 4; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, heavy - 2 + i, bunch - 1, 20, bunch - 1, i));
        plan.push_back(stim.make_hit(PLANE_U, heavy - 2 + i, bunch, 10, bunch, i));
        plan.push_back(stim.make_hit(PLANE_V, heavy - 2 + i, bunch, 10, bunch, i));
        plan.push_back(stim.make_hit(PLANE_X, heavy - 1 + (i + 1) / 2, bunch, 3 + i, bunch, i));
      end
      plan.push_back(stim.make_hit(PLANE_X, base + 32 * 6 + 16, bunch, 5, bunch + 1, 0));
      plan.push_back(stim.make_hit(PLANE_X, base + 32 * 10 + 16, bunch, 5, bunch + 1, 1));
      plan.push_back(stim.make_hit(PLANE_V, base + 32 * 10 + 14, bunch, 5, bunch + 1, 0));
      put_plan(plan);
      wait_bunches(model.latency + 8);
      ring_read(REG_STATUS + STAT_SEARCH_DROP, drops_after);
      $display("  bin %0d of sector %0d: SEARCH_DROP rose by %0d", internal_of(bunch) % 16, sector,
               drops_after - drops_before);
      if (internal_of(bunch) % 16 != 12) fail($sformatf("bench: the case fell into bin %0d, not 12", internal_of(bunch) % 16));
      if (drops_after - drops_before != 6)
        fail($sformatf("SEARCH_DROP rose by %0d for the cut search of bin 12 in sector %0d, expected 6",
                       drops_after - drops_before, sector));
    end
  endtask

  task automatic test_pairless_cut();
    int status[STATUS_COUNT];
    start_scenario("x hits without pairs in a cut search", {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE}, {2, 12, 63}, 0);
    pairless_at_cut();
    end_scenario(status);
    check_acceptance(status);
  endtask

  // Every accepted triplet reaches trk_data or a drop counter.
  task automatic check_acceptance(int status[STATUS_COUNT]);
    int accepted;
    accepted = 0;
    foreach (model.frame_seen[b]) accepted += model.frame_seen[b];
    $display("  accepted %0d, delivered %0d, TRIPLET_DROP %0d, DERAND_DROP %0d", accepted, model.triplets_received,
             status[STAT_TRIPLET_DROP], status[STAT_DERAND_DROP]);
    if (accepted != model.triplets_received + status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP])
      fail($sformatf("%0d triplets accepted, %0d delivered and %0d counted as dropped", accepted, model.triplets_received,
                     status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP]));
  endtask

  // FIRST TEST OF A LONE SEARCH
  // A lone late x hit of bin c with a u and a v hit of c + 1 at its position,
  // presented in the last word that the late window files (word 1 of the
  // second hit cycle, LATE_WINDOW bunches late), and a u hit, a v hit or both
  // of c, so that one or two quadrants with c + 1 are active in the search of
  // c. The u and v hits of c lie five strips above the x strip and those of
  // c + 1 five below, so at TOLERANCE 8 the quadrant of c alone, which may be
  // tested before c + 1 closes, accepts nothing. The first accepted test is
  // timed from the edge that lets the work on c + 1 start, and the plan gives
  // it 8 core cycles. Only make bench binds the pair-test probe that sees the
  // tests.
  // LONE LATE X HITS
  // A lone late x hit of bin c in sector k % 4 whose u and v hits of c lie
  // five strips above it and fail TOLERANCE 8, and whose u and v hits of c + 1
  // lie five strips below, presented as late as the window allows, so that
  // only the quadrants with c + 1 accept and the search's work on c + 1 sets
  // when the triplet is found. Cases are LATE_WINDOW + 10 bunches apart.
  task automatic lone_late_cases(int late_window, int cases, ref int x[$], ref longint bunch[$]);
    for (int k = 0; k < cases; k++) begin
      planned_hit_t plan[$];
      int base;
      int c;
      c = int'(trig_abs + 3);
      base = 512 * (k % 4) + 32 * ((3 + 5 * k) % 16);
      plan.push_back(stim.make_hit(PLANE_X, base + 16, c, $urandom_range(31, 16), c, 0));
      if (k % 3 != 2) plan.push_back(stim.make_hit(PLANE_U, base + 21, c, $urandom_range(31, 0), c, 0));
      if (k % 3 != 1) plan.push_back(stim.make_hit(PLANE_V, base + 21, c, $urandom_range(31, 0), c, 0));
      plan.push_back(stim.make_hit(PLANE_U, base + 11, c + 1, $urandom_range(15, 0), c + 1 + late_window, 3));
      plan.push_back(stim.make_hit(PLANE_V, base + 11, c + 1, $urandom_range(15, 0), c + 1 + late_window, 3));
      put_plan(plan);
      x.push_back(base + 16);
      bunch.push_back(c);
      expect_case($sformatf("lone late x hit %0d", k), base + 16, c);
      wait_bunches(late_window + 10);
    end
  endtask

  task automatic test_lone_first_test();
    int status[STATUS_COUNT];
    int cases;
    int worst;
    cases = 12;
    worst = -1;
    if (pair_probes != 4) begin
      fail($sformatf("the first pair test is timed by the pair-test probe, bound into %0d sectors, not 4", pair_probes));
      return;
    end
    for (int late_window = 0; late_window <= 5; late_window++) begin
      int x[$];
      longint bunch[$];
      int slowest;
      start_scenario($sformatf("first pair test of lone searches at LATE_WINDOW %0d, LATENCY %0d", late_window,
                               late_window + LATENCY_ABOVE_WINDOW), {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                     {late_window, late_window + LATENCY_ABOVE_WINDOW, 8}, 0);
      lone_late_cases(late_window, cases, x, bunch);
      end_scenario(status);
      check_intent();

      slowest = -1;
      foreach (x[k]) begin
        longint start_edge;
        longint first;
        start_edge = pulse_edge[internal_of(bunch[k]) + late_window + 4];
        first = -1;
        foreach (accept_x[i])
          if (accept_x[i] == x[k] && accept_edge[i] >= start_edge - 8 && (first < 0 || accept_edge[i] < first))
            first = accept_edge[i];
        if (first < 0) fail($sformatf("no pair test accepted the lone x hit %0d (strip %0d)", k, x[k]));
        else if (first < start_edge)
          fail($sformatf("lone x hit %0d tested %0d core cycles before its search may start", k, start_edge - first));
        else begin
          $display("  lone x hit %0d, %s of c: first pair test %0d core cycles after its search may start", k,
                   (k % 3 == 0) ? "u and v" : (k % 3 == 1) ? "u" : "v", first - start_edge);
          if (first - start_edge > slowest) slowest = int'(first - start_edge);
        end
      end
      $display("FIGURE lone_first_test_cycles_window_%0d %0d", late_window, slowest);
      if (slowest > 8)
        fail($sformatf("first pair test of a lone search %0d core cycles after the edge that allows it at LATE_WINDOW %0d, limit 8",
                       slowest, late_window));
      if (slowest > worst) worst = slowest;
    end
    $display("FIGURE lone_first_test_cycles %0d", worst);
  endtask

  // SEARCHES AT THE DEADLINE
  // Early x hits at one position of bin c share `centre` u hits and `v_hits`
  // v hits of c, and `lower` u hits of c - 1 fill the lower quadrant, every
  // pair accepted at TOLERANCE 63. Every quadrant lies in c - 1 and c, so the
  // search need not wait for c + 1. The cut comes at the bunch edge where n
  // reaches c + LATENCY + CUT_PAST_LATENCY. A search that must end whole still
  // tests in the bunch before its cut. With the cut at c + LATENCY that is
  // four x hits with one centre and two lower u hits against two v hits, one
  // test an x hit; two bunches later it is four x hits with one centre and
  // four lower u hits against two v hits, two tests an x hit and 40 pairs. At
  // LATE_WINDOW 0 the x words of the second hit cycle are written only after
  // c closes, so that case has three x hits (with two centre u hits for the
  // later cut). A search that must be cut has
  // four x hits against four v hits, with one centre and four lower u hits
  // (80 pairs, 40 builder cycles) for the cut at c + LATENCY and two centre
  // and four lower u hits (96 pairs) for the later one. Its last test comes
  // after the cut, so all four x hits are unfinished there.
  task automatic search_at_deadline(int sector, int x_hits, int centre, int lower, int v_hits, bit whole);
    planned_hit_t plan[$];
    int drops_before;
    int drops_after;
    int base;
    int pairs;
    int bunch;
    int frame;
    int arrived;
    longint last_test;
    string name;

    wait_bunches(4);
    ring_read(REG_STATUS + STAT_SEARCH_DROP, drops_before);
    bunch = int'(trig_abs + 3);
    base = 512 * sector + 32 * 5;
    for (int i = 0; i < lower; i++) plan.push_back(stim.make_hit(PLANE_U, base + 10 + 2 * i, bunch - 1, 20, bunch - 1, i));
    for (int i = 0; i < centre; i++) plan.push_back(stim.make_hit(PLANE_U, base + 10 + 2 * i, bunch, 8, bunch, i));
    for (int i = 0; i < v_hits; i++) plan.push_back(stim.make_hit(PLANE_V, base + 15 + 2 * i, bunch, 8, bunch, i));
    for (int i = 0; i < x_hits; i++) plan.push_back(stim.make_hit(PLANE_X, base + 15 + i, bunch, 3 + i, bunch, i));
    pairs = x_hits * v_hits * (centre + lower);
    put_plan(plan);
    wait_bunches(model.latency + 10);
    ring_read(REG_STATUS + STAT_SEARCH_DROP, drops_after);

    frame = model.frame_seen.exists(internal_of(bunch)) ? model.frame_seen[internal_of(bunch)] : -1;
    arrived = model.received_in_bunch.exists(internal_of(bunch)) ? model.received_in_bunch[internal_of(bunch)] : 0;
    name = $sformatf("%0d pairs in sector %0d at LATE_WINDOW %0d", pairs, sector, model.late_window);
    $display("  %s: SEARCH_DROP rose by %0d, frame %0d, received %0d", name, drops_after - drops_before, frame, arrived);
    if (whole) begin
      if (drops_after != drops_before || frame != pairs || arrived != pairs)
        fail($sformatf("%s: search cut (SEARCH_DROP +%0d, frame %0d, received %0d), expected it whole", name,
                       drops_after - drops_before, frame, arrived));
    end else begin
      if (drops_after - drops_before != x_hits || frame < 1 || frame >= pairs || arrived != frame)
        fail($sformatf("%s: SEARCH_DROP +%0d, frame %0d, received %0d, expected a cut of %0d x hits", name,
                       drops_after - drops_before, frame, arrived, x_hits));
    end

    // The pair-test probe shows that the whole search was still testing in the bunch before its cut.
    if (pair_probes == 4) begin
      longint earlier_edge;
      longint cut_edge;
      earlier_edge = pulse_edge[internal_of(bunch) + model.latency + 1 + CUT_PAST_LATENCY];
      cut_edge = pulse_edge[internal_of(bunch) + model.latency + 2 + CUT_PAST_LATENCY];
      last_test = -1;
      foreach (accept_x[i])
        if (accept_x[i] >= base + 15 && accept_x[i] < base + 15 + x_hits && accept_edge[i] > last_test) last_test = accept_edge[i];
      $display("  %s: last accepted test %0d core cycles after the bunch before the cut began, %0d before the cut", name,
               last_test - earlier_edge, cut_edge - last_test);
      if (whole && last_test < earlier_edge)
        fail($sformatf("%s: last test %0d core cycles before the bunch before the cut, the case no longer reaches the deadline",
                       name, earlier_edge - last_test));
    end
  endtask

  // A FULL RING OF LATE X HITS
  // Eight late x hits of bin c at positions 0 to 7 of one sector, each with a
  // u hit of c five strips above it and a v hit of c + 1 five strips below,
  // so that each accepts one pair in its side-above quadrant (eight triplets
  // in the bunch, which the model holds certain), and an early x hit of c + 1
  // at position 9 with a u hit of c five above it and a v hit of c + 1 five
  // below, which accepts one pair in its side-below quadrant. The search of c
  // plans eight jobs into the eight job buffers, and the first job of the
  // search of c + 1 takes the buffer that the oldest leaves. Cases are spaced
  // so that the jobs start in every buffer in turn. Every triplet must arrive
  // (plan, Search).
  task automatic test_full_ring();
    int status[STATUS_COUNT];
    int late_window;
    late_window = 5;
    start_scenario("eight late x hits in one bin fill the job buffers", {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                   {late_window, 12, 8}, 0);
    late_words.delete();
    for (int k = 0; k < 16; k++) begin
      planned_hit_t plan[$];
      int sector;
      int c;
      int x;
      sector = (k % 2 == 0) ? 1 : 2;
      c = int'(trig_abs + 3);
      for (int p = 0; p < 8; p++) begin
        x = 512 * sector + 32 * p + 16;
        put_late(plan, stim.make_hit(PLANE_X, x, c, $urandom_range(31, 16)), c, 0, late_window);
        put_late(plan, stim.make_hit(PLANE_U, x + 5, c, $urandom_range(31, 0)), c, 0, late_window);
        put_late(plan, stim.make_hit(PLANE_V, x - 5, c + 1, $urandom_range(15, 0)), c + 1, 0, late_window);
      end
      x = 512 * sector + 32 * 9 + 16;
      put_late(plan, stim.make_hit(PLANE_X, x, c + 1, $urandom_range(15, 0)), c + 1, 0, late_window);
      put_late(plan, stim.make_hit(PLANE_U, x + 5, c, $urandom_range(31, 16)), c, 0, late_window);
      put_late(plan, stim.make_hit(PLANE_V, x - 5, c + 1, $urandom_range(15, 0)), c + 1, 0, late_window);
      put_plan(plan);
      wait_bunches(late_window + 10 + (k % 3));
    end
    end_scenario(status);
    check_acceptance(status);
  endtask

  task automatic test_search_at_deadline();
    int status[STATUS_COUNT];
    for (int late_window = 0; late_window <= 5; late_window++) begin
      start_scenario($sformatf("searches at the deadline of LATENCY %0d", late_window + LATENCY_ABOVE_WINDOW),
                     {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                     {late_window, late_window + LATENCY_ABOVE_WINDOW, 63}, 0);
      if (CUT_PAST_LATENCY == 0) begin
        search_at_deadline(late_window % 4, 3, (late_window == 0) ? 1 : 2, (late_window == 0) ? 2 : 3, 2, 1);
        search_at_deadline((late_window + 1) % 4, 4, 1, 4, 4, 0);
      end else begin
        search_at_deadline(late_window % 4, (late_window == 0) ? 3 : 4, (late_window == 0) ? 2 : 1, 4, 2, 1);
        search_at_deadline((late_window + 1) % 4, 4, 2, 4, 4, 0);
      end
      end_scenario(status);
      check_acceptance(status);
    end
  endtask

  // The search of c - 1 keeps the builder past the deadline of c. The
  // overload run holds the same case.
  task automatic test_cut_backlog();
    int status[STATUS_COUNT];
    start_scenario("a search cut behind the builder's backlog of the bin before", no_config, no_config, 0);
    cut_in_every_sector(4);
    end_scenario(status);
    check_acceptance(status);
  endtask

  // Sector 1 holds the merge at bin c with eight early x hits, every quadrant
  // filled and every pair accepted. Sector 0 meanwhile fills its output FIFO
  // with triplets of c + 1 and then owes the end marker of an empty c + 2.
  // Two x hits of 16 pairs each are used because the top's capture buffer
  // takes a few entries beyond the sector's 16.
  task automatic marker_without_room();
    planned_hit_t plan[$];
    longint c;
    int base;
    int frame_full;
    int frame_empty;
    wait_bunches(6);
    c = trig_abs + 3;
    for (int rel = -1; rel <= 0; rel++)
      for (int position = 4; position <= 10; position += 6) begin
        base = 512 + 32 * position;
        for (int i = 0; i < 2; i++) begin
          plan.push_back(stim.make_hit(PLANE_U, base + 10 + 4 * i, int'(c + rel), 20));
          plan.push_back(stim.make_hit(PLANE_V, base + 12 + 4 * i, int'(c + rel), 20));
        end
        if (rel == 0)
          for (int i = 0; i < 4; i++) plan.push_back(stim.make_hit(PLANE_X, base + 9 + 2 * i, int'(c), 3 + i));
      end
    for (int position = 7; position <= 12; position += 5) begin
      base = 32 * position;
      for (int i = 0; i < 4; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, base + 8 + 3 * i, int'(c + 1), 6));
        plan.push_back(stim.make_hit(PLANE_V, base + 9 + 3 * i, int'(c + 1), 6));
      end
      plan.push_back(stim.make_hit(PLANE_X, base + 16, int'(c + 1), 8));
      expect_case($sformatf("sixteen pairs at position %0d of sector 0", position), base + 16, c + 1);
    end
    put_plan(plan);
    wait_bunches(34);

    frame_full = model.frame_seen.exists(internal_of(c + 1)) ? model.frame_seen[internal_of(c + 1)] : -1;
    frame_empty = model.frame_seen.exists(internal_of(c + 2)) ? model.frame_seen[internal_of(c + 2)] : -1;
    for (longint bunch = c - 2; bunch <= c + 3; bunch++)
      $display("  bunch c %s %0d: frame %0d, received %0d", (bunch < c) ? "-" : "+", (bunch < c) ? c - bunch : bunch - c,
               model.frame_seen.exists(internal_of(bunch)) ? model.frame_seen[internal_of(bunch)] : -1,
               model.received_in_bunch.exists(internal_of(bunch)) ? model.received_in_bunch[internal_of(bunch)] : 0);
    if (frame_full != 32 || frame_empty != 0)
      fail($sformatf("frames of bunches c + 1 and c + 2 count %0d and %0d, expected 32 and 0", frame_full, frame_empty));
  endtask

  // TRIGGER FRAME SATURATION
  // Four u and four v hits at each of strips 512 and 1536 reach position 15
  // of the sector below and position 0 of the sector above. Each sector takes
  // four x hits there (late of c - 1, early and late of c, early of c + 1),
  // which all meet the centre buckets of c in one quadrant of sixteen pairs.
  // An x hit `offset` strips from the boundary accepts 16 pairs for offsets
  // -2 to 2 and 15 for -3 and 3, so the four sectors accept 192 pairs plus
  // those of the fourth sector. Each sector's four tests enter the test
  // register within the builder's queue, so all of them are counted.
  task automatic frame_of_many(longint c, int fourth_offset, ref longint bunches[$]);
    planned_hit_t plan[$];
    int rel[4] = '{-1, 0, 0, 1};
    int fine[4] = '{20, 6, 22, 4};
    for (int pair = 0; pair < 2; pair++) begin
      int boundary;
      boundary = 512 * (2 * pair + 1);
      for (int i = 0; i < 4; i++) begin
        plan.push_back(stim.make_hit(PLANE_U, boundary - 2 + i, int'(c), 12, int'(c) + i / 2, 2 * pair + i % 2));
        plan.push_back(stim.make_hit(PLANE_V, boundary - 1 + i, int'(c), 12, int'(c) + i / 2, 2 * pair + i % 2));
      end
      for (int upper = 0; upper < 2; upper++) begin
        int x;
        x = boundary + (upper ? ((pair == 1) ? fourth_offset : 0) : -1);
        // one x word a sector in each of bunches c - 1 to c + 2
        for (int i = 0; i < 4; i++)
          plan.push_back(stim.make_hit(PLANE_X, x, int'(c) + rel[i], fine[i], int'(c) + i - 1, 2 * pair + upper));
      end
    end
    put_plan(plan);
    bunches.push_back(c);
  endtask

  task automatic test_frame_saturation();
    int status[STATUS_COUNT];
    longint bunches[$];
    int accepted;
    start_scenario("trigger frames of 252 and 256 accepted triplets", {REG_LATENCY}, {12}, 0);
    // The merge falls more than 16 bunches behind such a bunch and drops.
    model.derand_doubt = 1;
    frame_of_many(trig_abs + 3, 3, bunches);
    wait_bunches(24);
    frame_of_many(trig_abs + 3, 2, bunches);
    wait_bunches(model.latency + 10);
    foreach (bunches[i]) begin
      int bunch;
      bunch = internal_of(bunches[i]);
      $display("  internal bunch %0d: frame %0d, %0d triplets found by the model", bunch,
               model.frame_seen.exists(bunch) ? model.frame_seen[bunch] : -1, model.group_of[bunch].triplet.size());
      if (!model.frame_seen.exists(bunch) || model.frame_seen[bunch] != model.frame_max[bunch])
        fail($sformatf("frame of internal bunch %0d counts %0d, expected %0d", bunch,
                       model.frame_seen.exists(bunch) ? model.frame_seen[bunch] : -1, model.frame_max[bunch]));
    end
    end_scenario(status);

    // A saturated frame counts less than was accepted, so the model's total stands in for the frames.
    accepted = 0;
    foreach (model.group_of[b]) accepted += model.group_of[b].triplet.size();
    $display("  accepted %0d, delivered %0d, TRIPLET_DROP %0d, DERAND_DROP %0d", accepted, model.triplets_received,
             status[STAT_TRIPLET_DROP], status[STAT_DERAND_DROP]);
    if (accepted != model.triplets_received + status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP])
      fail($sformatf("%0d triplets accepted, %0d delivered and %0d counted as dropped", accepted, model.triplets_received,
                     status[STAT_TRIPLET_DROP] + status[STAT_DERAND_DROP]));
  endtask

  // LATE-HIT WINDOW AT THE PINS
  // Moves a planned hit to word `word` of hit cycle `cycle` of trigger bunch
  // `bunch`, the cycle that starts at edge 2 * cycle of that bunch. put_hit
  // names a slot by the edge that samples it, one hit cycle later.
  function automatic planned_hit_t presented(planned_hit_t hit, longint bunch, int cycle, int word);
    hit.send = int'(bunch);
    hit.slot = 2 * cycle + word;
    return hit;
  endfunction

  function automatic bit delivered_track(int x, longint bunch);
    foreach (delivered[i])
      if (delivered[i][31:21] == 11'(x) && delivered[i][47:38] == 10'(ext_of(bunch))) return 1;
    return 0;
  endfunction

  // One track in each sector, its three hits presented exactly LATE_WINDOW
  // bunches after their stamp, sector k in word k % 2 of hit cycle k / 2.
  // Four more tracks presented one bunch later still must be dropped. The
  // cases are checked here as well as by the model.
  task automatic test_window();
    for (int late_window = 0; late_window <= 5; late_window++) begin
      int status[STATUS_COUNT];
      planned_hit_t plan[$];
      int filed_x[4];
      int dropped_x[4];
      longint filed_bunch;
      longint dropped_bunch;
      start_scenario($sformatf("hits presented exactly LATE_WINDOW %0d bunches late", late_window),
                     {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE}, {late_window, 12, 20}, 0);
      filed_bunch = trig_abs + 2;
      dropped_bunch = filed_bunch + 8;
      for (int slot = 0; slot < 4; slot++) begin
        int fine;
        fine = $urandom_range(31, 0);
        filed_x[slot] = stim.track(plan, slot, 4 + slot, 2, int'(filed_bunch), fine, int'(filed_bunch), fine,
                                   int'(filed_bunch), fine);
        for (int i = plan.size() - 3; i < plan.size(); i++)
          plan[i] = presented(plan[i], filed_bunch + late_window, slot / 2, slot % 2);
        dropped_x[slot] = stim.track(plan, slot, 10 + slot, 2, int'(dropped_bunch), fine, int'(dropped_bunch), fine,
                                     int'(dropped_bunch), fine);
        for (int i = plan.size() - 3; i < plan.size(); i++)
          plan[i] = presented(plan[i], dropped_bunch + late_window + 1, slot / 2, slot % 2);
      end
      put_plan(plan);
      wait_bunches(12);
      end_scenario(status);

      for (int slot = 0; slot < 4; slot++) begin
        string place;
        place = $sformatf("word %0d of hit cycle %0d", slot % 2, slot / 2);
        if (!delivered_track(filed_x[slot], filed_bunch))
          fail($sformatf("LATE_WINDOW %0d: track presented %0d bunches late as %s was not found", late_window, late_window,
                         place));
        if (delivered_track(dropped_x[slot], dropped_bunch))
          fail($sformatf("LATE_WINDOW %0d: track presented %0d bunches late as %s was found", late_window, late_window + 1,
                         place));
      end
      if (status[STAT_OUT_OF_WINDOW] != 12)
        fail($sformatf("OUT_OF_WINDOW is %0d at LATE_WINDOW %0d, expected 12 for the tracks one bunch too late",
                       status[STAT_OUT_OF_WINDOW], late_window));
    end
  endtask

  // SEARCH RATE
  // Strips of a track in the middle of one position bin, and of a second
  // u and v pair that the same x hit accepts. The two u strips lie far
  // enough apart that neither crossed pair is accepted.
  function automatic bit centre_strips(int sector, int position, output int x, output int u[2], output int v[2]);
    for (int attempt = 0; attempt < 400; attempt++) begin
      u[0] = stim.centre_strip(PLANE_U, sector, position);
      v[0] = stim.centre_strip(PLANE_V, sector, position);
      x = ((u[0] + v[0]) << 8) / regs.scale_x;
      u[1] = stim.centre_strip(PLANE_U, sector, position);
      v[1] = stim.target_sum(x) - u[1] + $urandom_range(2, 0) - 1;
      if ((x >> 5) != 16 * sector + position || !stim.usable(PLANE_X, x)) continue;
      if (((v[1] - 512 * sector) >> 5) != position || !stim.usable(PLANE_V, v[1])) continue;
      if (u[0] + v[0] - stim.target_sum(x) > regs.tolerance || stim.target_sum(x) - u[0] - v[0] > regs.tolerance) continue;
      if (u[0] - u[1] <= regs.tolerance + 1 && u[1] - u[0] <= regs.tolerance + 1) continue;
      return 1;
    end
    return 0;
  endfunction

  // Every triplet that the model finds in internal bunches first to last,
  // certain or not, was delivered.
  function automatic int missing_triplets(int first, int last, output int found);
    int missing;
    missing = 0;
    found = 0;
    for (int bunch = first; bunch <= last; bunch++)
      if (model.group_of.exists(bunch))
        foreach (model.group_of[bunch].triplet[i]) begin
          found++;
          if (!model.group_of[bunch].triplet[i].matched) missing++;
        end
    return missing;
  endfunction

  // One x hit a bunch in one sector, alternating between positions 3 and 9,
  // early or late at random. Each has an accepted u and v pair in its own
  // bunch and another in its second bunch, every hit presented in its own
  // bunch, in the first hit cycle while its plane has a free word there.
  // EDGE_WINDOW is 0, so every u and v hit takes one write.
  task automatic rated_search_rate(int late_window = 2, int latency = 8, int count = 120);
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    int sector;
    int x[$];
    int u[$];
    int v[$];
    int u_second[$];
    int v_second[$];
    bit early[$];
    int found;
    int missing;
    int frames;
    longint first;

    start_scenario($sformatf("busiest sector with early and late x hits at random, LATE_WINDOW %0d, LATENCY %0d",
                             late_window, latency), {REG_LATE_WINDOW, REG_LATENCY, REG_EDGE_WINDOW, REG_TOLERANCE},
                   {late_window, latency, 0, $urandom_range(6, 2)}, 0);
    sector = 1;
    for (int b = 0; b < count; b++) begin
      int x_strip;
      int u_strip[2];
      int v_strip[2];
      if (!centre_strips(sector, (b % 2 == 0) ? 3 : 9, x_strip, u_strip, v_strip))
        fail($sformatf("bench: no track strips for x hit %0d", b));
      x.push_back(x_strip);
      u.push_back(u_strip[0]);
      v.push_back(v_strip[0]);
      u_second.push_back(u_strip[1]);
      v_second.push_back(v_strip[1]);
      early.push_back($urandom_range(1, 0));
    end

    first = trig_abs + 2;
    wait_bunch();
    for (int b = 0; b < count; b++) begin
      int bunch;
      int fine;
      int word;
      bunch = int'(first + b);
      fine = early[b] ? $urandom_range(15, 0) : $urandom_range(31, 16);
      plan.push_back(presented(stim.make_hit(PLANE_X, x[b], bunch, fine), bunch, 0, 0));
      plan.push_back(presented(stim.make_hit(PLANE_U, u[b], bunch, stim.fine_near(fine)), bunch, 0, 0));
      plan.push_back(presented(stim.make_hit(PLANE_V, v[b], bunch, stim.fine_near(fine)), bunch, 0, 0));
      word = 1;
      if (b + 1 < count && early[b + 1]) begin
        plan.push_back(presented(stim.make_hit(PLANE_U, u_second[b + 1], bunch, $urandom_range(31, 16)), bunch, 0, word));
        plan.push_back(presented(stim.make_hit(PLANE_V, v_second[b + 1], bunch, $urandom_range(31, 16)), bunch, 0, word));
        word++;
      end
      if (b > 0 && !early[b - 1]) begin
        plan.push_back(presented(stim.make_hit(PLANE_U, u_second[b - 1], bunch, $urandom_range(15, 0)), bunch, word / 2,
                                 word % 2));
        plan.push_back(presented(stim.make_hit(PLANE_V, v_second[b - 1], bunch, $urandom_range(15, 0)), bunch, word / 2,
                                 word % 2));
      end
      put_plan(plan);
      wait_bunch();
    end
    end_scenario(status);

    missing = missing_triplets(internal_of(first - 1), internal_of(first + count), found);
    $display("  %0d x hits at TOLERANCE %0d, %0d triplets found by the model, %0d not delivered, SEARCH_DROP %0d", count,
             regs.tolerance, found, missing, status[STAT_SEARCH_DROP]);
    if (found > 4 * count) fail($sformatf("bench: %0d triplets in %0d bunches, above four a bunch", found, count));
    if (missing > 0) fail($sformatf("%0d of %0d triplets not delivered at the busiest sector's rate", missing, found));
    if (status[STAT_SEARCH_DROP] != 0)
      fail($sformatf("SEARCH_DROP is %0d with early and late x hits at random, expected 0", status[STAT_SEARCH_DROP]));
    frames = frames_against_arrivals(status);
    if (frames == 0)
      fail($sformatf("TRIPLET_DROP %0d and DERAND_DROP %0d at the busiest sector's rate, so no frame was compared",
                     status[STAT_TRIPLET_DROP], status[STAT_DERAND_DROP]));
  endtask

  // HITS ANYWHERE IN THEIR WINDOW
  // The same load with nothing arranged: the two position bins are drawn for
  // the run, the strips anywhere inside them (so at EDGE_WINDOW 8 a hit within
  // eight strips of an edge takes two writes, and chance pairs come as they
  // fall), and every hit is presented at a random hit cycle and word of its
  // late-hit window.
  int spread_words[longint];        // used words by bunch and plane, one bit a word

  function automatic int bin_strip(int sector, int position);
    return 512 * sector + 32 * position + $urandom_range(31, 0);
  endfunction

  function automatic bit spread_strips(int sector, int position, output int x, output int u[2], output int v[2]);
    for (int attempt = 0; attempt < 400; attempt++) begin
      bit usable;
      x = bin_strip(sector, position);
      usable = stim.usable(PLANE_X, x);
      foreach (u[i]) begin
        u[i] = bin_strip(sector, position);
        v[i] = stim.target_sum(x) - u[i] + $urandom_range(2 * regs.tolerance, 0) - regs.tolerance;
        if (v[i] < 512 * sector + 32 * position || v[i] > 512 * sector + 32 * position + 31) usable = 0;
        if (!stim.usable(PLANE_U, u[i]) || !stim.usable(PLANE_V, v[i])) usable = 0;
      end
      if (usable) return 1;
    end
    return 0;
  endfunction

  function automatic void put_spread(ref planned_hit_t plan[$], input planned_hit_t hit, int bunch, int late_window);
    int choice[$];
    for (int delay = 0; delay <= late_window; delay++)
      for (int slot = 0; slot < 4; slot++) begin
        longint key;
        key = 4 * longint'(bunch + delay) + hit.plane;
        if (!spread_words.exists(key)) spread_words[key] = 0;
        if (!spread_words[key][slot]) choice.push_back(4 * delay + slot);
      end
    if (choice.size() == 0) begin
      fail($sformatf("bench: no free %s word in the window of a hit of bunch %0d", plane_name(hit.plane), bunch));
      return;
    end
    choice.shuffle();
    spread_words[4 * longint'(bunch + choice[0] / 4) + hit.plane][choice[0] % 4] = 1'b1;
    plan.push_back(presented(hit, bunch + choice[0] / 4, (choice[0] % 4) / 2, choice[0] % 2));
  endfunction

  function automatic bit stim_in_bucket(int strip, int sector, int position);
    int local_strip;
    local_strip = strip - 512 * sector;
    return local_strip >= 32 * position - regs.edge_window && local_strip <= 32 * position + 31 + regs.edge_window;
  endfunction

  // Triplets that the drawn strips hold, chance pairs included: every u and v
  // pair in the four quadrants of each x hit that passes the tolerance. Also
  // the u array's accesses that the load needs at least: one write for each
  // bucket that a u hit reaches, and one read for each u bucket that a
  // quadrant with both buckets filled uses.
  function automatic int spread_triplets(int sector, int position[2], int x[$], int u[$], int v[$], int u_second[$],
                                         int v_second[$], bit early[$], output int u_writes, output int u_reads,
                                         output int accesses, output int v_accesses);
    int u_of[int][$];
    int v_of[int][$];
    bit u_read[longint];
    bit v_read[longint];
    int v_writes;
    int total;
    foreach (x[b]) begin
      u_of[b].push_back(u[b]);
      v_of[b].push_back(v[b]);
      if (b + 1 < x.size() && early[b + 1]) begin
        u_of[b].push_back(u_second[b + 1]);
        v_of[b].push_back(v_second[b + 1]);
      end
      if (b > 0 && !early[b - 1]) begin
        u_of[b].push_back(u_second[b - 1]);
        v_of[b].push_back(v_second[b - 1]);
      end
    end
    u_writes = 0;
    foreach (u_of[b])
      foreach (u_of[b][k])
        for (int p = 0; p < 16; p++) u_writes += stim_in_bucket(u_of[b][k], sector, p);
    v_writes = 0;
    foreach (v_of[b])
      foreach (v_of[b][k])
        for (int p = 0; p < 16; p++) v_writes += stim_in_bucket(v_of[b][k], sector, p);
    total = 0;
    foreach (x[b]) begin
      int pair_bin[2];
      pair_bin[0] = b;
      pair_bin[1] = early[b] ? b - 1 : b + 1;
      foreach (pair_bin[i])
        foreach (pair_bin[j]) begin
          bit u_filled;
          bit v_filled;
          if (!u_of.exists(pair_bin[i]) || !v_of.exists(pair_bin[j])) continue;
          u_filled = 0;
          v_filled = 0;
          foreach (u_of[pair_bin[i]][k]) u_filled |= stim_in_bucket(u_of[pair_bin[i]][k], sector, position[b % 2]);
          foreach (v_of[pair_bin[j]][m]) v_filled |= stim_in_bucket(v_of[pair_bin[j]][m], sector, position[b % 2]);
          if (u_filled && v_filled) begin
            u_read[16 * longint'(pair_bin[i]) + position[b % 2]] = 1;
            v_read[16 * longint'(pair_bin[j]) + position[b % 2]] = 1;
          end
          foreach (u_of[pair_bin[i]][k])
            foreach (v_of[pair_bin[j]][m]) begin
              int residual;
              if (!stim_in_bucket(u_of[pair_bin[i]][k], sector, position[b % 2])
                  || !stim_in_bucket(v_of[pair_bin[j]][m], sector, position[b % 2])) continue;
              residual = u_of[pair_bin[i]][k] + v_of[pair_bin[j]][m] - stim.target_sum(x[b]);
              if (residual <= regs.tolerance && residual >= -regs.tolerance) total++;
            end
        end
    end
    u_reads = u_read.size();
    v_accesses = v_writes + v_read.size();
    accesses = (u_writes + u_reads > v_writes + v_read.size()) ? u_writes + u_reads : v_writes + v_read.size();
    return total;
  endfunction

  // With within_rate set, a draw that needs more than four accesses a bunch of the u or v array
  // (one a core cycle) is drawn again.
  task automatic spread_search_rate(int late_window, int latency, int edge_window, int count, bit within_rate = 0);
    int status[STATUS_COUNT];
    planned_hit_t plan[$];
    int sector;
    int position[2];
    int x[$];
    int u[$];
    int v[$];
    int u_second[$];
    int v_second[$];
    bit early[$];
    int drawn;
    int u_writes;
    int u_reads;
    int accesses;
    int v_accesses;
    int found;
    int missing;
    int frames;
    longint first;

    start_scenario($sformatf("busiest sector with hits anywhere in their window, LATE_WINDOW %0d, LATENCY %0d, EDGE_WINDOW %0d",
                             late_window, latency, edge_window), {REG_LATE_WINDOW, REG_LATENCY, REG_EDGE_WINDOW, REG_TOLERANCE},
                   {late_window, latency, edge_window, $urandom_range(6, 2)}, 0);
    sector = 1;
    position[0] = $urandom_range(14, 1);
    do position[1] = $urandom_range(14, 1); while (position[1] - position[0] < 2 && position[0] - position[1] < 2);
    // The east port carries four triplets a bunch, so a draw whose chance pairs take it above
    // that rate is drawn again.
    for (int attempt = 0; attempt < (within_rate ? 200 : 20); attempt++) begin
      x.delete();
      u.delete();
      v.delete();
      u_second.delete();
      v_second.delete();
      early.delete();
      for (int b = 0; b < count; b++) begin
        int x_strip;
        int u_strip[2];
        int v_strip[2];
        if (!spread_strips(sector, position[b % 2], x_strip, u_strip, v_strip))
          fail($sformatf("bench: no track strips for x hit %0d", b));
        x.push_back(x_strip);
        u.push_back(u_strip[0]);
        v.push_back(v_strip[0]);
        u_second.push_back(u_strip[1]);
        v_second.push_back(v_strip[1]);
        early.push_back($urandom_range(1, 0));
      end
      drawn = spread_triplets(sector, position, x, u, v, u_second, v_second, early, u_writes, u_reads, accesses,
                              v_accesses);
      if (drawn <= 4 * count && (!within_rate || accesses <= 4 * count)) break;
    end
    $display("  positions %0d and %0d, TOLERANCE %0d, %0d triplets drawn; the u array needs %0d writes and %0d reads, %0.2f accesses a bunch of its four; the v array %0.2f; the busier of u and v %0.2f",
             position[0], position[1], regs.tolerance, drawn, u_writes, u_reads, real'(u_writes + u_reads) / count,
             real'(v_accesses) / count, real'(accesses) / count);
    if (drawn > 4 * count) fail($sformatf("bench: no draw within four triplets a bunch (%0d in %0d bunches)", drawn, count));
    if (within_rate && accesses > 4 * count)
      fail($sformatf("bench: no draw within four accesses a bunch of each array (%0d in %0d bunches)", accesses, count));

    spread_words.delete();
    first = trig_abs + 2;
    for (int b = 0; b < count; b++) begin
      int bunch;
      int fine;
      bunch = int'(first + b);
      fine = early[b] ? $urandom_range(15, 0) : $urandom_range(31, 16);
      put_spread(plan, stim.make_hit(PLANE_X, x[b], bunch, fine), bunch, late_window);
      put_spread(plan, stim.make_hit(PLANE_U, u[b], bunch, stim.fine_near(fine)), bunch, late_window);
      put_spread(plan, stim.make_hit(PLANE_V, v[b], bunch, stim.fine_near(fine)), bunch, late_window);
      if (b + 1 < count && early[b + 1]) begin
        put_spread(plan, stim.make_hit(PLANE_U, u_second[b + 1], bunch, $urandom_range(31, 16)), bunch, late_window);
        put_spread(plan, stim.make_hit(PLANE_V, v_second[b + 1], bunch, $urandom_range(31, 16)), bunch, late_window);
      end
      if (b > 0 && !early[b - 1]) begin
        put_spread(plan, stim.make_hit(PLANE_U, u_second[b - 1], bunch, $urandom_range(15, 0)), bunch, late_window);
        put_spread(plan, stim.make_hit(PLANE_V, v_second[b - 1], bunch, $urandom_range(15, 0)), bunch, late_window);
      end
    end
    put_plan(plan);
    wait_bunches(count + late_window + 1);
    end_scenario(status);

    missing = missing_triplets(internal_of(first - 1), internal_of(first + count), found);
    $display("  %0d x hits, %0d triplets found by the model, %0d not delivered, SEARCH_DROP %0d, WRITE_DROP %0d", count,
             found, missing, status[STAT_SEARCH_DROP], status[STAT_WRITE_DROP]);
    if (missing > 0) fail($sformatf("%0d of %0d triplets not delivered at the busiest sector's rate", missing, found));
    if (status[STAT_SEARCH_DROP] != 0)
      fail($sformatf("SEARCH_DROP is %0d with hits anywhere in their window, expected 0", status[STAT_SEARCH_DROP]));
    frames = frames_against_arrivals(status);
    if (frames == 0)
      fail($sformatf("TRIPLET_DROP %0d and DERAND_DROP %0d at the busiest sector's rate, so no frame was compared",
                     status[STAT_TRIPLET_DROP], status[STAT_DERAND_DROP]));
  endtask

  // Nothing dropped after acceptance, so each frame counts exactly the
  // triplets of its bunch that arrived. Returns the frames compared.
  function automatic int frames_against_arrivals(int status[STATUS_COUNT]);
    int compared;
    compared = 0;
    if (status[STAT_TRIPLET_DROP] != 0 || status[STAT_DERAND_DROP] != 0) return 0;
    foreach (model.frame_seen[b]) begin
      int arrived;
      arrived = model.received_in_bunch.exists(b) ? model.received_in_bunch[b] : 0;
      if (arrived > 255) arrived = 255;
      compared++;
      if (model.frame_seen[b] != arrived)
        fail($sformatf("frame of internal bunch %0d counts %0d, %0d triplets arrived", b, model.frame_seen[b], arrived));
    end
    return compared;
  endfunction

  // LEAST LATENCY
  // A lone late x hit at position 12 of sector 3 with two to four u and two
  // to four v hits there in its bunch c and in c + 1, each presented up to
  // LATE_WINDOW - 1 bunches late, the hits of c + 1 as late as their words
  // allow. Word 1 of the second hit cycle is left free. Strips nine apart
  // accept only pairs of the same index, and the sets are drawn so that the
  // x hit accepts one to four pairs over its four quadrants. Cases are seven
  // bunches apart.
  function automatic bit [3:0] index_set();
    bit [3:0] set;
    do set = 4'($urandom_range(15, 0)); while ($countones(set) < 2);
    return set;
  endfunction

  // Presents a hit of bunch `bunch` `late` bunches late, or earlier when
  // that bunch has no free word of its plane, or later up to `most`.
  int late_words[longint];

  function automatic void put_late(ref planned_hit_t plan[$], input planned_hit_t hit, int bunch, int late,
                                   int most = -1);
    for (int step = 0; step <= ((most > late) ? most : late); step++) begin
      longint key;
      int delay;
      delay = (step <= late) ? late - step : step;
      key = 4 * longint'(bunch + delay) + hit.plane;
      if (!late_words.exists(key)) late_words[key] = 0;
      if (late_words[key] < 3) begin
        plan.push_back(presented(hit, bunch + delay, late_words[key] / 2, late_words[key] % 2));
        late_words[key]++;
        return;
      end
    end
    fail($sformatf("bench: no free %s word for a hit of bunch %0d", plane_name(hit.plane), bunch));
  endfunction

  task automatic least_latency_lone();
    int status[STATUS_COUNT];
    int late_window;
    int cases;
    int found;
    int missing;
    longint first;

    late_window = 4;
    cases = 24;
    start_scenario("lone late x hits at the least LATENCY",
                   {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                   {late_window, late_window + LATENCY_ABOVE_WINDOW, $urandom_range(8, 2)}, 0);
    late_words.delete();
    first = trig_abs + 2;
    for (int k = 0; k < cases; k++) begin
      planned_hit_t plan[$];
      bit [3:0] u_set[2];
      bit [3:0] v_set[2];
      int accepted;
      int x;
      int c;
      c = int'(first + 7 * k);
      while (trig_abs + 1 < c) wait_bunch();
      do begin
        foreach (u_set[i]) u_set[i] = index_set();
        foreach (v_set[i]) v_set[i] = index_set();
        accepted = 0;
        foreach (u_set[i]) foreach (v_set[j]) accepted += $countones(u_set[i] & v_set[j]);
      end while (accepted < 1 || accepted > 4);
      x = 512 * 3 + 32 * 12 + $urandom_range(18, 14);
      for (int rel = 1; rel >= 0; rel--)
        for (int i = 0; i < 4; i++) begin
          if (u_set[rel][i])
            put_late(plan, stim.make_hit(PLANE_U, x - 13 + 9 * i, c + rel, $urandom_range(31, 0)), c + rel,
                     (rel == 1) ? late_window - 1 : $urandom_range(late_window - 1, 0));
          if (v_set[rel][i])
            put_late(plan, stim.make_hit(PLANE_V, x + 13 - 9 * i, c + rel, $urandom_range(31, 0)), c + rel,
                     (rel == 1) ? late_window - 1 : $urandom_range(late_window - 1, 0));
        end
      put_late(plan, stim.make_hit(PLANE_X, x, c, $urandom_range(31, 16)), c, $urandom_range(late_window - 1, 0));
      put_plan(plan);
    end
    wait_bunches(12);
    end_scenario(status);

    missing = missing_triplets(internal_of(first - 1), internal_of(first + 7 * cases), found);
    $display("  %0d lone x hits, %0d triplets found by the model, %0d not delivered, SEARCH_DROP %0d", cases, found,
             missing, status[STAT_SEARCH_DROP]);
    if (missing > 0) fail($sformatf("%0d of %0d triplets of lone x hits not delivered at LATENCY %0d", missing, found,
                                    late_window + LATENCY_ABOVE_WINDOW));
    if (status[STAT_SEARCH_DROP] != 0)
      fail($sformatf("SEARCH_DROP is %0d for lone x hits at LATENCY %0d, expected 0", status[STAT_SEARCH_DROP],
                     late_window + LATENCY_ABOVE_WINDOW));
  endtask

  // Light traffic at the least LATENCY: in each bunch an x hit in about a
  // third of the sectors, at a random position, with one or two accepted u
  // and v pairs in its bunch, every hit presented up to LATE_WINDOW - 1
  // bunches late.
  task automatic least_latency_light();
    int status[STATUS_COUNT];
    int late_window;
    int bunches;
    int x_hits;
    int found;
    int missing;
    longint first;

    late_window = 4;
    bunches = 150;
    start_scenario("light traffic at the least LATENCY", {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE},
                   {late_window, late_window + LATENCY_ABOVE_WINDOW, $urandom_range(8, 2)}, 0);
    late_words.delete();
    x_hits = 0;
    first = trig_abs + 2;
    for (int b = 0; b < bunches; b++) begin
      planned_hit_t plan[$];
      int bunch;
      while (trig_abs + 1 < first + b) wait_bunch();
      bunch = int'(first + b);
      for (int sector = 0; sector < 4; sector++) begin
        int position;
        int x;
        int u;
        int v;
        int fine;
        if ($urandom_range(2, 0) != 0) continue;
        position = $urandom_range(15, 0);
        if (!stim.make_strips(sector, position, 1, x, u, v)) continue;
        fine = $urandom_range(31, 0);
        x_hits++;
        put_late(plan, stim.make_hit(PLANE_X, x, bunch, fine), bunch, $urandom_range(late_window - 1, 0), late_window - 1);
        put_late(plan, stim.make_hit(PLANE_U, u, bunch, stim.fine_near(fine)), bunch, $urandom_range(late_window - 1, 0),
                 late_window - 1);
        put_late(plan, stim.make_hit(PLANE_V, v, bunch, stim.fine_near(fine)), bunch, $urandom_range(late_window - 1, 0),
                 late_window - 1);
        if ($urandom_range(1, 0) == 1) begin
          int x_other;
          int u_other;
          int v_other;
          if (stim.make_strips(sector, position, 1, x_other, u_other, v_other)) begin
            u_other = stim.target_sum(x) - v_other;
            if (in_bucket(PLANE_U, u_other, sector, position) && stim.usable(PLANE_U, u_other)) begin
              put_late(plan, stim.make_hit(PLANE_U, u_other, bunch, stim.fine_near(fine)), bunch,
                       $urandom_range(late_window - 1, 0), late_window - 1);
              put_late(plan, stim.make_hit(PLANE_V, v_other, bunch, stim.fine_near(fine)), bunch,
                       $urandom_range(late_window - 1, 0), late_window - 1);
            end
          end
        end
      end
      put_plan(plan);
    end
    wait_bunches(12);
    end_scenario(status);

    missing = missing_triplets(internal_of(first - 1), internal_of(first + bunches + 1), found);
    $display("  %0d x hits, %0d triplets found by the model, %0d not delivered, SEARCH_DROP %0d", x_hits, found, missing,
             status[STAT_SEARCH_DROP]);
    if (missing > 0) fail($sformatf("%0d of %0d triplets not delivered in light traffic at LATENCY %0d", missing, found,
                                    late_window + LATENCY_ABOVE_WINDOW));
    if (status[STAT_SEARCH_DROP] != 0)
      fail($sformatf("SEARCH_DROP is %0d in light traffic at LATENCY %0d, expected 0", status[STAT_SEARCH_DROP],
                     late_window + LATENCY_ABOVE_WINDOW));
  endtask

  task automatic test_search_rate();
    rated_search_rate();
    least_latency_lone();
    least_latency_light();
  endtask

  // RANDOM
  task automatic test_random();
    int status[STATUS_COUNT];
    int late_window;
    int latency;
    planned_hit_t plan[$];
    late_window = $urandom_range(5, 0);
    latency = $urandom_range(12, late_window + LATENCY_ABOVE_WINDOW);
    start_scenario("random configuration",
                   {REG_LATE_WINDOW, REG_LATENCY, REG_TOLERANCE, REG_SCALE_X, REG_SCALE_Y, REG_EDGE_WINDOW},
                   {late_window, latency, $urandom_range(20, 3), $urandom_range(516, 508), $urandom_range(255, 0),
                    $urandom_range(16, 0)});
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(95, 60);
    $display("  late window %0d, latency %0d, trk_ready %0d%%", late_window, latency, ready_percent);
    for (int b = 0; b < 150; b++) begin
      int bunch;
      int sector[4];
      int tracks;
      bunch = int'(trig_abs + 1);
      tracks = $urandom_range(2, 0);
      matcher_stimulus::shuffle(sector);
      for (int i = 0; i < tracks; i++) begin
        int x_rel;
        int u_rel;
        int v_rel;
        int delay;
        x_rel = $urandom_range(1, 0);
        u_rel = $urandom_range(1, 0);
        v_rel = $urandom_range(1, 0);
        delay = (late_window >= 3) ? $urandom_range(late_window - 2, 0) : 0;
        void'(stim.track(plan, sector[i], $urandom_range(15, 0), $urandom_range(3, 0), bunch + x_rel, $urandom_range(31, 0),
                         bunch + u_rel, $urandom_range(31, 0), bunch + v_rel, $urandom_range(31, 0), delay));
      end
      if ($urandom_range(3, 0) == 0) plan.push_back(stim.noise_hit($urandom_range(2, 0), bunch, $urandom_range(3, 0)));
      foreach (plan[i]) if (plan[i].send < bunch) plan[i].send = bunch;
      put_plan(plan);
      wait_bunch();
    end
    end_scenario(status);
  endtask

  // FIRST FRAME AFTER A LATENCY WRITE
  // Not in the sign-off run list: with LATENCY lowered from 12 to 5 between
  // the edges of internal bunches 9 and 16, the frames stay at 0 until bunch
  // 25 (see the pending list). The write takes effect within 24 core cycles of
  // its last byte, so that byte is placed 1 to 3 core cycles into a trigger
  // bunch and the alignment makes that bunch internal bunch 9.
  task automatic test_latency_lowered();
    int status[STATUS_COUNT];
    realtime bunch_length;
    realtime last_byte;
    realtime phase;
    longint nine;
    start_scenario("LATENCY lowered from 12 to 5 after the alignment", {REG_LATE_WINDOW, REG_LATENCY}, {0, 12}, 0, -1, 0);
    bunch_length = 4.0 * period_ns;
    do begin
      @(posedge clk_ring);
      last_byte = $realtime + 5 * ring_period_ns;
      nine = trig_abs + longint'($floor((last_byte - trig_bunch_time) / bunch_length));
      phase = last_byte - trig_bunch_time - real'(nine - trig_abs) * bunch_length;
    end while (phase < period_ns || phase > 3.0 * period_ns);
    ring_write(REG_LATENCY, 5);
    $display("  last byte of the LATENCY write %0.2f ns into trigger bunch %0d", phase, nine);

    while (trig_abs < nine - 11) wait_bunch();
    if (trig_abs != nine - 11) fail("bench: too late for the bx_bcr rise");
    garbage_until = core_edge + 8;
    bcr_request = 1;
    for (int i = 0; i < 100 && !(dut_aligned && internal >= 8); i++) @(posedge clk_core);
    if (internal0_abs + 9 != nine) fail($sformatf("bench: internal bunch 9 is trigger bunch %0d, not %0d", internal0_abs + 9, nine));

    // frames from internal bunch 17 on count bunch 8 on
    model.frames_from = 17;
    while (internal < 12) @(posedge clk_core);
    model.capture_config();
    wait_bunches(24);
    end_scenario(status);
  endtask

  // SMOKE
  task automatic test_smoke();
    int status[STATUS_COUNT];
    start_scenario("smoke");
    traffic(24, 2, 0);
    end_scenario(status);
  endtask

  // RUNS
  // Each run's scenarios start in an initial block of their own, so that the simulator builds one
  // function for each run rather than a single function of every run, which took the C++ compiler
  // half an hour.
  event  run_start;
  bit    run_done;
  string run_name;

  task automatic run_test(string name);
    bit known;
    known = 1;
    case (name)
      "workload":     ;
      "bcr":          ;
      "align":        ;
      "reset":        ;
      "reset_sweep":  ;
      "ring":         ;
      "split":        ;
      "latency":      ;
      "backpressure": ;
      "busy":         ;
      "overload":     ;
      "random":       ;
      "window":       ;
      "search_rate":  ;
      "rated_default_latency": ;
      "rated_least_latency": ;
      "spread_default_latency": ;
      "spread_least_latency": ;
      "spread_rate_least_latency": ;
      "spread_edge_default_latency": ;
      "spread_edge_least_latency": ;
      "lone_frame":   ;
      "cut_backlog":  ;
      "ring_of_jobs": ;
      "frame_saturation": ;
      "pairless_cut": ;
      "search_at_deadline": ;
      "lone_first_test": ;
      "latency_lowered": ;
      "smoke":        ;
      "merge_burst":  ;
      "merge_lag":    ;
      "drop_count":   ;
      "realign_numbering": ;
      "ring_after_reset": ;
      "reset_mid_access": ;
      default:        known = 0;
    endcase
    if (!known) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    run_name = name;
    -> run_start;
    wait (run_done);
  endtask

  initial begin : run_workload
    @(run_start);
    if (run_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin : run_bcr
    @(run_start);
    if (run_name == "bcr") begin
      test_bcr();
      test_realign_numbering();
      run_done = 1;
    end
  end

  initial begin : run_align
    @(run_start);
    if (run_name == "align") begin
      test_align();
      run_done = 1;
    end
  end

  initial begin : run_reset
    @(run_start);
    if (run_name == "reset") begin
      test_reset();
      test_reset_mid_access();
      run_done = 1;
    end
  end

  initial begin : run_reset_sweep
    @(run_start);
    if (run_name == "reset_sweep") begin
      test_reset_sweep();
      run_done = 1;
    end
  end

  initial begin : run_ring
    @(run_start);
    if (run_name == "ring") begin
      test_ring();
      test_ring_after_reset();
      run_done = 1;
    end
  end

  initial begin : run_split
    @(run_start);
    if (run_name == "split") begin
      test_split();
      test_window();
      run_done = 1;
    end
  end

  initial begin : run_latency
    @(run_start);
    if (run_name == "latency") begin
      test_latency();
      test_latency_lowered();
      run_done = 1;
    end
  end

  initial begin : run_backpressure
    @(run_start);
    if (run_name == "backpressure") begin
      test_backpressure();
      test_merge_burst();
      run_done = 1;
    end
  end

  initial begin : run_busy
    @(run_start);
    if (run_name == "busy") begin
      test_busy();
      test_search_rate();
      run_done = 1;
    end
  end

  initial begin : run_overload
    @(run_start);
    if (run_name == "overload") begin
      test_overload();
      test_merge_lag();
      test_drop_count();
      test_search_at_deadline();
      test_full_ring();
      run_done = 1;
    end
  end

  initial begin : run_random
    @(run_start);
    if (run_name == "random") begin
      test_random();
      run_done = 1;
    end
  end

  initial begin : run_window
    @(run_start);
    if (run_name == "window") begin
      test_window();
      run_done = 1;
    end
  end

  initial begin : run_search_rate
    @(run_start);
    if (run_name == "search_rate") begin
      test_search_rate();
      run_done = 1;
    end
  end

  initial begin : run_rated_default_latency
    @(run_start);
    if (run_name == "rated_default_latency") begin
      for (int draw = 0; draw < 24; draw++) rated_search_rate(2, 8, 120);
      run_done = 1;
    end
  end

  initial begin : run_rated_least_latency
    @(run_start);
    if (run_name == "rated_least_latency") begin
      for (int draw = 0; draw < 24; draw++) begin
        int late_window;
        late_window = $urandom_range(5, 1);
        rated_search_rate(late_window, late_window + LATENCY_ABOVE_WINDOW, 60);
      end
      run_done = 1;
    end
  end

  initial begin : run_spread_default_latency
    @(run_start);
    if (run_name == "spread_default_latency") begin
      int draws;
      draws = 40;
      void'($value$plusargs("draws=%d", draws));
      for (int draw = 0; draw < draws; draw++) spread_search_rate(2, 8, 0, 120);
      run_done = 1;
    end
  end

  initial begin : run_spread_least_latency
    @(run_start);
    if (run_name == "spread_least_latency") begin
      int draws;
      draws = 24;
      void'($value$plusargs("draws=%d", draws));
      for (int draw = 0; draw < draws; draw++) begin
        int late_window;
        late_window = $urandom_range(5, 1);
        spread_search_rate(late_window, late_window + LATENCY_ABOVE_WINDOW, 0, 60);
      end
      run_done = 1;
    end
  end

  // The same load at the least LATENCY of a random LATE_WINDOW and a random EDGE_WINDOW from 0
  // to 3, every draw within four accesses a bunch of each u and v array (at EDGE_WINDOW 4 this
  // load needs more in most draws).
  initial begin : run_spread_rate_least_latency
    @(run_start);
    if (run_name == "spread_rate_least_latency") begin
      int draws;
      draws = 24;
      void'($value$plusargs("draws=%d", draws));
      for (int draw = 0; draw < draws; draw++) begin
        int late_window;
        late_window = $urandom_range(5, 1);
        spread_search_rate(late_window, late_window + LATENCY_ABOVE_WINDOW, $urandom_range(3, 0), 60, 1);
      end
      run_done = 1;
    end
  end

  initial begin : run_spread_edge_default_latency
    @(run_start);
    if (run_name == "spread_edge_default_latency") begin
      int draws;
      draws = 12;
      void'($value$plusargs("draws=%d", draws));
      for (int draw = 0; draw < draws; draw++) spread_search_rate(2, 8, 8, 120);
      run_done = 1;
    end
  end

  initial begin : run_spread_edge_least_latency
    @(run_start);
    if (run_name == "spread_edge_least_latency") begin
      int draws;
      draws = 24;
      void'($value$plusargs("draws=%d", draws));
      for (int draw = 0; draw < draws; draw++) begin
        int late_window;
        late_window = $urandom_range(5, 1);
        spread_search_rate(late_window, late_window + LATENCY_ABOVE_WINDOW, 8, 60);
      end
      run_done = 1;
    end
  end

  initial begin : run_lone_frame
    @(run_start);
    if (run_name == "lone_frame") begin
      test_lone_frame();
      run_done = 1;
    end
  end

  initial begin : run_cut_backlog
    @(run_start);
    if (run_name == "cut_backlog") begin
      test_cut_backlog();
      run_done = 1;
    end
  end

  initial begin : run_ring_of_jobs
    @(run_start);
    if (run_name == "ring_of_jobs") begin
      test_ring_of_jobs();
      run_done = 1;
    end
  end

  initial begin : run_frame_saturation
    @(run_start);
    if (run_name == "frame_saturation") begin
      test_frame_saturation();
      run_done = 1;
    end
  end

  initial begin : run_pairless_cut
    @(run_start);
    if (run_name == "pairless_cut") begin
      test_pairless_cut();
      run_done = 1;
    end
  end

  initial begin : run_search_at_deadline
    @(run_start);
    if (run_name == "search_at_deadline") begin
      test_search_at_deadline();
      run_done = 1;
    end
  end

  initial begin : run_lone_first_test
    @(run_start);
    if (run_name == "lone_first_test") begin
      test_lone_first_test();
      run_done = 1;
    end
  end

  initial begin : run_latency_lowered
    @(run_start);
    if (run_name == "latency_lowered") begin
      test_latency_lowered();
      run_done = 1;
    end
  end

  initial begin : run_smoke
    @(run_start);
    if (run_name == "smoke") begin
      test_smoke();
      run_done = 1;
    end
  end

  initial begin : run_merge_burst
    @(run_start);
    if (run_name == "merge_burst") begin
      test_merge_burst();
      run_done = 1;
    end
  end

  initial begin : run_merge_lag
    @(run_start);
    if (run_name == "merge_lag") begin
      test_merge_lag();
      run_done = 1;
    end
  end

  initial begin : run_drop_count
    @(run_start);
    if (run_name == "drop_count") begin
      test_drop_count();
      run_done = 1;
    end
  end

  initial begin : run_realign_numbering
    @(run_start);
    if (run_name == "realign_numbering") begin
      test_realign_numbering();
      run_done = 1;
    end
  end

  initial begin : run_ring_after_reset
    @(run_start);
    if (run_name == "ring_after_reset") begin
      test_ring_after_reset();
      run_done = 1;
    end
  end

  initial begin : run_reset_mid_access
    @(run_start);
    if (run_name == "reset_mid_access") begin
      test_reset_mid_access();
      run_done = 1;
    end
  end
