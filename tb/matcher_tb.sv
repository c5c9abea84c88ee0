`timescale 1ns/1ps

module matcher_tb;
  import matcher_model_pkg::*;
  import matcher_stimulus_pkg::*;

  // CLOCKS
  real period_ns = 7.35;
  real ring_period_ns = 100.0;
  real ring_phase_ns = 13.0;          // keeps the ring edges off the core edges at the start
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  // Both clocks wait for the power-up reset, so that no register takes an edge
  // from the state that it starts in.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    wait (rst_n === 1'b0 && ring_rst_n === 1'b0);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (rst_n === 1'b0 && ring_rst_n === 1'b0);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // DESIGN
  logic        rst_n = 1'b1;               // falls a few ps after time 0, so that its edge is seen
  logic        ring_rst_n = 1'b1;
  logic [63:0] hit_x_data = '0;
  logic [63:0] hit_u_data = '0;
  logic [63:0] hit_v_data = '0;
  logic [1:0]  hit_x_valid = '0;
  logic [1:0]  hit_u_valid = '0;
  logic [1:0]  hit_v_valid = '0;
  wire  [47:0] trk_data;
  wire         trk_valid;
  logic        trk_ready = 1'b1;
  logic        bx_bcr = 1'b0;
  wire  [15:0] bx_frame;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [72:0] scan_in = '0;
  wire  [72:0] scan_out;

  matcher dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .hit_x_data     (hit_x_data),
    .hit_u_data     (hit_u_data),
    .hit_v_data     (hit_v_data),
    .hit_x_valid    (hit_x_valid),
    .hit_u_valid    (hit_u_valid),
    .hit_v_valid    (hit_v_valid),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .bx_bcr         (bx_bcr),
    .bx_frame       (bx_frame),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  localparam int LATENCY_ABOVE_WINDOW = 5;  // least LATENCY is LATE_WINDOW plus this
  matcher_registers regs = new;
  matcher_model model = new(regs);
  matcher_stimulus stim = new(regs);
  string test_name = "workload";
  int no_config[$];
  int bench_errors = 0;
  int scenario_errors = 0;
  int frames_checked = 0;
  int ring_packets = 0;

  int printed = 0;

  // Messages are limited in each scenario; the count goes on.
  function automatic void fail(string text);
    bench_errors++;
    printed++;
    if (printed <= 20) $display("BENCH FAIL %0t ns: %s", longint'($realtime), text);
  endfunction

  function automatic int mod4(longint value);
    return int'(((value % 4) + 4) % 4);
  endfunction

  // TRIGGER LINK
  // Core edges count from time 0. The trigger link's bunch edges fall on edges
  // with (edge - trig_phase) mod 4 = 0, its hit edges on every second edge.
  longint core_edge = 0;
  int     trig_phase = 0;
  longint trig_abs = 0;
  int     trig_ext = 0;
  longint trig_bunch_start = 0;
  realtime trig_bunch_time = 0.0;
  int     ext_history[longint];
  bit     bcr_request = 0;
  longint bcr_rise_bunch = -10;
  longint bcr_raise_edge = -1;
  longint bcr_lower_edge = -1;
  longint rise_edge = -1;
  longint rst_release_edge = -1;

  function automatic bit trigger_bunch_edge(longint at_edge);
    return mod4(at_edge - trig_phase) == 0;
  endfunction

  function automatic bit trigger_hit_edge(longint at_edge);
    return mod4(at_edge - trig_phase) % 2 == 0;
  endfunction

  function automatic longint edge_of_bunch(longint bunch);
    return trig_bunch_start + 4 * (bunch - trig_abs);
  endfunction

  // External number that the trigger link gives trigger bunch `bunch`.
  function automatic int ext_of(longint bunch);
    if (bunch <= trig_abs) return ext_history.exists(bunch) ? ext_history[bunch] : 0;
    if (bcr_rise_bunch == trig_abs) return wrap1024(int'(bunch - trig_abs - 1));
    if (bcr_request) return (bunch == trig_abs + 1) ? wrap1024(trig_ext + 1) : wrap1024(int'(bunch - trig_abs - 2));
    return wrap1024(trig_ext + int'(bunch - trig_abs));
  endfunction

  // OUR CLOCK MODEL
  // Our clk_bx pulses and bunch numbers as the specification gives them, so
  // that frames, hit filing and latency can be checked from outside.
  bit     dut_aligned = 0;
  int     dut_phase = 0;
  longint dut_last_pulse = -100;
  longint first_pulse_edge = -1;
  bit     realign = 0;
  longint realign_commit = -1;
  bit     numbering_pending = 0;
  int     internal = -1;
  int     dut_ext = -1;
  int     dut_ext_old = -1;
  int     keep_left = 0;
  bit     dut_wrapped = 0;            // our numbering has passed 1023 since it began
  longint internal0_abs = 0;
  longint pulse_edge[int];

  task automatic core_edge_step();
    bit pulse;
    core_edge++;

    // trigger link
    if (trigger_bunch_edge(core_edge)) begin
      trig_abs++;
      trig_bunch_start = core_edge;
      trig_bunch_time = $realtime;
      trig_ext = (bcr_rise_bunch == trig_abs - 1) ? 0 : wrap1024(trig_ext + 1);
      ext_history[trig_abs] = trig_ext;
      if (bcr_request) begin
        bcr_request = 0;
        bcr_rise_bunch = trig_abs;
        bcr_raise_edge = core_edge + 1;
        bcr_lower_edge = core_edge + 5;
        rise_edge = core_edge + 2;
      end
    end

    // reset and alignment
    if (!rst_n) begin
      dut_aligned = 0;
      realign = 0;
      first_pulse_edge = -1;
      internal = -1;
    end else if (rise_edge == core_edge && core_edge > rst_release_edge + 3) begin
      if (!dut_aligned) first_pulse_edge = core_edge + 2;
      else if (dut_phase != trig_phase) begin
        realign = 1;
        realign_commit = core_edge + 1;
      end
      numbering_pending = 1;
    end

    pulse = 0;
    if (!rst_n) pulse = 0;
    else if (!dut_aligned) begin
      if (first_pulse_edge == core_edge) begin
        dut_aligned = 1;
        dut_phase = trig_phase;
        internal = -1;
        internal0_abs = trig_abs;
        model.capture_config();
        pulse = 1;
      end
    end else if (realign) begin
      if (core_edge <= realign_commit) pulse = mod4(core_edge - dut_phase) == 0;
      else if (trigger_bunch_edge(core_edge) && core_edge >= dut_last_pulse + 4) begin
        pulse = 1;
        realign = 0;
        dut_phase = trig_phase;
      end
    end else pulse = mod4(core_edge - dut_phase) == 0;

    if (pulse) begin
      int ext;
      int ext_old;
      bit keep;
      bit on_edge;
      internal++;
      dut_last_pulse = core_edge;
      pulse_edge[internal] = core_edge;
      on_edge = trigger_bunch_edge(core_edge);
      keep = 0;
      ext_old = -1;
      if (internal == 0) begin
        ext = 0;
        numbering_pending = 0;
        keep_left = 0;
        dut_wrapped = 0;
      end else if (on_edge || (numbering_pending && core_edge >= rise_edge)) begin
        // A committed pulse after the rise starts new bunch 0, and the next trigger edge's bunch is 1.
        ext = on_edge ? trig_ext : 0;
        if (numbering_pending) begin
          numbering_pending = 0;
          dut_ext_old = (dut_ext < 0) ? -1 : wrap1024(dut_ext + 1);
          keep_left = model.late_window + 1;
          dut_wrapped = 0;
        end else begin
          if (keep_left > 0 && dut_ext_old >= 0) dut_ext_old = wrap1024(dut_ext_old + 1);
          if (ext == 0 && dut_ext == 1023) dut_wrapped = 1;
        end
      end else if (bcr_rise_bunch == trig_abs && core_edge > trig_bunch_start) ext = -1;
      else begin
        ext = (dut_ext < 0) ? -1 : wrap1024(dut_ext + 1);
        if (ext == 0) dut_wrapped = 1;
      end
      if (keep_left > 0) begin
        keep = 1;
        ext_old = dut_ext_old;
        keep_left--;
      end
      dut_ext = ext;
      model.start_bunch(internal, core_edge, ext, ext_old, keep, dut_wrapped);
    end

    // hit words that our clk_hit takes at this edge, also during a
    // realignment by an even number of core cycles, which keeps them all
    if (dut_aligned && (!realign || mod4(trig_phase - dut_phase) % 2 == 0) && mod4(core_edge - dut_phase) % 2 == 0)
      report_hits();
  endtask

  always @(posedge clk_core) core_edge_step();

  // FRAME TRACE
  bit           frame_trace = 0;
  logic [15:0]  frame_word[int];        // bx_frame by the internal bunch that it counts
  logic [15:0]  frame_during[int];      // bx_frame by the internal bunch in which it is driven
  planned_hit_t traced_hit[$];          // as sent, with its stamp

  // HIT LINKS
  logic [31:0] hit_schedule[longint];
  longint garbage_until = -1;
  int     hits_sent = 0;

  function automatic longint schedule_key(longint at_edge, int plane, int word);
    return (at_edge << 3) | longint'(plane << 1) | longint'(word);
  endfunction

  // Schedules one planned hit. Returns 0 when its bunch has no free slot.
  function automatic bit put_hit(planned_hit_t hit);
    int stamp;
    int raw;
    longint at_edge;
    stamp = (hit.stamp >= 0) ? hit.stamp : ext_of(hit.bunch);
    raw = (((stamp << 5) | hit.fine) + regs.offset[hit.plane][hit.strip] + regs.walk[hit.tot]) & 'h7FFF;
    if (hit.send <= trig_abs) begin
      fail($sformatf("bench: hit planned for bunch %0d sent in the past (now %0d)", hit.send, trig_abs));
      return 0;
    end
    // a hit without a fixed slot may go up to two bunches later
    for (int later = 0; later <= ((hit.slot < 0) ? 2 : 0); later++)
      for (int slot = 0; slot < 4; slot++) begin
        if (hit.slot >= 0 && slot != hit.slot) continue;
        at_edge = edge_of_bunch(hit.send + later) + 2 + 2 * (slot >> 1);
        if (hit_schedule.exists(schedule_key(at_edge, hit.plane, slot & 1))) continue;
        hit_schedule[schedule_key(at_edge, hit.plane, slot & 1)] = hit_word(hit.strip, raw >> 5, raw & 31, hit.tot);
        hits_sent++;
        if (frame_trace) begin
          hit.stamp = stamp;
          hit.send += later;
          traced_hit.push_back(hit);
        end
        return 1;
      end
    fail($sformatf("bench: no free %s slot in bunch %0d", plane_name(hit.plane), hit.send));
    return 0;
  endfunction

  function automatic void put_plan(ref planned_hit_t plan[$]);
    foreach (plan[i]) void'(put_hit(plan[i]));
    plan.delete();
  endfunction

  // Words change a quarter period after the link's hit edge.
  task automatic drive_hits();
    logic [63:0] data[3];
    logic [1:0] valid[3];
    longint at_edge;
    if (!trigger_hit_edge(core_edge)) return;
    at_edge = core_edge + 2;
    for (int plane = 0; plane < 3; plane++)
      for (int word = 0; word < 2; word++) begin
        longint key;
        key = schedule_key(at_edge, plane, word);
        if (hit_schedule.exists(key)) begin
          data[plane][32 * word +: 32] = hit_schedule[key];
          valid[plane][word] = 1'b1;
          hit_schedule.delete(key);
        end else begin
          data[plane][32 * word +: 32] = $urandom;
          valid[plane][word] = (core_edge < garbage_until) ? 1'($urandom_range(1, 0)) : 1'b0;
        end
      end
    hit_x_data = data[0];
    hit_u_data = data[1];
    hit_v_data = data[2];
    hit_x_valid = valid[0];
    hit_u_valid = valid[1];
    hit_v_valid = valid[2];
  endtask

  task automatic report_hits();
    bit doubt;
    // The first clk_hit edge after alignment depends on our phase before it.
    doubt = internal <= 0;
    for (int word = 0; word < 2; word++) if (hit_x_valid[word]) model.add_hit(PLANE_X, hit_x_data[32 * word +: 32], core_edge, doubt);
    for (int word = 0; word < 2; word++) if (hit_u_valid[word]) model.add_hit(PLANE_U, hit_u_data[32 * word +: 32], core_edge, doubt);
    for (int word = 0; word < 2; word++) if (hit_v_valid[word]) model.add_hit(PLANE_V, hit_v_data[32 * word +: 32], core_edge, doubt);
  endtask

  // TRACK FIT
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  int     ready_mode = READY_ON;
  int     ready_percent = 70;
  longint stall_from = -1;
  longint stall_to = -1;

  task automatic drive_ready();
    logic ready;
    case (ready_mode)
      READY_RANDOM: ready = ($urandom_range(99, 0) < ready_percent);
      READY_TOGGLE: ready = ~trk_ready;
      default:      ready = 1'b1;
    endcase
    if (core_edge >= stall_from && core_edge < stall_to) ready = 1'b0;
    trk_ready = ready;
  endtask

  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    drive_hits();
    drive_ready();
  end

  // bx_bcr changes 40% into a bunch, 1.6 core periods after the bunch edge.
  always @(posedge clk_core) begin
    #(period_ns * 0.6);
    if (core_edge == bcr_raise_edge) bx_bcr = 1'b1;
    if (core_edge == bcr_lower_edge) bx_bcr = 1'b0;
  end

  // CORE OUTPUT MONITORS
  logic   trk_valid_seen = 1'b0;
  logic   trk_taken_seen = 1'b0;
  logic [47:0] trk_data_seen = '0;
  longint offer_edge = 0;
  longint transfers = 0;
  logic [47:0] delivered[$];            // every transfer of the scenario
  longint drain_until = -1;
  logic [15:0] frame_seen = '0;
  longint frame_change_edge = -100;
  bit     x_check_core = 0;
  bit     x_check_frame = 0;
  bit     core_reset_seen = 0;
  realtime rst_assert_time = -1000.0;
  bit     ring_reset_seen = 0;

  // Values read half a period after edge `core_edge` are those launched there.
  always @(negedge clk_core) begin
    if (!core_reset_seen) begin
    end else if (!rst_n || core_edge <= rst_release_edge + 2) begin
      if (trk_valid !== 1'b0) fail($sformatf("trk_valid %b while the core domain is in reset", trk_valid));
      // a reset asserted at this very instant has not yet reached the flops
      if (bx_frame !== 16'h0000 && !rst_n && $realtime > rst_assert_time)
        fail($sformatf("bx_frame %h during rst_n, %0.2f ns after its assertion", bx_frame, $realtime - rst_assert_time));
      trk_valid_seen = 1'b0;
      trk_taken_seen = 1'b0;
      frame_seen = '0;
    end else begin
      check_track_output();
      check_frame_output();
    end
  end

  task automatic check_track_output();
    if (x_check_core && $isunknown(trk_valid)) fail("trk_valid is unknown");
    if (trk_valid === 1'b1) begin
      if (x_check_core && $isunknown(trk_data)) fail($sformatf("trk_data %h is unknown while valid", trk_data));
      if (trk_valid_seen && !trk_taken_seen) begin
        if (trk_data !== trk_data_seen) fail($sformatf("trk_data changed from %h to %h before its transfer", trk_data_seen, trk_data));
      end else offer_edge = core_edge;
      if (trk_ready === 1'b1) begin
        model.add_arrival(trk_data, offer_edge, core_edge + 1);
        delivered.push_back(trk_data);
        transfers++;
      end
    end else begin
      if (trk_valid_seen && !trk_taken_seen) fail($sformatf("trk_valid fell before the transfer of %h", trk_data_seen));
      if (trk_ready === 1'b1 && core_edge < drain_until)
        fail($sformatf("no triplet offered at edge %0d while the backlog drains", core_edge + 1));
    end
    trk_valid_seen = (trk_valid === 1'b1);
    trk_taken_seen = (trk_valid === 1'b1) && (trk_ready === 1'b1);
    trk_data_seen = trk_data;
  endtask

  task automatic check_frame_output();
    if (x_check_frame && $isunknown(bx_frame)) fail($sformatf("bx_frame %h is unknown", bx_frame));
    if (!dut_aligned) begin
      if (bx_frame !== 16'h0000 && x_check_frame) fail($sformatf("bx_frame %h before the hit and bunch domains run", bx_frame));
      frame_seen = bx_frame;
      return;
    end
    if (bx_frame !== frame_seen) begin
      if (core_edge != dut_last_pulse)
        fail($sformatf("bx_frame changed at edge %0d, off our clk_bx edges (last at %0d)", core_edge, dut_last_pulse));
      if (core_edge - frame_change_edge < 4)
        fail($sformatf("bx_frame changed %0d core cycles after its previous change", core_edge - frame_change_edge));
      frame_change_edge = core_edge;
    end
    frame_seen = bx_frame;
    if (core_edge == dut_last_pulse) begin
      if (frame_trace) begin
        frame_word[internal - (model.latency + 4 + CUT_PAST_LATENCY)] = bx_frame;
        frame_during[internal] = bx_frame;
      end
      model.check_frame(internal, bx_frame);
      frames_checked++;
    end
  endtask

  // RING
  typedef struct {
    logic [7:0] data;
    bit valid;
    int tag;
  } ring_slot_t;

  class ring_expect;
    logic [7:0] value[5];
    longint first_edge;
    bit is_read;
    bit data_any;
    int address;
    int data_expected;
    int alternative[$];
    bit zero_allowed;
    int tag;
    int index;
    logic [15:0] observed;
  endclass

  typedef struct {
    realtime at;
    bit is_write;
    int address;
    int old_value;
    ring_expect expect_handle;
  } ring_access_t;

  ring_slot_t   ring_tx[$];
  ring_expect   ring_expected[$];
  ring_access_t ring_recent[$];
  int           reg_alternative[int][$];
  int           ring_read_data[int];
  longint       ring_edge = 0;
  int           ring_high_count = 0;
  logic [7:0]   ring_rx[$];
  int           ring_rx_tag = -1;
  int           next_tag = 1;
  int           current_tx_tag = 0;
  realtime      rst_release_time = -1000.0;
  realtime      own_read_zero_until = -1000.0;  // an own read may wait behind an exchange left open by rst_n
  bit           x_check_ring = 0;
  int           table_access_count = 0;

  function automatic bit core_access_doubt();
    return !rst_n || ($realtime - rst_release_time) < 60.0;
  endfunction

  // What the node received, as it sees it.
  task automatic ring_edge_step();
    ring_edge++;
    if (!ring_rst_n) begin
      ring_high_count = 0;
      ring_rx.delete();
      return;
    end
    if (ring_high_count < 2) begin
      ring_high_count++;
      return;
    end
    if (ring_in_valid !== 1'b1) begin
      ring_rx.delete();
      return;
    end
    if (ring_rx.size() == 0) ring_rx_tag = current_tx_tag;
    ring_rx.push_back(ring_in_data);
    if (ring_rx.size() == 5) begin
      packet_received(ring_rx[0], ring_rx[1], ring_rx[2], ring_rx[3], ring_rx[4], ring_rx_tag);
      ring_rx.delete();
    end
  endtask

  always @(posedge clk_ring) ring_edge_step();

  always @(posedge clk_ring) begin
    #(ring_period_ns / 4.0);
    if (ring_tx.size() > 0) begin
      ring_slot_t slot;
      slot = ring_tx.pop_front();
      ring_in_valid = slot.valid;
      ring_in_data = slot.valid ? slot.data : 8'($urandom);
      current_tx_tag = slot.tag;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
      current_tx_tag = 0;
    end
  end

  function automatic void packet_received(logic [7:0] command, logic [7:0] address_high, logic [7:0] address_low,
                                          logic [7:0] data_high, logic [7:0] data_low, int tag);
    ring_expect expected;
    int kind;
    int hop;
    int address;
    int data;
    ring_access_t access;
    kind = command[7:6];
    hop = command[5:0];
    address = {address_high, address_low};
    data = {data_high, data_low};
    // The first byte goes out at the fourth edge, so the next node takes it
    // at the fifth.
    expected = new;
    expected.first_edge = ring_edge + 5;
    expected.tag = tag;
    expected.index = 0;
    expected.value = '{command, address_high, address_low, data_high, data_low};
    ring_packets++;
    if ((kind == 1 || kind == 2) && hop == 0) begin
      int plane;
      int strip;
      expected.value[0] = {2'(kind == 1 ? 1 : 3), 6'd63};
      access.at = $realtime;
      access.is_write = (kind == 1);
      access.address = address;
      access.old_value = regs.read(address);
      access.expect_handle = expected;
      if (matcher_registers::is_table(address, plane, strip)) table_access(plane);
      if (kind == 1) write_mirror(address, data, core_access_doubt());
      else begin
        expected.is_read = 1;
        expected.address = address;
        expected.data_any = (address == REG_CONTROL) || matcher_registers::is_status(address);
        expected.data_expected = regs.read(address);
        if (reg_alternative.exists(address)) expected.alternative = reg_alternative[address];
        expected.zero_allowed = core_access_doubt() || $realtime < own_read_zero_until;
      end
      ring_recent.push_back(access);
      if (ring_recent.size() > 16) void'(ring_recent.pop_front());
    end else if (kind == 1 || kind == 2) expected.value[0] = {2'(kind), 6'(hop - 1)};
    ring_expected.push_back(expected);
  endfunction

  // An offset-table access takes one table cycle of its lane, and the hit that
  // would have used it may be any hit near that time.
  function automatic void table_access(int plane);
    table_access_count++;
    model.add_doubt_window(plane, core_edge - 10, core_edge + 40);
    model.status_max[STAT_TABLE_DROP]++;
  endfunction

  function automatic void write_mirror(int address, int data, bit doubt);
    int old_value;
    old_value = regs.read(address);
    if (regs.write(address, data)) begin
      // The clear starts within 24 core cycles and takes 256 table cycles.
      model.add_drop_window(core_edge + 36, core_edge + 244);
      model.add_doubt_window(-1, core_edge - 10, core_edge + 300, 1);
      regs.clear_tables();
    end
    if (doubt && address != REG_CONTROL) reg_alternative[address].push_back(old_value);
    else if (reg_alternative.exists(address)) reg_alternative.delete(address);
  endfunction

  // Ring output, read half a period before the edge that takes it.
  always @(negedge clk_ring) begin
    longint at_edge;
    at_edge = ring_edge + 1;
    if (!ring_reset_seen) begin
    end else if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b during ring_rst_n", ring_out_valid));
    end else begin
      if (x_check_ring && $isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      check_ring_output(at_edge);
    end
  end

  task automatic check_ring_output(longint at_edge);
    ring_expect head;
    while (ring_expected.size() > 0 && ring_expected[0].first_edge + ring_expected[0].index < at_edge) begin
      fail($sformatf("ring byte %0d of a packet expected at ring edge %0d did not come",
                     ring_expected[0].index, ring_expected[0].first_edge + ring_expected[0].index));
      void'(ring_expected.pop_front());
    end
    if (ring_expected.size() == 0 || ring_expected[0].first_edge + ring_expected[0].index != at_edge) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("unexpected ring output byte %h at ring edge %0d", ring_out_data, at_edge));
      return;
    end
    head = ring_expected[0];
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring byte %0d missing at ring edge %0d", head.index, at_edge));
      void'(ring_expected.pop_front());
      return;
    end
    if (x_check_ring && $isunknown(ring_out_data)) fail($sformatf("ring_out_data %h is unknown", ring_out_data));
    if (head.is_read && head.index >= 3) head.observed[8 * (4 - head.index) +: 8] = ring_out_data;
    else if (ring_out_data !== head.value[head.index])
      fail($sformatf("ring byte %0d is %h, expected %h (packet %h %h %h %h %h)", head.index, ring_out_data,
                     head.value[head.index], head.value[0], head.value[1], head.value[2], head.value[3], head.value[4]));
    head.index++;
    if (head.index == 5) begin
      if (head.is_read) finish_read(head);
      void'(ring_expected.pop_front());
    end
  endtask

  // A read that met rst_n may return 0. A register whose last write met a
  // reset may hold either value, and the read settles which.
  function automatic void finish_read(ring_expect head);
    bit good;
    bit settled;
    good = head.data_any || head.observed == 16'(head.data_expected);
    settled = 0;
    foreach (head.alternative[i])
      if (head.observed == 16'(head.alternative[i]) && !good) begin
        good = 1;
        settled = 1;
      end
    if (head.zero_allowed && head.observed == 16'h0000) good = 1;
    if (!good)
      fail($sformatf("read of %h returned %h, expected %h", head.address, head.observed, head.data_expected));
    if (settled) void'(regs.write(head.address, head.observed));
    if (good && !head.zero_allowed && reg_alternative.exists(head.address)) reg_alternative.delete(head.address);
    if (head.tag > 0) ring_read_data[head.tag] = head.observed;
  endfunction

  // RING MASTER
  task automatic ring_send(int command, int address, int data, int tag = 0, int gap_at = -1);
    logic [7:0] value[5];
    value = '{8'(command), 8'(address >> 8), 8'(address), 8'(data >> 8), 8'(data)};
    for (int i = 0; i < 5; i++) begin
      if (i == gap_at) ring_tx.push_back('{data: 8'h00, valid: 1'b0, tag: 0});
      ring_tx.push_back('{data: value[i], valid: 1'b1, tag: (i == 0) ? tag : 0});
    end
  endtask

  task automatic ring_write(int address, int data, int hop = 0);
    ring_send({2'b01, 6'(hop)}, address, data);
  endtask

  // Queues a read and returns its tag.
  function automatic int ring_read_start(int address, int hop = 0);
    int tag;
    logic [7:0] value[5];
    tag = next_tag++;
    value = '{{2'b10, 6'(hop)}, 8'(address >> 8), 8'(address), 8'($urandom), 8'($urandom)};
    for (int i = 0; i < 5; i++) ring_tx.push_back('{data: value[i], valid: 1'b1, tag: (i == 0) ? tag : 0});
    return tag;
  endfunction

  task automatic ring_read_wait(int tag, output int data);
    for (int i = 0; i < 400 && !ring_read_data.exists(tag); i++) @(posedge clk_ring);
    if (!ring_read_data.exists(tag)) begin
      fail($sformatf("ring read %0d got no response", tag));
      data = -1;
      return;
    end
    data = ring_read_data[tag];
    ring_read_data.delete(tag);
  endtask

  task automatic ring_read(int address, output int data);
    ring_read_wait(ring_read_start(address), data);
  endtask

  task automatic ring_idle();
    for (int i = 0; i < 2000 && (ring_tx.size() > 0 || ring_expected.size() > 0); i++) @(posedge clk_ring);
    repeat (2) @(posedge clk_ring);
  endtask

  // RESETS
  task automatic assert_core_reset();
    rst_n = 1'b0;
    rst_assert_time = $realtime;
    core_reset_seen = 1;
    foreach (ring_recent[i])
      if ($realtime - ring_recent[i].at < 400.0) begin
        if (ring_recent[i].is_write) begin
          if (!matcher_registers::core_reset_clears(ring_recent[i].address))
            reg_alternative[ring_recent[i].address].push_back(ring_recent[i].old_value);
        end else if (ring_recent[i].expect_handle != null && ring_recent[i].expect_handle.index < 5)
          ring_recent[i].expect_handle.zero_allowed = 1;
      end
    regs.reset_core();
    foreach (reg_alternative[address])
      if (matcher_registers::core_reset_clears(address)) reg_alternative.delete(address);
    stim.walk_tot.delete();
    model.reset();
    dut_aligned = 0;
    realign = 0;
    internal = -1;
    trk_valid_seen = 1'b0;
    trk_taken_seen = 1'b0;
    hit_schedule.delete();
    drain_until = -1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    rst_release_time = $realtime;
    rst_release_edge = core_edge;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_seen = 1;
    foreach (ring_recent[i])
      if ($realtime - ring_recent[i].at < 400.0 && ring_recent[i].is_write)
        reg_alternative[ring_recent[i].address].push_back(ring_recent[i].old_value);
    ring_expected.delete();
    ring_rx.delete();
    ring_high_count = 0;
    ring_tx.delete();
  endtask

  // Both resets at their minimum length unless asked otherwise.
  task automatic pulse_resets(bit core, bit ring, real length_ns = 300.0);
    if (core) assert_core_reset();
    if (ring) assert_ring_reset();
    #(length_ns);
    if (core) release_core_reset();
    if (ring) ring_rst_n = 1'b1;
  endtask

  // SCENARIO STEPS
  task automatic wait_bunch();
    longint start;
    start = trig_abs;
    while (trig_abs == start) @(posedge clk_core);
    #(period_ns / 8.0);
  endtask

  task automatic wait_bunches(int count);
    repeat (count) wait_bunch();
  endtask

  // Programs the walk table and a few offsets; some strips are masked.
  task automatic program_tables(int offsets_per_plane = 6, int masked_per_plane = 1);
    int tot;
    stim.walk_tot.delete();
    repeat (4) begin
      tot = $urandom_range(stim.reserved_tot - 3, 1);
      stim.walk_tot.push_back(tot);
      ring_write(REG_WALK + tot, $urandom_range(40, 1));
    end
    for (int plane = 0; plane < 3; plane++) begin
      int base;
      base = (plane == PLANE_X) ? REG_OFFSET_X : (plane == PLANE_U) ? REG_OFFSET_U : REG_OFFSET_V;
      repeat (offsets_per_plane) begin
        int strip;
        strip = $urandom_range(2047, 0);
        stim.offset_strip[plane][strip] = 1;
        ring_write(base + strip, $urandom_range(40, 1));
      end
      repeat (masked_per_plane) begin
        int strip;
        strip = $urandom_range(2047, 0);
        stim.avoid_strip[plane][strip] = 1;
        stim.offset_strip[plane][strip] = 1;
        ring_write(base + strip, 63);
      end
    end
  endtask

  // Reset, clear of the offset tables, configuration, then the first bx_bcr.
  // A release phase of 0 to 3 releases the resets that many core cycles and a
  // half after a trigger bunch edge.
  task automatic start_scenario(string name, int config_address[$] = no_config, int config_data[$] = no_config,
                                bit tables = 1, int release_phase = -1, bit aligned = 1);
    int value;
    $display("scenario %s", name);
    scenario_errors = bench_errors + model.errors;
    printed = 0;
    model.printed = 0;
    model.frames_printed = 0;
    ready_mode = READY_ON;
    stall_from = -1;
    stall_to = -1;
    drain_until = -1;
    delivered.delete();
    garbage_until = core_edge + 400;
    if (release_phase < 0) pulse_resets(1, 1);
    else begin
      assert_core_reset();
      assert_ring_reset();
      #(300.0);
      while (!trigger_bunch_edge(core_edge)) @(posedge clk_core);
      #((release_phase + 0.5) * period_ns);
      release_core_reset();
      ring_rst_n = 1'b1;
    end
    repeat (3) @(posedge clk_ring);
    x_check_core = 1;
    x_check_ring = 1;
    x_check_frame = 1;

    ring_write(REG_CONTROL, 1);
    ring_read(REG_CONTROL, value);
    if (value != 1) fail($sformatf("CONTROL reads %0d during the table clear, expected 1", value));
    repeat (30) @(posedge clk_ring);
    ring_read(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL reads %0d after the table clear, expected 0", value));

    foreach (stim.avoid_strip[plane]) stim.avoid_strip[plane].delete();
    foreach (stim.offset_strip[plane]) stim.offset_strip[plane].delete();
    foreach (config_address[i]) ring_write(config_address[i], config_data[i]);
    if (tables) program_tables();
    ring_idle();
    if (aligned) align();
  endtask

  // Raises bx_bcr once and waits for internal bunch 1.
  task automatic align();
    garbage_until = core_edge + 8;
    wait_bunches(3);
    bcr_request = 1;
    for (int i = 0; i < 100 && !(dut_aligned && internal >= 1); i++) @(posedge clk_core);
    if (!dut_aligned) fail("bench: no alignment after bx_bcr");
    #(period_ns / 8.0);
  endtask

  task automatic read_status(output int value[STATUS_COUNT]);
    int tag[STATUS_COUNT];
    for (int i = 0; i < STATUS_COUNT; i++) tag[i] = ring_read_start(REG_STATUS + i);
    for (int i = 0; i < STATUS_COUNT; i++) ring_read_wait(tag[i], value[i]);
  endtask

  task automatic check_status(output int value[STATUS_COUNT]);
    read_status(value);
    for (int i = 0; i < STATUS_COUNT; i++)
      if (value[i] < model.status_min[i] || value[i] > model.status_max[i])
        fail($sformatf("%s is %0d, expected %0d to %0d", status_name(i), value[i], model.status_min[i], model.status_max[i]));
  endtask

  // Drains the pipeline, closes the scoreboard and checks the counters.
  task automatic end_scenario(output int status[STATUS_COUNT]);
    int errors_before;
    errors_before = scenario_errors;
    wait_bunches(model.latency + model.late_window + 12);
    ring_idle();
    model.flush();
    wait_bunches(2);
    check_status(status);
    model.finish_scoreboard();
    model.check_frames_cover_arrivals();
    $display("  triplets expected %0d (%0d uncertain), received %0d; frames checked %0d; ring packets %0d; errors %0d",
             model.triplets_expected, model.triplets_doubtful, model.triplets_received, frames_checked, ring_packets,
             bench_errors + model.errors - errors_before);
    $display("  counters: %0d %0d %0d %0d %0d %0d %0d %0d", status[0], status[1], status[2], status[3],
             status[4], status[5], status[6], status[7]);
  endtask

  // Triplets received for internal bunches first to last, per bunch.
  function automatic real received_per_bunch(int first, int last);
    int total;
    total = 0;
    for (int bunch = first; bunch <= last; bunch++)
      if (model.received_in_bunch.exists(bunch)) total += model.received_in_bunch[bunch];
    return real'(total) / real'(last - first + 1);
  endfunction

  function automatic int internal_of(longint bunch);
    return int'(bunch - internal0_abs);
  endfunction

  // PAIR-TEST PROBE
  // tb/pair_accept_probe.sv calls these from every sector where it is built in.
  int     pair_probes = 0;
  int     accept_x[$];
  longint accept_edge[$];

  function automatic void pair_probe_bound();
    pair_probes++;
  endfunction

  function automatic void pair_accepted(int x);
    accept_x.push_back(x);
    accept_edge.push_back(core_edge);
  endfunction

  // Core cycles from the last acceptance of x strip `x` up to `offer`, or -1.
  function automatic longint cycles_after_accept(int x, longint offer);
    for (int i = accept_x.size() - 1; i >= 0; i--)
      if (accept_x[i] == x && accept_edge[i] <= offer) return offer - accept_edge[i];
    return -1;
  endfunction

  // RING HANDSHAKE PROBE
  // tb/ring_handshake_probe.sv reports here where it is built in.
  int handshake_probes = 0;
  int held_resets = 0;          // ring_rst_n asserted while the core could take a held access
  int answer_resets = 0;        // rst_n asserted while the ring could load a read answer

  function automatic void handshake_probe_bound();
    handshake_probes++;
  endfunction

  function automatic void handshake_reset_seen(bit answer);
    if (answer) answer_resets++;
    else held_resets++;
  endfunction

  `include "matcher_scenarios.svh"
  `include "merge_ring_scenarios.svh"

  // MAIN
  // The power-up reset is asserted 5 ps after time 0 rather than at time 0,
  // where a simulator may take the initial level and miss the falling edge.
  // The first scenario then holds both resets for their full length.
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    #0.005;
    assert_core_reset();
    assert_ring_reset();
    run_test(test_name);
    model.finish_scoreboard();
    if (bench_errors + model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", bench_errors + model.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(3.0e6);
    $display("BENCH FAIL watchdog: %s still running at %0t ns", test_name, longint'($realtime));
    $finish;
  end

endmodule
