`timescale 1ns/1ps

module sector_tb;

  // CLOCKS
  // clk_hit and clk_bx pass single pulses of clk_core, as the top makes them.
  real    period_ns = 7.35;
  logic   clk_core = 1'b0;
  logic   hit_gate = 1'b0;
  logic   bx_gate = 1'b0;
  wire    clk_hit = clk_core & hit_gate;
  wire    clk_bx = clk_core & bx_gate;
  longint core_edge = 0;
  longint divided_from = -1;        // core edge of the first clk_bx pulse

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(negedge clk_core) begin
    hit_gate <= divided_from >= 0 && core_edge + 1 >= divided_from && (core_edge + 1 - divided_from) % 2 == 0;
    bx_gate <= divided_from >= 0 && core_edge + 1 >= divided_from && (core_edge + 1 - divided_from) % 4 == 0;
  end

  // DESIGN
  logic        rst_core_n = 1'b1;         // falls a few ps after time 0, so that its edge is seen
  logic        rst_hit_n = 1'b1;
  logic        rst_bx_n = 1'b1;
  logic [39:0] in_x_data = '0;
  logic [39:0] in_u_data = '0;
  logic [39:0] in_v_data = '0;
  logic [1:0]  in_x_valid = '0;
  logic [1:0]  in_u_valid = '0;
  logic [1:0]  in_v_valid = '0;
  logic [3:0]  bx_number = 4'd15;
  logic [5:0]  cfg_tolerance = 6'd8;
  logic [9:0]  cfg_scale_x = 10'd512;
  logic [7:0]  cfg_scale_y = 8'd16;
  logic [4:0]  cfg_edge_window = 5'd8;
  logic [3:0]  cfg_late_window = 4'd2;
  logic [3:0]  cfg_latency = 4'd8;
  logic [1:0]  cfg_sector = 2'd2;
  wire  [31:0] trip_data;
  wire         trip_valid;
  wire         trip_done;
  logic        trip_ready = 1'b1;
  wire  [7:0]  count_value;
  wire  [3:0]  count_bin;
  wire  [2:0]  stat_write_drop;
  wire  [2:0]  stat_bucket_full;
  wire  [2:0]  stat_search_drop;
  wire         stat_trip_drop;
  wire  [15:0] scan_out;

  sector dut (
    .clk_core         (clk_core),
    .clk_hit          (clk_hit),
    .clk_bx           (clk_bx),
    .rst_core_n       (rst_core_n),
    .rst_hit_n        (rst_hit_n),
    .rst_bx_n         (rst_bx_n),
    .in_x_data        (in_x_data),
    .in_u_data        (in_u_data),
    .in_v_data        (in_v_data),
    .in_x_valid       (in_x_valid),
    .in_u_valid       (in_u_valid),
    .in_v_valid       (in_v_valid),
    .bx_number        (bx_number),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_scale_x      (cfg_scale_x),
    .cfg_scale_y      (cfg_scale_y),
    .cfg_edge_window  (cfg_edge_window),
    .cfg_late_window  (cfg_late_window),
    .cfg_latency      (cfg_latency),
    .cfg_sector       (cfg_sector),
    .trip_data        (trip_data),
    .trip_valid       (trip_valid),
    .trip_done        (trip_done),
    .trip_ready       (trip_ready),
    .count_value      (count_value),
    .count_bin        (count_bin),
    .stat_write_drop  (stat_write_drop),
    .stat_bucket_full (stat_bucket_full),
    .stat_search_drop (stat_search_drop),
    .stat_trip_drop   (stat_trip_drop),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  string test_name = "markers";
  int    bench_errors = 0;
  int    printed = 0;

  function automatic void fail(string text);
    bench_errors++;
    printed++;
    if (printed <= 20) $display("BENCH FAIL %0t ns: %s", longint'($realtime), text);
  endfunction

  // BUNCHES
  // The first clk_bx pulse starts internal bunch 0 while the hit and bunch
  // resets are still low. bx_number is (I - 1) mod 16 during internal bunch
  // I, from a clk_bx register as in the top.
  int bunch = -1;

  task automatic wait_bunches(int count);
    repeat (count) @(posedge clk_bx);
    #(period_ns / 8.0);
  endtask

  // HIT BUS
  // Words queued for hit cycle k of internal bunch I are driven at the
  // clk_hit edge that starts that cycle and taken at the next.
  typedef struct {
    int plane;
    int strip;
    int bin;
    int fine;
    int word;                       // word of the plane's bus, or -1 for the next free one
  } sector_hit_t;

  sector_hit_t hit_queue[longint][$];
  int hits_sent = 0;

  function automatic longint cycle_key(int at_bunch, int cycle);
    return 2 * longint'(at_bunch) + cycle;
  endfunction

  // Queues a hit of internal bunch `of_bunch` for hit cycle `cycle` of bunch
  // `at_bunch`, or the next cycle when its plane has no free word there.
  function automatic void send_hit(int plane, int strip, int of_bunch, int fine, int at_bunch, int cycle = 0);
    for (longint key = cycle_key(at_bunch, cycle); key <= cycle_key(at_bunch, cycle) + 1; key++) begin
      int used;
      used = 0;
      if (hit_queue.exists(key))
        foreach (hit_queue[key][i]) if (hit_queue[key][i].plane == plane) used++;
      if (used < 2) begin
        hit_queue[key].push_back('{plane: plane, strip: strip, bin: of_bunch % 16, fine: fine, word: -1});
        hits_sent++;
        return;
      end
    end
    fail($sformatf("bench: no free word of plane %0d in bunch %0d", plane, at_bunch));
  endfunction

  task automatic drive_hits(int cycle);
    logic [39:0] data[3];
    logic [1:0]  valid[3];
    int          word[3];
    longint      key;
    key = cycle_key(bunch, cycle);
    foreach (data[plane]) begin
      data[plane] = 40'($urandom) << 8;
      valid[plane] = 2'b00;
      word[plane] = 0;
    end
    if (hit_queue.exists(key)) begin
      foreach (hit_queue[key][i]) begin
        sector_hit_t hit;
        hit = hit_queue[key][i];
        if (hit.word >= 0) word[hit.plane] = hit.word;
        data[hit.plane][20 * word[hit.plane] +: 20] = {11'(hit.strip), 4'(hit.bin), 5'(hit.fine)};
        valid[hit.plane][word[hit.plane]] = 1'b1;
        word[hit.plane]++;
      end
      hit_queue.delete(key);
    end
    in_x_data <= data[0];
    in_u_data <= data[1];
    in_v_data <= data[2];
    in_x_valid <= valid[0];
    in_u_valid <= valid[1];
    in_v_valid <= valid[2];
  endtask

  // One block for every edge, so that the bunch index is up to date when the
  // hit bus is driven.
  always @(posedge clk_core) begin
    core_edge++;
    if (bx_gate) begin
      bunch++;
      bx_number <= 4'(bunch - 1);
    end
    if (hit_gate) drive_hits(bx_gate ? 0 : 1);
  end

  // EAST PORT
  // Entries are read half a core period after the edge that launched them.
  // An entry may only follow a trip_ready of 1 driven two edges before.
  bit          ready_hold[$];
  int          markers = 0;
  int          last_marker_bin = -1;
  int          search_drops = 0;
  int          trip_drops = 0;
  int          write_drops = 0;
  int          bucket_full = 0;
  logic [31:0] triplet_seen[$];
  int          triplet_after[$];    // bin of the last end marker before each triplet

  always @(posedge clk_core) begin
    ready_hold.push_back(trip_ready);
    if (ready_hold.size() > 3) void'(ready_hold.pop_front());
  end

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if ($isunknown({trip_valid, trip_done})) fail("trip_valid or trip_done is unknown");
      if (trip_valid === 1'b1 || trip_done === 1'b1) begin
        if (ready_hold.size() == 3 && ready_hold[0] !== 1'b1 && ready_hold[1] !== 1'b1)
          fail("entry sent while the sector's copy of trip_ready was 0");
        if (trip_valid === 1'b1) begin
          triplet_seen.push_back(trip_data);
          triplet_after.push_back(last_marker_bin);
        end
        if (trip_done === 1'b1) begin
          int marker_bin;
          marker_bin = (trip_valid === 1'b1) ? (last_marker_bin + 1) % 16 : int'(trip_data[3:0]);
          if (last_marker_bin >= 0 && marker_bin != (last_marker_bin + 1) % 16)
            fail($sformatf("end marker of bin %0d follows that of bin %0d", marker_bin, last_marker_bin));
          last_marker_bin = marker_bin;
          markers++;
        end
      end
      search_drops += stat_search_drop;
      trip_drops += stat_trip_drop;
      write_drops += $countones(stat_write_drop);
      bucket_full += $countones(stat_bucket_full);
    end
  end

  // COUNT REPORT
  // The count of bin c is final at the cut, the bunch edge where n reaches
  // c + LATENCY + CUT_PAST_LATENCY (plan, Deadline), and is reported from the next, so during
  // internal bunch I the sector reports bin I - LATENCY - 3 - CUT_PAST_LATENCY. Bins before the
  // first counted one report 0.
  localparam int CUT_PAST_LATENCY = 0;
  int expected_count[int];
  int reports_checked = 0;

  always @(posedge clk_bx) begin
    #(period_ns / 8.0);
    if (rst_bx_n && bunch >= 0) begin
      int counted;
      int value;
      counted = bunch - int'(cfg_latency) - 3 - CUT_PAST_LATENCY;
      value = expected_count.exists(counted) ? expected_count[counted] : 0;
      if (counted >= 0 && count_bin !== 4'(counted))
        fail($sformatf("count_bin %0d during internal bunch %0d, expected bin %0d", count_bin, bunch, counted % 16));
      if (count_value !== 8'(value))
        fail($sformatf("count_value %0d for bin %0d during internal bunch %0d, expected %0d", count_value, count_bin,
                       bunch, value));
      reports_checked++;
    end
  end

  // RESET AND CONFIGURATION
  task automatic start_run(string name, int late_window, int latency, int tolerance = 8, int edge_window = 8);
    $display("scenario %s", name);
    #0.005;
    rst_core_n = 1'b0;
    rst_hit_n = 1'b0;
    rst_bx_n = 1'b0;
    divided_from = -1;
    bunch = -1;
    bx_number = 4'd15;
    trip_ready = 1'b1;
    hit_queue.delete();
    triplet_seen.delete();
    triplet_after.delete();
    expected.delete();
    expected_search.delete();
    expected_count.delete();
    reports_checked = 0;
    markers = 0;
    last_marker_bin = -1;
    cfg_late_window = 4'(late_window);
    cfg_latency = 4'(latency);
    cfg_tolerance = 6'(tolerance);
    cfg_edge_window = 5'(edge_window);
    #(300.0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk_core);
    divided_from = core_edge + 1;
    @(posedge clk_bx);
    @(negedge clk_core);
    rst_hit_n = 1'b1;
    rst_bx_n = 1'b1;
    #(period_ns / 8.0);
    search_drops = 0;
    trip_drops = 0;
    write_drops = 0;
    bucket_full = 0;
  endtask

  // EXPECTED TRIPLETS
  logic [31:0] expected[$];
  int          expected_search[$];  // search of each triplet that spread_expected adds, in its order

  function automatic int saturate(int value, int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic logic [31:0] payload(int x, int u, int v, int fine);
    int y;
    int residual;
    y = saturate((int'($signed(cfg_scale_y)) * (u - v)) >>> 4, 10);
    residual = saturate(u + v - ((int'(cfg_scale_x) * x) >> 8), 6);
    return {11'(x), 10'(y), 5'(fine), 6'(residual)};
  endfunction

  // Each expected triplet is taken once; what is left was not delivered.
  task automatic check_triplets(string name);
    int missing;
    foreach (triplet_seen[i]) begin
      int where[$];
      where = expected.find_first_index(item) with (item == triplet_seen[i]);
      if (where.size() == 0) fail($sformatf("%s: triplet %h not expected", name, triplet_seen[i]));
      else expected.delete(where[0]);
    end
    missing = expected.size();
    if (missing > 0) fail($sformatf("%s: %0d triplets not delivered, first %h", name, missing, expected[0]));
  endtask

  // END MARKERS
  // No hits, so every search ends empty. trip_ready is held at 0 for 48
  // bunches and then at 1 for 40. Markers must keep the count they had before
  // the hold against the bunch index, and the bin order.
  task automatic test_markers();
    int lag_before;
    int lag_after;
    start_run("end markers behind a trip_ready hold of 48 bunches", 2, 8);
    wait_bunches(24);
    lag_before = bunch - markers;
    @(negedge clk_core);
    trip_ready = 1'b0;
    wait_bunches(48);
    @(negedge clk_core);
    trip_ready = 1'b1;
    wait_bunches(40);
    lag_after = bunch - markers;
    $display("  %0d end markers by internal bunch %0d; bunches ahead of the markers %0d before the hold, %0d after; count reports checked %0d",
             markers, bunch, lag_before, lag_after, reports_checked);
    if (lag_after != lag_before)
      fail($sformatf("%0d end markers lost over a trip_ready hold of 48 bunches", lag_after - lag_before));
    if (search_drops != 0) fail($sformatf("stat_search_drop counted %0d x hits with no hits sent", search_drops));
  endtask

  // LONE X HITS AT THE LEAST LATENCY
  // One x hit every sixth bin, early or late at random, with two to four u
  // and two to four v hits at its position in its bin and in its second bin.
  // Strips nine apart accept only pairs of the same index, and the index sets
  // are drawn so that one to four pairs are accepted. Hits of bin b are sent
  // during internal bunch b + 3, a bunch after the first in which the top
  // presents them.
  localparam int LATENCY_ABOVE_WINDOW = 5;  // least LATENCY is LATE_WINDOW plus this

  function automatic bit [3:0] index_set();
    bit [3:0] set;
    do set = 4'($urandom_range(15, 0)); while ($countones(set) < 2);
    return set;
  endfunction

  task automatic lone_x_hits(int late_window, int latency, int count);
    string name;
    int x_hits;
    name = $sformatf("LATE_WINDOW %0d, LATENCY %0d", late_window, latency);
    start_run($sformatf("lone x hits at %s", name), late_window, latency);
    wait_bunches(4);
    x_hits = 0;
    for (int k = 0; k < count; k++) begin
      int c;
      int side;
      int x;
      int fine;
      int position;
      bit [3:0] u_set[2];
      bit [3:0] v_set[2];
      int accepted;
      c = bunch + 2;
      position = $urandom_range(15, 0);
      x = 512 * cfg_sector + 32 * position + $urandom_range(18, 14);
      fine = $urandom_range(31, 0);
      side = (fine < 16) ? c - 1 : c + 1;
      do begin
        foreach (u_set[i]) u_set[i] = index_set();
        foreach (v_set[i]) v_set[i] = index_set();
        accepted = 0;
        foreach (u_set[i]) foreach (v_set[j]) accepted += $countones(u_set[i] & v_set[j]);
      end while (accepted < 1 || accepted > 4);
      send_hit(0, x, c, fine, c + 3);
      x_hits++;
      for (int i = 0; i < 4; i++)
        for (int rel = 0; rel < 2; rel++) begin
          int of_bunch;
          of_bunch = (rel == 0) ? c : side;
          if (u_set[rel][i]) send_hit(1, x - 13 + 9 * i, of_bunch, $urandom_range(31, 0), of_bunch + 3);
          if (v_set[rel][i]) send_hit(2, x + 13 - 9 * i, of_bunch, $urandom_range(31, 0), of_bunch + 3);
        end
      // A pair of two second-bin hits is tested and counted in the search of that bin.
      foreach (u_set[a])
        foreach (v_set[b])
          for (int i = 0; i < 4; i++)
            if (u_set[a][i] && v_set[b][i]) begin
              expected.push_back(payload(x, x - 13 + 9 * i, x + 13 - 9 * i, fine));
              expected_count[(a == 1 && b == 1) ? side : c]++;
            end
      wait_bunches(6);
    end
    wait_bunches(latency + 8);
    $display("  %0d x hits, %0d triplets expected, %0d delivered, stat_search_drop %0d, count reports checked %0d", x_hits,
             expected.size(), triplet_seen.size(), search_drops, reports_checked);
    check_triplets(name);
    if (search_drops != 0) fail($sformatf("%s: stat_search_drop counted %0d x hits, expected 0", name, search_drops));
    if (trip_drops != 0) fail($sformatf("%s: stat_trip_drop counted %0d triplets, expected 0", name, trip_drops));
    if (write_drops + bucket_full != 0)
      fail($sformatf("%s: %0d write drops and %0d full buckets, expected none", name, write_drops, bucket_full));
  endtask

  task automatic test_lone();
    for (int late_window = 1; late_window <= 5; late_window++)
      lone_x_hits(late_window, late_window + LATENCY_ABOVE_WINDOW, 11);
  endtask

  // BUSIEST SECTOR AT THE LEAST LATENCY
  // One x hit a bunch, alternating between positions 3 and 9, early or late
  // at random, with an accepted u and v pair in its own bunch and another in
  // its second bunch, at EDGE_WINDOW 0. The top presents every hit in the first
  // hit cycle of its own bunch b while its plane has a free word there, and
  // such a word reaches the port register at edge 2 of internal bunch b + 2.
  // The bench drives it a hit cycle later, in the second hit cycle of b + 2.
  // Every pair that passes the tolerance is expected, chance pairs included.
  int u_at[longint][$];             // u strips by bunch and position
  int v_at[longint][$];

  function automatic longint bucket_of(int of_bunch, int position);
    return 16 * longint'(of_bunch) + position;
  endfunction

  function automatic bit rated_strips(int position, output int x, output int u[2], output int v[2]);
    int base;
    base = 512 * cfg_sector + 32 * position;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u[0] = base + $urandom_range(23, 8);
      v[0] = base + $urandom_range(23, 8);
      x = ((u[0] + v[0]) << 8) / int'(cfg_scale_x);
      u[1] = base + $urandom_range(23, 8);
      v[1] = ((int'(cfg_scale_x) * x) >> 8) - u[1] + $urandom_range(2, 0) - 1;
      if ((x >> 5) != 16 * cfg_sector + position || (v[1] >> 5) != 16 * cfg_sector + position) continue;
      if (u[0] - u[1] <= int'(cfg_tolerance) + 1 && u[1] - u[0] <= int'(cfg_tolerance) + 1) continue;
      return 1;
    end
    return 0;
  endfunction

  function automatic void rated_hit(int plane, int strip, int of_bunch, int position, int fine);
    if (plane == 1) u_at[bucket_of(of_bunch, position)].push_back(strip);
    else v_at[bucket_of(of_bunch, position)].push_back(strip);
    send_hit(plane, strip, of_bunch, fine, of_bunch + 2, 1);
  endfunction

  task automatic rated_draw(int late_window, int count);
    string name;
    int first;
    int x[$];
    int x_bunch[$];
    int x_fine[$];
    bit early[$];
    int u_second[$];
    int v_second[$];
    int latency;
    latency = late_window + LATENCY_ABOVE_WINDOW;
    name = $sformatf("LATE_WINDOW %0d, LATENCY %0d", late_window, latency);
    start_run($sformatf("busiest sector at %s", name), late_window, latency, $urandom_range(6, 2), 0);
    u_at.delete();
    v_at.delete();
    first = bunch + 4;
    for (int k = 0; k < count; k++) begin
      int x_strip;
      int u[2];
      int v[2];
      if (!rated_strips((k % 2 == 0) ? 3 : 9, x_strip, u, v)) fail($sformatf("bench: no track strips for x hit %0d", k));
      x.push_back(x_strip);
      x_bunch.push_back(first + k);
      early.push_back($urandom_range(1, 0));
      x_fine.push_back(early[k] ? $urandom_range(15, 0) : $urandom_range(31, 16));
      u_second.push_back(u[1]);
      v_second.push_back(v[1]);
      send_hit(0, x_strip, first + k, x_fine[k], first + k + 2, 1);
      rated_hit(1, u[0], first + k, (k % 2 == 0) ? 3 : 9, x_fine[k]);
      rated_hit(2, v[0], first + k, (k % 2 == 0) ? 3 : 9, x_fine[k]);
    end
    for (int k = 0; k < count; k++) begin
      int position;
      position = (k % 2 == 0) ? 3 : 9;
      if (k + 1 < count && early[k + 1]) begin
        rated_hit(1, u_second[k + 1], first + k, 12 - position, $urandom_range(31, 16));
        rated_hit(2, v_second[k + 1], first + k, 12 - position, $urandom_range(31, 16));
      end
      if (k > 0 && !early[k - 1]) begin
        rated_hit(1, u_second[k - 1], first + k, 12 - position, $urandom_range(15, 0));
        rated_hit(2, v_second[k - 1], first + k, 12 - position, $urandom_range(15, 0));
      end
    end

    // every quadrant of every x hit, each counted in its majority bunch
    void'(spread_expected(x, x_bunch, x_fine, early, '{3, 9}));

    wait_bunches(count + latency + 12);
    $display("  %0d x hits at TOLERANCE %0d, %0d triplets expected, %0d delivered, stat_search_drop %0d", count,
             cfg_tolerance, expected.size(), triplet_seen.size(), search_drops);
    check_triplets(name);
    if (search_drops != 0) fail($sformatf("%s: stat_search_drop counted %0d x hits, expected 0", name, search_drops));
    if (trip_drops != 0) fail($sformatf("%s: stat_trip_drop counted %0d triplets, expected 0", name, trip_drops));
    if (write_drops + bucket_full != 0)
      fail($sformatf("%s: %0d write drops and %0d full buckets, expected none", name, write_drops, bucket_full));
  endtask

  task automatic test_rated();
    for (int draw = 0; draw < 24; draw++) rated_draw($urandom_range(5, 1), 60);
  endtask

  // HITS ANYWHERE IN THEIR WINDOW
  // The same load with nothing arranged: two position bins drawn for the run,
  // strips anywhere inside them, so that chance pairs come as they fall and at
  // EDGE_WINDOW 8 a hit within eight strips of an edge takes two writes, and
  // every hit taken by the port register at a random clk_hit edge of its
  // window, from edge 2 of internal bunch b + 2 to the edge that starts
  // b + LATE_WINDOW + 3. A draw whose pairs take the east port above four
  // triplets a bunch is drawn again.
  function automatic int word_count(longint key, int plane);
    int used;
    used = 0;
    if (hit_queue.exists(key))
      foreach (hit_queue[key][i]) if (hit_queue[key][i].plane == plane) used++;
    return used;
  endfunction

  function automatic void spread_hit(int plane, int strip, int of_bunch, int fine, int late_window);
    longint choice[$];
    for (int at = of_bunch + 2; at <= of_bunch + late_window + 2; at++)
      for (int cycle = 0; cycle < 2; cycle++)
        if (word_count(cycle_key(at, cycle), plane) < 2) choice.push_back(cycle_key(at, cycle));
    if (choice.size() == 0) begin
      fail($sformatf("bench: no free word of plane %0d in the window of bunch %0d", plane, of_bunch));
      return;
    end
    choice.shuffle();
    send_hit(plane, strip, of_bunch, fine, int'(choice[0] / 2), int'(choice[0] % 2));
    if (plane == 0) return;
    for (int p = 0; p < 16; p++) begin
      int local_strip;
      local_strip = strip - 512 * cfg_sector;
      if (local_strip < 32 * p - int'(cfg_edge_window) || local_strip > 32 * p + 31 + int'(cfg_edge_window)) continue;
      if (plane == 1) u_at[bucket_of(of_bunch, p)].push_back(strip);
      else v_at[bucket_of(of_bunch, p)].push_back(strip);
    end
  endfunction

  function automatic int bin_strip(int position);
    return 512 * cfg_sector + 32 * position + $urandom_range(31, 0);
  endfunction

  function automatic bit spread_strips(int position, output int x, output int u[2], output int v[2]);
    for (int attempt = 0; attempt < 400; attempt++) begin
      bit in_bin;
      x = bin_strip(position);
      in_bin = 1;
      foreach (u[i]) begin
        u[i] = bin_strip(position);
        v[i] = ((int'(cfg_scale_x) * x) >> 8) - u[i] + $urandom_range(2 * int'(cfg_tolerance), 0) - int'(cfg_tolerance);
        if ((v[i] >> 5) != 16 * cfg_sector + position) in_bin = 0;
      end
      if (in_bin) return 1;
    end
    return 0;
  endfunction

  // Every pair of the four quadrants of each x hit that passes the tolerance,
  // counted in its majority bunch. Returns the number expected.
  function automatic int spread_expected(int x[$], int x_bunch[$], int x_fine[$], bit early[$], int position[2]);
    foreach (x[k]) begin
      int side;
      side = early[k] ? x_bunch[k] - 1 : x_bunch[k] + 1;
      for (int u_side = 0; u_side < 2; u_side++)
        for (int v_side = 0; v_side < 2; v_side++) begin
          longint u_key;
          longint v_key;
          u_key = bucket_of(u_side ? side : x_bunch[k], position[k % 2]);
          v_key = bucket_of(v_side ? side : x_bunch[k], position[k % 2]);
          if (u_at.exists(u_key) && v_at.exists(v_key))
            foreach (u_at[u_key][i])
              foreach (v_at[v_key][j]) begin
                int residual;
                residual = u_at[u_key][i] + v_at[v_key][j] - ((int'(cfg_scale_x) * x[k]) >> 8);
                if (residual <= int'(cfg_tolerance) && residual >= -int'(cfg_tolerance)) begin
                  expected.push_back(payload(x[k], u_at[u_key][i], v_at[v_key][j], x_fine[k]));
                  expected_search.push_back((u_side && v_side) ? side : x_bunch[k]);
                  expected_count[(u_side && v_side) ? side : x_bunch[k]]++;
                end
              end
        end
    end
    return expected.size();
  endfunction

  // Accesses that the draw needs of the busier of the u and v arrays: every bucket write, and
  // one read of every u (v) bucket that a quadrant with both buckets filled needs. Those of each
  // array are kept for the draw's report.
  int spread_u_accesses;
  int spread_v_accesses;

  function automatic int spread_accesses(int x_bunch[$], bit early[$], int position[2]);
    int writes[2];
    bit read_u[longint];
    bit read_v[longint];
    writes = '{0, 0};
    foreach (u_at[key]) writes[0] += u_at[key].size();
    foreach (v_at[key]) writes[1] += v_at[key].size();
    foreach (x_bunch[k]) begin
      int pair_bin[2];
      pair_bin[0] = x_bunch[k];
      pair_bin[1] = early[k] ? x_bunch[k] - 1 : x_bunch[k] + 1;
      foreach (pair_bin[i])
        foreach (pair_bin[j]) begin
          longint u_key;
          longint v_key;
          u_key = bucket_of(pair_bin[i], position[k % 2]);
          v_key = bucket_of(pair_bin[j], position[k % 2]);
          if (u_at.exists(u_key) && v_at.exists(v_key)) begin
            read_u[u_key] = 1;
            read_v[v_key] = 1;
          end
        end
    end
    spread_u_accesses = writes[0] + read_u.size();
    spread_v_accesses = writes[1] + read_v.size();
    return (writes[0] + read_u.size() > writes[1] + read_v.size()) ? writes[0] + read_u.size() : writes[1] + read_v.size();
  endfunction

  task automatic spread_draw(int late_window, int latency, int edge_window, int count, bit within_rate = 0);
    string name;
    int accesses;
    int first;
    int position[2];
    int x[$];
    int x_bunch[$];
    int x_fine[$];
    bit early[$];
    int u[$];
    int v[$];
    int u_second[$];
    int v_second[$];
    int drawn;
    name = $sformatf("LATE_WINDOW %0d, LATENCY %0d, EDGE_WINDOW %0d", late_window, latency, edge_window);
    start_run($sformatf("busiest sector with hits anywhere in their window at %s", name), late_window, latency,
              $urandom_range(6, 2), edge_window);
    position[0] = $urandom_range(14, 1);
    do position[1] = $urandom_range(14, 1); while (position[1] - position[0] < 2 && position[0] - position[1] < 2);
    first = bunch + 4;
    for (int attempt = 0; attempt < (within_rate ? 200 : 20); attempt++) begin
      x.delete();
      x_bunch.delete();
      x_fine.delete();
      early.delete();
      u.delete();
      v.delete();
      u_second.delete();
      v_second.delete();
      u_at.delete();
      v_at.delete();
      expected.delete();
      expected_search.delete();
      expected_count.delete();
      for (int k = 0; k < count; k++) begin
        int x_strip;
        int u_strip[2];
        int v_strip[2];
        if (!spread_strips(position[k % 2], x_strip, u_strip, v_strip)) fail($sformatf("bench: no track strips for x hit %0d", k));
        x.push_back(x_strip);
        x_bunch.push_back(first + k);
        early.push_back($urandom_range(1, 0));
        x_fine.push_back(early[k] ? $urandom_range(15, 0) : $urandom_range(31, 16));
        u.push_back(u_strip[0]);
        v.push_back(v_strip[0]);
        u_second.push_back(u_strip[1]);
        v_second.push_back(v_strip[1]);
      end
      // buckets as the hits will fill them, for the expected pairs
      foreach (x[k]) begin
        int b;
        b = x_bunch[k];
        for (int p = 0; p < 16; p++) begin
          int lu[$];
          int lv[$];
          lu.push_back(u[k]);
          lv.push_back(v[k]);
          if (k + 1 < count && early[k + 1]) begin
            lu.push_back(u_second[k + 1]);
            lv.push_back(v_second[k + 1]);
          end
          if (k > 0 && !early[k - 1]) begin
            lu.push_back(u_second[k - 1]);
            lv.push_back(v_second[k - 1]);
          end
          foreach (lu[i]) begin
            int local_strip;
            local_strip = lu[i] - 512 * cfg_sector;
            if (local_strip >= 32 * p - edge_window && local_strip <= 32 * p + 31 + edge_window)
              u_at[bucket_of(b, p)].push_back(lu[i]);
            local_strip = lv[i] - 512 * cfg_sector;
            if (local_strip >= 32 * p - edge_window && local_strip <= 32 * p + 31 + edge_window)
              v_at[bucket_of(b, p)].push_back(lv[i]);
          end
        end
      end
      drawn = spread_expected(x, x_bunch, x_fine, early, position);
      accesses = spread_accesses(x_bunch, early, position);
      if (drawn <= 4 * count && (!within_rate || accesses <= 4 * count)) break;
    end
    if (drawn > 4 * count) fail($sformatf("bench: no draw within four triplets a bunch (%0d in %0d bunches)", drawn, count));
    if (within_rate && accesses > 4 * count)
      fail($sformatf("bench: no draw within four accesses a bunch of each array (%0d in %0d bunches)", accesses, count));

    // the buckets are filled again by the hits as they are sent
    u_at.delete();
    v_at.delete();
    foreach (x[k]) begin
      spread_hit(0, x[k], x_bunch[k], x_fine[k], late_window);
      spread_hit(1, u[k], x_bunch[k], x_fine[k], late_window);
      spread_hit(2, v[k], x_bunch[k], x_fine[k], late_window);
      if (k + 1 < count && early[k + 1]) begin
        spread_hit(1, u_second[k + 1], x_bunch[k], $urandom_range(31, 16), late_window);
        spread_hit(2, v_second[k + 1], x_bunch[k], $urandom_range(31, 16), late_window);
      end
      if (k > 0 && !early[k - 1]) begin
        spread_hit(1, u_second[k - 1], x_bunch[k], $urandom_range(15, 0), late_window);
        spread_hit(2, v_second[k - 1], x_bunch[k], $urandom_range(15, 0), late_window);
      end
    end

    wait_bunches(count + late_window + latency + 12);
    $display("  positions %0d and %0d, %0d x hits at TOLERANCE %0d, %0.2f accesses a bunch of the busier u or v array (u %0.2f, v %0.2f), %0d triplets expected, %0d delivered, stat_search_drop %0d, write drops %0d",
             position[0], position[1], count, cfg_tolerance, real'(accesses) / count, real'(spread_u_accesses) / count,
             real'(spread_v_accesses) / count, expected.size(), triplet_seen.size(), search_drops, write_drops);
    check_triplets(name);
    if (search_drops != 0) fail($sformatf("%s: stat_search_drop counted %0d x hits, expected 0", name, search_drops));
    if (trip_drops != 0) fail($sformatf("%s: stat_trip_drop counted %0d triplets, expected 0", name, trip_drops));
    if (write_drops + bucket_full != 0)
      fail($sformatf("%s: %0d write drops and %0d full buckets, expected none", name, write_drops, bucket_full));
  endtask

  // Half the draws at the default LATE_WINDOW and LATENCY, half at the least
  // LATENCY of a random LATE_WINDOW.
  task automatic test_spread(int edge_window);
    int draws;
    draws = 16;
    void'($value$plusargs("draws=%d", draws));
    for (int draw = 0; draw < draws; draw++) begin
      int late_window;
      late_window = (draw % 2 == 0) ? 2 : $urandom_range(5, 1);
      spread_draw(late_window, (draw % 2 == 0) ? 8 : late_window + LATENCY_ABOVE_WINDOW, edge_window, 58);
    end
  endtask

  // THE LAST EDGES OF THE WINDOW AT THE LEAST LATENCY
  // Thirteen hits in sector 3 at TOLERANCE 3 and EDGE_WINDOW 3, those of bins 7 and 8 on the
  // last clk_hit edge of their window. The one triplet is the early x hit of bin 8 at strip
  // 1687 with u 1685 and v 1688 of bin 7, tested in the search of bin 7 against its centre
  // pair. At LATE_WINDOW 1 the hits come at the edges below; at a wider window every hit comes
  // LATE_WINDOW - 1 bunches later, so those of bins 7 and 8 stay on their window's last edge.
  // Each row: edge that takes the word (internal bunch, core edge 0 or 2), plane, word, bin,
  // strip, fine time.
  localparam int LAST_EDGE_HITS = 13;
  localparam int last_edge_hit[LAST_EDGE_HITS][7] = '{
    '{ 7, 2, 2, 1, 5, 1932,  5},
    '{ 8, 2, 0, 0, 6, 1677, 13},
    '{ 9, 0, 0, 0, 5, 1927, 26},
    '{ 9, 0, 2, 1, 5, 1673, 10},
    '{ 9, 2, 0, 0, 7, 1945, 26},
    '{10, 0, 1, 0, 6, 1666,  6},
    '{10, 0, 1, 1, 7, 1954, 10},
    '{10, 2, 0, 0, 8, 1687, 13},
    '{11, 0, 1, 0, 7, 1685, 24},
    '{11, 0, 2, 0, 7, 1688, 26},
    '{11, 2, 1, 0, 8, 1696,  1},
    '{11, 2, 1, 1, 8, 1948, 26},
    '{12, 0, 1, 0, 8, 1951, 10}
  };

  // With mirror set, every u hit goes to the v plane and every v hit to the u plane, so that the
  // v array meets the accesses that the u array meets in the case as given.
  function automatic int mirrored(int plane, bit mirror);
    return (mirror && plane != 0) ? 3 - plane : plane;
  endfunction

  // Every expected triplet delivered, and no drop counted.
  task automatic check_case(string name);
    check_triplets(name);
    if (search_drops + trip_drops + write_drops + bucket_full != 0)
      fail($sformatf("%s: stat_search_drop %0d, stat_trip_drop %0d, write drops %0d, full buckets %0d, expected none",
                     name, search_drops, trip_drops, write_drops, bucket_full));
  endtask

  // Queues one row of a case (edge that takes the word: internal bunch and core edge 0 or 2,
  // plane, word, bin, strip, fine time), moved LATE_WINDOW - 1 bunches later. A word taken at core
  // edge 2 of bunch I is driven in hit cycle 0 of I, one taken at the edge that starts I in hit
  // cycle 1 of I - 1.
  function automatic void queue_case_hit(int row[7], int late_window, bit mirror);
    int at;
    int cycle;
    at = row[0] + late_window - 1 - ((row[1] == 0) ? 1 : 0);
    cycle = (row[1] == 0) ? 1 : 0;
    hit_queue[cycle_key(at, cycle)].push_back('{plane: mirrored(row[2], mirror), strip: row[5], bin: row[4],
                                                fine: row[6], word: row[3]});
    hits_sent++;
  endfunction

  task automatic last_edges(int late_window, bit mirror = 0);
    string name;
    int latency;
    logic [31:0] value;
    latency = late_window + LATENCY_ABOVE_WINDOW;
    name = $sformatf("LATE_WINDOW %0d, LATENCY %0d%s", late_window, latency, mirror ? ", u and v planes swapped" : "");
    cfg_sector = 2'd3;
    start_run($sformatf("thirteen hits on the last edges of their window at %s", name), late_window, latency, 3, 3);
    foreach (last_edge_hit[i]) queue_case_hit(last_edge_hit[i], late_window, mirror);
    if (payload(1687, 1685, 1688, 13) != 32'hd2ffeb7f) fail("bench: the payload of the case is not 0xd2ffeb7f");
    value = mirror ? payload(1687, 1688, 1685, 13) : payload(1687, 1685, 1688, 13);
    expected.push_back(value);
    expected_count[7] = 1;
    wait_bunches(latency + 16);
    $display("  %0d triplets delivered, stat_search_drop %0d, stat_trip_drop %0d, write drops %0d, full buckets %0d",
             triplet_seen.size(), search_drops, trip_drops, write_drops, bucket_full);
    foreach (triplet_seen[i])
      if (triplet_seen[i] == value && triplet_after[i] != 6)
        fail($sformatf("%s: triplet %h left after the end marker of bin %0d, expected between those of bins 6 and 7", name,
                       triplet_seen[i], triplet_after[i]));
    check_case(name);
  endtask

  task automatic test_last_edges();
    for (int late_window = 1; late_window <= 5; late_window++) last_edges(late_window);
  endtask

  // WRITES THAT A SEARCH WAITS FOR AT THE LEAST LATENCY
  // Nineteen hits in sector 3 at TOLERANCE 3 and EDGE_WINDOW 3: five x hits, one a bunch in bins
  // 4 to 8, each with u and v hits in its own bin and in the bin that its fine time points to,
  // as in the busiest sector's load; many u hits lie within EDGE_WINDOW of a position edge and
  // take two writes, and the last hits of bins 7 and 8 come on the last edges of their window.
  // The search of 7 must test the late x hit of bin 7 (strip 1945, u 1954 of bin 7 and v 1938 of
  // bin 8) while the writes of bin 8 and the reads for the early x hit of bin 8 share the u
  // array. Rows and the move to a wider LATE_WINDOW as for the thirteen hits above.
  localparam int WAITED_HITS = 19;
  localparam int waited_hit[WAITED_HITS][7] = '{
    '{ 6, 2, 1, 0, 3, 1663, 30},
    '{ 6, 2, 2, 1, 4, 1662, 28},
    '{ 8, 0, 0, 0, 4, 1676,  5},
    '{ 8, 2, 0, 0, 6, 1677, 13},
    '{ 8, 2, 1, 1, 5, 1681, 20},
    '{ 9, 0, 0, 0, 5, 1927, 26},
    '{ 9, 0, 1, 0, 6, 1920,  2},
    '{ 9, 0, 2, 0, 6, 1688, 26},
    '{ 9, 0, 2, 1, 5, 1673, 10},
    '{ 9, 2, 0, 0, 7, 1945, 26},
    '{10, 0, 1, 0, 6, 1666,  6},
    '{10, 0, 1, 1, 7, 1954, 10},
    '{10, 2, 0, 0, 8, 1687, 13},
    '{10, 2, 2, 1, 8, 1938, 17},
    '{11, 0, 1, 0, 7, 1685, 24},
    '{11, 2, 1, 0, 8, 1696,  1},
    '{11, 2, 1, 1, 8, 1948, 26},
    '{11, 2, 2, 0, 8, 1680,  7},
    '{12, 0, 1, 0, 8, 1951, 10}
  };
  // Each triplet: x, u and v strips, fine time, the bin that counts it and the search that tests
  // it (a pair of two second-bin hits counts in that bin and is tested in its search).
  localparam int WAITED_TRIPLETS = 5;
  localparam int waited_triplet[WAITED_TRIPLETS][6] = '{
    '{1677, 1681, 1673, 13, 5, 5},
    '{1677, 1666, 1688, 13, 6, 6},
    '{1945, 1954, 1938, 26, 7, 7},
    '{1687, 1696, 1680, 13, 8, 8},
    '{1945, 1951, 1938, 26, 8, 8}
  };
  localparam logic [31:0] waited_payload[WAITED_TRIPLETS] = '{
    32'hd1a04340, 32'hd1bf5340, 32'hf3208682, 32'hd2e08342, 32'hf3206ebf
  };

  task automatic waited_writes(int late_window, bit mirror = 0);
    string name;
    int latency;
    logic [31:0] seen_value[WAITED_TRIPLETS];
    latency = late_window + LATENCY_ABOVE_WINDOW;
    name = $sformatf("LATE_WINDOW %0d, LATENCY %0d%s", late_window, latency, mirror ? ", u and v planes swapped" : "");
    cfg_sector = 2'd3;
    start_run($sformatf("nineteen hits with writes that a search waits for at %s", name), late_window, latency, 3, 3);
    foreach (waited_hit[i]) queue_case_hit(waited_hit[i], late_window, mirror);
    foreach (waited_triplet[t]) begin
      logic [31:0] value;
      value = payload(waited_triplet[t][0], waited_triplet[t][1], waited_triplet[t][2], waited_triplet[t][3]);
      if (value != waited_payload[t])
        fail($sformatf("bench: the payload of triplet %0d of the case is %h, not %h", t, value, waited_payload[t]));
      if (mirror) value = payload(waited_triplet[t][0], waited_triplet[t][2], waited_triplet[t][1], waited_triplet[t][3]);
      seen_value[t] = value;
      expected.push_back(value);
      expected_count[waited_triplet[t][4]]++;
    end
    wait_bunches(latency + 16);
    $display("  %0d triplets delivered, stat_search_drop %0d, stat_trip_drop %0d, write drops %0d, full buckets %0d",
             triplet_seen.size(), search_drops, trip_drops, write_drops, bucket_full);
    foreach (triplet_seen[i])
      foreach (waited_triplet[t])
        if (triplet_seen[i] == seen_value[t] && triplet_after[i] != waited_triplet[t][5] - 1)
          fail($sformatf("%s: triplet %h left after the end marker of bin %0d, expected between those of bins %0d and %0d",
                         name, triplet_seen[i], triplet_after[i], waited_triplet[t][5] - 1, waited_triplet[t][5]));
    check_case(name);
  endtask

  task automatic test_waited_writes();
    for (int late_window = 1; late_window <= 5; late_window++) waited_writes(late_window);
  endtask

  // Both cases with the u and v planes swapped, each at LATE_WINDOW 1 to 5.
  task automatic test_mirrored_cases();
    for (int late_window = 1; late_window <= 5; late_window++) last_edges(late_window, 1);
    for (int late_window = 1; late_window <= 5; late_window++) waited_writes(late_window, 1);
  endtask

  // Every draw at the least LATENCY of a random LATE_WINDOW and a random EDGE_WINDOW from 0 to
  // 3, drawn again until the u and v arrays need at most their four accesses a bunch (at
  // EDGE_WINDOW 4 this load needs more in most draws).
  task automatic test_spread_least();
    int draws;
    draws = 32;
    void'($value$plusargs("draws=%d", draws));
    for (int draw = 0; draw < draws; draw++) begin
      int late_window;
      late_window = $urandom_range(5, 1);
      spread_draw(late_window, late_window + LATENCY_ABOVE_WINDOW, $urandom_range(3, 0), 58, !$test$plusargs("any_rate"));
    end
  endtask

  // DRAWS THAT THE ACCESS ORDER DECIDES
  // Draw 1 of seed 42, draws 1 to 4 of seed 53 and draws 1 and 2 of seed 22 of spread_least,
  // each within four accesses a bunch. With a v read (seed 42) or a u read (seed 53) for a job of
  // the tester's search put behind the writes of c + 1, the design lost 8 and 5 triplets in
  // them; with one bin's writes put first a bunch early at LATENCY 8 or 9 (the threshold of
  // old bins one lower), it lost triplets in the draws of seed 22.
  task automatic test_spread_order();
    int seeds[3] = '{42, 53, 22};
    int draws[3] = '{1, 4, 2};
    foreach (seeds[k]) begin
      void'($urandom(seeds[k]));
      for (int draw = 0; draw < draws[k]; draw++) begin
        int late_window;
        late_window = $urandom_range(5, 1);
        spread_draw(late_window, late_window + LATENCY_ABOVE_WINDOW, $urandom_range(3, 0), 58, 1);
      end
    end
  endtask

  // DRAWS THAT A BURST OF CHANCE TRIPLETS DECIDES
  // The draws of spread_least that lost triplets on the RTL of e8347da at seeds 1 to 70 (19 of
  // 2,240, each within four accesses a bunch of each u and v array and four triplets a bunch over
  // the draw, as spread_least draws them), each run with the draws of its seed before it: draw 14
  // of seed 3, 20 of 6, 10 of 8, 4 of 11, 9 of 14, 0, 1 and 6 of 17, 28 of 21, 9 of 34, 1 of 36,
  // 31 of 38, 7 of 50, 27 of 53, 11 of 57, 10 of 58, 2 of 60, 0 of 64 and 14 of 69.
  task automatic test_spread_least_seeds();
    int seeds[17] = '{3, 6, 8, 11, 14, 17, 21, 34, 36, 38, 50, 53, 57, 58, 60, 64, 69};
    int draws[17] = '{15, 21, 11, 5, 10, 7, 29, 10, 2, 32, 8, 28, 12, 11, 3, 1, 15};
    foreach (seeds[k]) begin
      void'($urandom(seeds[k]));
      for (int draw = 0; draw < draws[k]; draw++) begin
        int late_window;
        $display("seed %0d, draw %0d", seeds[k], draw);
        late_window = $urandom_range(5, 1);
        spread_draw(late_window, late_window + LATENCY_ABOVE_WINDOW, $urandom_range(3, 0), 58, 1);
      end
    end
  endtask

  // A BURST OF CHANCE TRIPLETS AT THE LEAST LATENCY
  // Seventy hits in sector 0 at LATE_WINDOW 2, LATENCY 7, TOLERANCE 6 and EDGE_WINDOW 0:
  // one x hit a bunch in bins 3 to 18, alternating between positions 9 and 12, with u and v hits
  // in bins 4 to 17, every hit inside its window. Over bins 3 to 18 they need 3.12 u and 3.00 v
  // accesses a bunch and bring 77 triplets, 4.8 a bunch, 13 more than the east port sends in
  // those 16 bunches. Every triplet must leave between the end markers of its search, with the
  // counts of bins 4 to 17 and no drop counted. The search of 17 has six: 0x27600184, 0x27601182,
  // 0x3100073a twice and 0x308002c2 twice, the last two the early x hit of bin 18 (strip 388, taken
  // at 23.0, the last edge of its window) with v 389 and u 389 of bin 17. Rows as for the cases
  // above; the edges are those of LATE_WINDOW 2 itself, so the rows are queued with no move (that
  // of LATE_WINDOW 1).
  localparam int BURST_HITS = 70;
  localparam int burst_hit[BURST_HITS][7] = '{
    '{ 6, 0, 0, 0,  3, 313, 26},
    '{ 7, 0, 1, 0,  4, 318,  7},
    '{ 7, 0, 1, 1,  4, 317,  7},
    '{ 7, 0, 2, 0,  4, 311, 25},
    '{ 8, 0, 0, 0,  5, 313,  5},
    '{ 8, 0, 2, 1,  5, 406,  4},
    '{ 8, 2, 0, 0,  4, 409, 18},
    '{ 8, 2, 1, 0,  4, 403,  2},
    '{ 8, 2, 1, 1,  5, 405, 19},
    '{ 8, 2, 2, 0,  4, 412, 28},
    '{ 8, 2, 2, 1,  4, 308, 12},
    '{ 9, 0, 0, 1,  6, 408,  7},
    '{ 9, 0, 1, 0,  5, 317, 14},
    '{ 9, 0, 2, 1,  5, 398, 13},
    '{ 9, 2, 2, 0,  5, 307,  6},
    '{10, 0, 1, 0,  5, 414, 12},
    '{10, 2, 1, 0,  6, 399, 25},
    '{10, 2, 1, 1,  8, 402, 23},
    '{10, 2, 2, 0,  8, 288,  0},
    '{10, 2, 2, 1,  8, 392, 26},
    '{11, 0, 0, 0,  8, 398, 28},
    '{11, 0, 2, 0,  6, 414, 27},
    '{12, 0, 0, 1,  7, 300, 26},
    '{12, 0, 1, 0,  8, 315, 23},
    '{12, 0, 1, 1,  9, 305, 12},
    '{12, 0, 2, 0,  9, 395, 26},
    '{12, 2, 2, 1,  9, 391,  2},
    '{13, 0, 1, 0,  9, 406, 23},
    '{13, 2, 1, 1,  9, 399, 22},
    '{14, 0, 0, 0,  9, 313, 22},
    '{14, 0, 1, 0, 10, 306, 18},
    '{14, 0, 1, 1, 10, 301, 23},
    '{14, 0, 2, 0, 10, 315, 23},
    '{14, 2, 0, 1, 10, 396,  7},
    '{14, 2, 2, 1, 10, 315,  2},
    '{15, 0, 2, 0, 10, 384, 19},
    '{15, 2, 1, 0, 13, 300, 23},
    '{15, 2, 2, 0, 13, 390, 25},
    '{16, 0, 0, 1, 11, 311, 10},
    '{16, 0, 1, 0, 11, 303,  7},
    '{16, 0, 1, 1, 13, 411, 10},
    '{16, 0, 2, 0, 11, 318,  1},
    '{16, 2, 0, 0, 13, 295,  5},
    '{16, 2, 0, 1, 12, 399, 17},
    '{16, 2, 1, 1, 12, 288, 13},
    '{17, 0, 0, 1, 14, 390,  5},
    '{17, 0, 1, 0, 12, 387, 16},
    '{17, 0, 2, 0, 12, 413,  3},
    '{17, 0, 2, 1, 12, 305, 20},
    '{17, 2, 1, 0, 15, 319, 27},
    '{17, 2, 2, 0, 13, 390, 25},
    '{17, 2, 2, 1, 15, 299, 26},
    '{18, 0, 1, 1, 13, 388, 29},
    '{18, 0, 2, 0, 13, 293, 30},
    '{18, 2, 0, 0, 15, 309, 20},
    '{18, 2, 1, 0, 16, 390,  4},
    '{18, 2, 2, 0, 16, 317,  1},
    '{18, 2, 2, 1, 16, 397, 13},
    '{19, 0, 0, 1, 16, 392, 28},
    '{19, 0, 1, 0, 14, 392, 11},
    '{19, 0, 2, 0, 14, 389, 27},
    '{19, 2, 2, 0, 17, 389, 13},
    '{20, 0, 1, 0, 16, 300,  8},
    '{20, 0, 1, 1, 17, 389, 31},
    '{20, 2, 0, 0, 17, 315,  6},
    '{20, 2, 1, 0, 17, 389, 25},
    '{20, 2, 1, 1, 17, 317,  9},
    '{21, 0, 1, 0, 16, 314, 23},
    '{21, 0, 2, 0, 16, 315, 20},
    '{23, 0, 0, 0, 18, 388, 11}
  };
  localparam int burst_count[14] = '{10, 10, 2, 0, 6, 9, 7, 5, 3, 5, 4, 2, 8, 6};  // bins 4 to 17
  localparam logic [31:0] burst_last_search[6] = '{
    32'h27600184, 32'h27601182, 32'h3100073a, 32'h3100073a, 32'h308002c2, 32'h308002c2
  };

  task automatic burst_least();
    string name;
    int x[$];
    int x_bunch[$];
    int x_fine[$];
    bit early[$];
    int x_row[int];                 // row of the x hit of each bin
    logic [31:0] of_last[$];
    logic [31:0] named[$];
    logic [31:0] left[$];
    int          left_search[$];
    name = "burst of chance triplets at LATE_WINDOW 2, LATENCY 7";
    cfg_sector = 2'd0;
    cfg_scale_x = 10'd512;
    cfg_scale_y = 8'd16;
    start_run("seventy hits, a burst of 77 triplets at LATE_WINDOW 2, LATENCY 7", 2, 7, 6, 0);
    u_at.delete();
    v_at.delete();
    foreach (burst_hit[i]) begin
      queue_case_hit(burst_hit[i], 1, 0);
      case (burst_hit[i][2])
        0: x_row[burst_hit[i][4]] = i;
        1: u_at[bucket_of(burst_hit[i][4], burst_hit[i][5] / 32)].push_back(burst_hit[i][5]);
        default: v_at[bucket_of(burst_hit[i][4], burst_hit[i][5] / 32)].push_back(burst_hit[i][5]);
      endcase
    end
    foreach (x_row[bin]) begin
      x.push_back(burst_hit[x_row[bin]][5]);
      x_bunch.push_back(bin);
      x_fine.push_back(burst_hit[x_row[bin]][6]);
      early.push_back(burst_hit[x_row[bin]][6] < 16);
    end
    // the bench's model of the busiest sector's load gives the triplets, their searches and counts
    if (x.size() != 16) fail($sformatf("bench: %0d x hits in the case, not 16", x.size()));
    foreach (x_bunch[k]) if (x_bunch[k] != 3 + k) fail("bench: the x hits of the case are not one a bunch from bin 3");
    void'(spread_expected(x, x_bunch, x_fine, early, '{9, 12}));
    if (expected.size() != 77) fail($sformatf("bench: the model finds %0d triplets in the case, not 77", expected.size()));
    foreach (burst_count[i])
      if ((expected_count.exists(4 + i) ? expected_count[4 + i] : 0) != burst_count[i])
        fail($sformatf("bench: the model counts %0d in bin %0d, not %0d", expected_count.exists(4 + i) ? expected_count[4 + i] : 0,
                       4 + i, burst_count[i]));
    foreach (expected[j]) if (expected_search[j] == 17) of_last.push_back(expected[j]);
    of_last.sort();
    foreach (burst_last_search[i]) named.push_back(burst_last_search[i]);
    named.sort();
    if (of_last != named) fail("bench: the model's search of 17 does not hold the six triplets of the case");
    wait_bunches(cfg_latency + 28);
    $display("  %0d triplets expected, %0d delivered, %0d end markers, last of bin %0d, count reports checked %0d, stat_search_drop %0d, stat_trip_drop %0d, write drops %0d, full buckets %0d",
             expected.size(), triplet_seen.size(), markers, last_marker_bin, reports_checked, search_drops, trip_drops,
             write_drops, bucket_full);
    // Each delivered triplet is matched to one expected triplet of its value, one whose search's
    // end marker it precedes and whose preceding bin's marker it follows where there is one.
    left = expected;
    left_search = expected_search;
    foreach (triplet_seen[i]) begin
      int where[$];
      where = left.find_index(item) with (item == triplet_seen[i]);
      if (where.size() == 0) continue;      // check_triplets reports it
      foreach (where[j])
        if ((left_search[where[j]] + 15) % 16 == triplet_after[i]) begin
          where[0] = where[j];
          break;
        end
      if ((left_search[where[0]] + 15) % 16 != triplet_after[i])
        fail($sformatf("%s: triplet %h left after the end marker of bin %0d, expected between those of bins %0d and %0d", name,
                       triplet_seen[i], triplet_after[i], (left_search[where[0]] + 15) % 16, left_search[where[0]] % 16));
      left.delete(where[0]);
      left_search.delete(where[0]);
    end
    foreach (left[j]) fail($sformatf("%s: triplet %h of the search of %0d not delivered", name, left[j], left_search[j]));
    check_case(name);
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "markers": test_markers();
      "lone":    test_lone();
      "rated":   test_rated();
      "spread":  test_spread(0);
      "spread_edge": test_spread(8);
      "last_edges": test_last_edges();
      "spread_least": test_spread_least();
      "waited_writes": test_waited_writes();
      "mirrored_cases": test_mirrored_cases();
      "spread_order": test_spread_order();
      "burst_least": burst_least();
      "spread_least_seeds": test_spread_least_seeds();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL watchdog: %s still running at %0t ns", test_name, longint'($realtime));
    $finish;
  end

endmodule
