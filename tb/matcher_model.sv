package matcher_model_pkg;

  // The cut of the search of bin c comes at the bunch edge where n reaches
  // c + LATENCY + CUT_PAST_LATENCY, and the frame of bunch c is driven during
  // internal bunch c + LATENCY + 4 + CUT_PAST_LATENCY (plan, Deadline and
  // Trigger count).
  localparam int CUT_PAST_LATENCY = 0;

  // REGISTER MAP
  localparam int REG_CONTROL     = 'h0000;
  localparam int REG_TOLERANCE   = 'h0001;
  localparam int REG_SCALE_X     = 'h0002;
  localparam int REG_SCALE_Y     = 'h0003;
  localparam int REG_EDGE_WINDOW = 'h0004;
  localparam int REG_LATE_WINDOW = 'h0005;
  localparam int REG_LATENCY     = 'h0006;
  localparam int REG_U_LOW       = 'h0010;  // + 2k
  localparam int REG_U_HIGH      = 'h0011;
  localparam int REG_V_LOW       = 'h0018;
  localparam int REG_V_HIGH      = 'h0019;
  localparam int REG_STATUS      = 'h0020;  // eight counters
  localparam int REG_WALK        = 'h0100;
  localparam int REG_OFFSET_X    = 'h1000;
  localparam int REG_OFFSET_U    = 'h1800;
  localparam int REG_OFFSET_V    = 'h2000;

  localparam int STAT_MASKED        = 0;
  localparam int STAT_OUT_OF_WINDOW = 1;
  localparam int STAT_TABLE_DROP    = 2;
  localparam int STAT_WRITE_DROP    = 3;
  localparam int STAT_BUCKET_FULL   = 4;
  localparam int STAT_SEARCH_DROP   = 5;
  localparam int STAT_TRIPLET_DROP  = 6;
  localparam int STAT_DERAND_DROP   = 7;
  localparam int STATUS_COUNT       = 8;

  localparam int PLANE_X = 0;
  localparam int PLANE_U = 1;
  localparam int PLANE_V = 2;

  // The time from a hit word at the pins to its bunch numbering is not
  // specified. The model files each hit at every delay in this range (core
  // cycles) and treats a hit whose outcome depends on it as uncertain.

  // Cycles kept free before a search deadline before the model calls the
  // search's triplets certain.
  localparam int SEARCH_MARGIN = 6;

  // Derandomizer room
  localparam int DERAND_TRIPLETS = 512;
  localparam int DERAND_MARKERS = 32;

  // Room kept free before the model calls a bunch's triplets certain. The
  // model counts what is held when it files a bunch, a few cycles before the
  // bunch's first triplet can reach the derandomizer.
  localparam int MARKER_MARGIN = 2;
  localparam int TRIPLET_MARGIN = 32;

  // FIELD HELPERS
  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int wrap1024(int value);
    return ((value % 1024) + 1024) % 1024;
  endfunction

  function automatic string status_name(int index);
    case (index)
      STAT_MASKED:        return "MASKED";
      STAT_OUT_OF_WINDOW: return "OUT_OF_WINDOW";
      STAT_TABLE_DROP:    return "TABLE_DROP";
      STAT_WRITE_DROP:    return "WRITE_DROP";
      STAT_BUCKET_FULL:   return "BUCKET_FULL";
      STAT_SEARCH_DROP:   return "SEARCH_DROP";
      STAT_TRIPLET_DROP:  return "TRIPLET_DROP";
      default:            return "DERAND_DROP";
    endcase
  endfunction

  function automatic string plane_name(int plane);
    case (plane)
      PLANE_X: return "x";
      PLANE_U: return "u";
      default: return "v";
    endcase
  endfunction

  function automatic logic [31:0] hit_word(int strip, int stamp, int fine, int tot);
    return {11'(strip), 10'(stamp), 5'(fine), 6'(tot)};
  endfunction

  // REGISTER MIRROR
  class matcher_registers;
    int tolerance;
    int scale_x;
    int scale_y;
    int edge_window;
    int late_window;
    int latency;
    int u_low[4];
    int u_high[4];
    int v_low[4];
    int v_high[4];
    int walk[64];
    int offset[3][2048];

    function new();
      reset_core();
      clear_tables();
    endfunction

    function void reset_core();
      tolerance = 8;
      scale_x = 512;
      scale_y = 16;
      edge_window = 8;
      late_window = 2;
      latency = 8;
      for (int k = 0; k < 4; k++) begin
        u_low[k] = default_low(k);
        u_high[k] = default_high(k);
        v_low[k] = default_low(k);
        v_high[k] = default_high(k);
      end
      foreach (walk[t]) walk[t] = 0;
    endfunction

    function void clear_tables();
      foreach (offset[p, s]) offset[p][s] = 0;
    endfunction

    static function int default_low(int k);
      return (512 * k - 8 < 0) ? 0 : 512 * k - 8;
    endfunction

    static function int default_high(int k);
      return (512 * k + 519 > 2047) ? 2047 : 512 * k + 519;
    endfunction

    function int scale_y_signed();
      return (scale_y >= 128) ? scale_y - 256 : scale_y;
    endfunction

    static function bit is_table(int address, output int plane, output int strip);
      plane = -1;
      strip = address & 'h7FF;
      if (address >= REG_OFFSET_X && address < REG_OFFSET_X + 2048) plane = PLANE_X;
      if (address >= REG_OFFSET_U && address < REG_OFFSET_U + 2048) plane = PLANE_U;
      if (address >= REG_OFFSET_V && address < REG_OFFSET_V + 2048) plane = PLANE_V;
      return plane >= 0;
    endfunction

    static function bit is_status(int address);
      return address >= REG_STATUS && address < REG_STATUS + STATUS_COUNT;
    endfunction

    // Value a read returns, for every address but CONTROL and the counters.
    function int read(int address);
      int plane;
      int strip;
      if (is_table(address, plane, strip)) return offset[plane][strip];
      if (address >= REG_WALK && address < REG_WALK + 64) return walk[address - REG_WALK];
      if (address >= REG_U_LOW && address < REG_U_LOW + 16) begin
        int k;
        k = (address & 7) >> 1;
        case (address & 'h19)
          REG_U_LOW:  return u_low[k];
          REG_U_HIGH: return u_high[k];
          REG_V_LOW:  return v_low[k];
          default:    return v_high[k];
        endcase
      end
      case (address)
        REG_TOLERANCE:   return tolerance;
        REG_SCALE_X:     return scale_x;
        REG_SCALE_Y:     return scale_y;
        REG_EDGE_WINDOW: return edge_window;
        REG_LATE_WINDOW: return late_window;
        REG_LATENCY:     return latency;
        default:         return 0;
      endcase
    endfunction

    // Applies a write and returns 1 when it was CONTROL with bit 0 set.
    function bit write(int address, int data);
      int plane;
      int strip;
      if (is_table(address, plane, strip)) begin
        offset[plane][strip] = data & 'h3F;
        return 0;
      end
      if (address >= REG_WALK && address < REG_WALK + 64) begin
        walk[address - REG_WALK] = data & 'h3F;
        return 0;
      end
      if (address >= REG_U_LOW && address < REG_U_LOW + 16) begin
        int k;
        k = (address & 7) >> 1;
        case (address & 'h19)
          REG_U_LOW:  u_low[k] = data & 'h7FF;
          REG_U_HIGH: u_high[k] = data & 'h7FF;
          REG_V_LOW:  v_low[k] = data & 'h7FF;
          default:    v_high[k] = data & 'h7FF;
        endcase
        return 0;
      end
      case (address)
        REG_CONTROL:     return data[0];
        REG_TOLERANCE:   tolerance = data & 'h3F;
        REG_SCALE_X:     scale_x = data & 'h3FF;
        REG_SCALE_Y:     scale_y = data & 'hFF;
        REG_EDGE_WINDOW: edge_window = data & 'h1F;
        REG_LATE_WINDOW: late_window = data & 'hF;
        REG_LATENCY:     latency = data & 'hF;
        default:         ;
      endcase
      return 0;
    endfunction

    // Cleared by rst_n, unlike the offset tables.
    static function bit core_reset_clears(int address);
      int plane;
      int strip;
      return !is_table(address, plane, strip);
    endfunction
  endclass

  // HITS AND BUCKETS
  typedef struct {
    int id;
    int plane;
    int strip;
    int stamp;
    int fine;
    int tot;
    int offset;
    int walk;
    longint pin_edge;
    int pin_bunch;
    bit doubt;
  } hit_record_t;

  typedef struct {
    int id;
    int strip;
    int fine;
    bit sure;
  } bucket_entry_t;

  class matcher_bucket;
    bucket_entry_t entry[$];
    int sure_count;
  endclass

  // `counted` is certain acceptance, which the frame counts; `sure` is also
  // certain delivery.
  typedef struct {
    logic [31:0] payload;
    bit counted;
    bit sure;
    bit matched;
    bit own;                     // x hit of the searched bin, not a neighbour
    int sector;
    int x_id;
  } expected_triplet_t;

  // Expected triplets of one internal bunch.
  class matcher_group;
    int bunch;
    int external;        // -1 when the model cannot know it
    expected_triplet_t triplet[$];
    int received;
    int sure_left;
    int sure_total;
    bit whole;           // only the marker FIFO can drop it, so it arrives whole or not at all
  endclass

  typedef struct {
    logic [47:0] data;
    longint offer_edge;
    longint transfer_edge;
    int bunch_at_transfer;
    int matched_bunch;
  } arrival_t;

  // REFERENCE MODEL
  class matcher_model;
    matcher_registers regs;
    int late_window;
    int latency;
    int tolerance;
    int scale_x;
    int scale_y;
    int edge_window;
    int u_low[4];
    int u_high[4];
    int v_low[4];
    int v_high[4];

    // bunch timeline
    longint bunch_edge[int];
    int bunch_external[int];
    int bunch_external_old[int];
    bit bunch_keep_old[int];
    bit bunch_wrapped[int];
    int current_bunch;
    int last_finalized;

    // filing
    hit_record_t pending[$];
    matcher_bucket bucket[longint];
    int x_ids[longint][$];
    longint fifo_done[12][$];
    longint search_end[4];
    longint merge_end;           // edge by which the merge may have forwarded every bunch so far
    int next_hit_id;

    // table windows, in core edges at the pins
    longint doubt_from[$];
    longint doubt_to[$];
    int doubt_plane[$];
    bit doubt_counts[$];
    longint drop_from[$];
    longint drop_to[$];

    // expectations
    int status_min[STATUS_COUNT];
    int status_max[STATUS_COUNT];
    matcher_group open_group[$];
    matcher_group group_of[int];
    int frame_min[int];
    int frame_max[int];
    int frame_seen[int];
    int received_in_bunch[int];
    arrival_t arrival[$];
    arrival_t matched[$];
    bit derand_doubt;            // every triplet may meet a full derandomizer
    int room_doubts;
    int frames_from;             // frames before this internal bunch are not checked
    int overload_sector;         // searches the model leaves uncertain
    bit overload_every_sector;   // the same for all four sectors
    int overload_from;
    int overload_until;
    int whole_from;              // marker-limited bunches from here on arrive whole or not at all

    // results
    int errors;
    int triplets_expected;
    int triplets_received;
    int triplets_doubtful;

    function new(matcher_registers regs);
      this.regs = regs;
      errors = 0;
      reset();
    endfunction

    int printed;
    int frames_printed;

    function void fail(string text, bit frame = 0);
      errors++;
      if (frame) frames_printed++;
      else printed++;
      if ((frame && frames_printed <= 8) || (!frame && printed <= 20)) $display("BENCH FAIL model: %s", text);
    endfunction

    // State that rst_n clears, and the configuration that the run uses.
    function void reset();
      bunch_edge.delete();
      bunch_external.delete();
      bunch_external_old.delete();
      bunch_keep_old.delete();
      bunch_wrapped.delete();
      current_bunch = -1;
      last_finalized = -1;
      pending.delete();
      bucket.delete();
      x_ids.delete();
      foreach (fifo_done[key]) fifo_done[key].delete();
      foreach (search_end[s]) search_end[s] = 0;
      merge_end = 0;
      doubt_from.delete();
      doubt_to.delete();
      doubt_plane.delete();
      doubt_counts.delete();
      drop_from.delete();
      drop_to.delete();
      foreach (status_min[i]) begin
        status_min[i] = 0;
        status_max[i] = 0;
      end
      open_group.delete();
      group_of.delete();
      frame_min.delete();
      frame_max.delete();
      frame_seen.delete();
      received_in_bunch.delete();
      arrival.delete();
      matched.delete();
      derand_doubt = 0;
      room_doubts = 0;
      frames_from = 0;
      overload_sector = -1;
      overload_every_sector = 0;
      overload_from = -(1 << 30);
      overload_until = -1;
      whole_from = 1 << 30;
      triplets_expected = 0;
      triplets_received = 0;
      triplets_doubtful = 0;
      capture_config();
    endfunction

    function void capture_config();
      late_window = regs.late_window;
      latency = regs.latency;
      tolerance = regs.tolerance;
      scale_x = regs.scale_x;
      scale_y = regs.scale_y_signed();
      edge_window = regs.edge_window;
      for (int k = 0; k < 4; k++) begin
        u_low[k] = regs.u_low[k];
        u_high[k] = regs.u_high[k];
        v_low[k] = regs.v_low[k];
        v_high[k] = regs.v_high[k];
      end
    endfunction

    // TABLE WINDOWS
    // A window that `counts` may drop every hit in it, not just one.
    function void add_doubt_window(int plane, longint from_edge, longint to_edge, bit counts = 0);
      doubt_counts.push_back(counts);
      doubt_plane.push_back(plane);
      doubt_from.push_back(from_edge);
      doubt_to.push_back(to_edge);
    endfunction

    function void add_drop_window(longint from_edge, longint to_edge);
      drop_from.push_back(from_edge);
      drop_to.push_back(to_edge);
    endfunction

    // 0 outside every window, 1 level, 2 level one that counts
    function int in_doubt_window(int plane, longint at_edge);
      int level;
      level = 0;
      foreach (doubt_from[i])
        if ((doubt_plane[i] == plane || doubt_plane[i] < 0) && at_edge >= doubt_from[i] && at_edge <= doubt_to[i])
          level = doubt_counts[i] ? 2 : (level > 1 ? level : 1);
      return level;
    endfunction

    function bit in_drop_window(longint at_edge);
      foreach (drop_from[i])
        if (at_edge >= drop_from[i] && at_edge <= drop_to[i]) return 1;
      return 0;
    endfunction

    // BUNCH TIMELINE
    // `wrapped` is set once the numbering in force has passed 1023 since it began.
    function void start_bunch(int bunch, longint at_edge, int external, int external_old, bit keep_old, bit wrapped);
      current_bunch = bunch;
      bunch_edge[bunch] = at_edge;
      bunch_external[bunch] = external;
      bunch_external_old[bunch] = external_old;
      bunch_keep_old[bunch] = keep_old;
      bunch_wrapped[bunch] = wrapped;
      file_pending(bunch - 3);
      while (last_finalized < bunch - (late_window + 5)) begin
        last_finalized++;
        finalize(last_finalized);
      end
      process_arrivals(bunch - 2);
    endfunction

    function longint edge_estimate(int bunch);
      if (bunch_edge.exists(bunch)) return bunch_edge[bunch];
      return bunch_edge[current_bunch] + 4 * (bunch - current_bunch);
    endfunction


    function void add_hit(int plane, logic [31:0] word, longint at_edge, bit doubt);
      hit_record_t hit;
      hit.id = next_hit_id++;
      hit.plane = plane;
      hit.strip = word[31:21];
      hit.stamp = word[20:11];
      hit.fine = word[10:6];
      hit.tot = word[5:0];
      hit.offset = regs.offset[plane][hit.strip];
      hit.walk = regs.walk[hit.tot];
      hit.pin_edge = at_edge;
      hit.pin_bunch = current_bunch;
      hit.doubt = doubt;
      pending.push_back(hit);
    endfunction

    // BUNCH NUMBERING
    // Bin chosen by the rule at internal bunch J: -1 dropped, -2 unknown.
    function int number_at(int bunch, int stamp);
      int external;
      int age;
      int age_old;
      external = bunch_external[bunch];
      if (external < 0) return -2;
      age = wrap1024(external - stamp);
      if (age <= late_window && (age <= external || bunch_wrapped[bunch])) return bunch - age;
      if (bunch_keep_old[bunch]) begin
        if (bunch_external_old[bunch] < 0) return -2;
        age_old = wrap1024(bunch_external_old[bunch] - stamp);
        if (age_old <= late_window && age_old > external) return bunch - age_old;
      end
      return -1;
    endfunction

    function void file_pending(int up_to_bunch);
      while (pending.size() > 0 && pending[0].pin_bunch <= up_to_bunch) begin
        file_hit(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    function void flush();
      while (pending.size() > 0) begin
        file_hit(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    function void count(int index, bit sure);
      if (sure) status_min[index]++;
      status_max[index]++;
    endfunction

    function void file_hit(hit_record_t hit);
      int against[$];
      int time_value;
      int stamp;
      int fine;
      bit doubt;
      int result[$];
      int bin;
      bit maybe_dropped;

      if (in_drop_window(hit.pin_edge)) begin
        count(STAT_TABLE_DROP, 1);
        return;
      end
      doubt = hit.doubt || in_doubt_window(hit.plane, hit.pin_edge) > 0;
      if (in_doubt_window(hit.plane, hit.pin_edge) == 2) count(STAT_TABLE_DROP, 0);

      time_value = (((hit.stamp << 5) | hit.fine) - hit.offset - hit.walk) & 'h7FFF;
      stamp = time_value >> 5;
      fine = time_value & 31;
      if (hit.offset == 63) begin
        count(STAT_MASKED, !doubt);
        return;
      end

      // aged against the bunch in which the word was presented: a word taken
      // at edge 0 or 1 of a bunch was on the pins in the bunch before
      against.push_back(hit.pin_bunch);
      if (bunch_edge.exists(hit.pin_bunch) && hit.pin_edge - 2 < bunch_edge[hit.pin_bunch]
          && bunch_external.exists(hit.pin_bunch - 1))
        against[0] = hit.pin_bunch - 1;
      maybe_dropped = 0;
      foreach (against[i]) begin
        int outcome;
        outcome = number_at(against[i], stamp);
        if (outcome == -2) begin
          maybe_dropped = 1;
          continue;
        end
        if (outcome == -1) begin
          maybe_dropped = 1;
          continue;
        end
        if (result.size() == 0 || result[0] != outcome) result.push_back(outcome);
      end
      if (result.size() == 0) begin
        count(STAT_OUT_OF_WINDOW, !doubt);
        return;
      end
      if (maybe_dropped) begin
        doubt = 1;
        count(STAT_OUT_OF_WINDOW, 0);
      end
      if (result.size() > 1) begin
        $display("note: model files %s hit %0d in more than one bin, first taken", plane_name(hit.plane), hit.id);
        doubt = 1;
      end
      bin = result[0];

      // dispatch and bucket writes
      if (hit.plane == PLANE_X) begin
        int sector;
        sector = hit.strip >> 9;
        write_hit(bin, sector, hit, fine, '{(hit.strip >> 5) & 15}, doubt);
      end else begin
        for (int k = 0; k < 4; k++) begin
          int low;
          int high;
          int local_strip;
          int position[$];
          low = (hit.plane == PLANE_U) ? u_low[k] : v_low[k];
          high = (hit.plane == PLANE_U) ? u_high[k] : v_high[k];
          if (hit.strip < low || hit.strip > high) continue;
          local_strip = hit.strip - 512 * k;
          for (int p = 0; p < 16; p++)
            if (32 * p - edge_window <= local_strip && local_strip <= 32 * p + 31 + edge_window)
              position.push_back(p);
          if (position.size() > 0) write_hit(bin, k, hit, fine, position, doubt);
        end
      end
    endfunction

    // Write FIFO of one sector and plane, two core cycles a write. A hit that
    // comes near a full FIFO may be dropped there.
    function void write_hit(int bin, int sector, hit_record_t hit, int fine, int position[$], bit doubt);
      int key;
      longint start;
      key = sector * 3 + hit.plane;
      while (fifo_done[key].size() > 0 && fifo_done[key][0] <= hit.pin_edge) void'(fifo_done[key].pop_front());
      if (fifo_done[key].size() >= 6 || ((sector == overload_sector || overload_every_sector) && hit.pin_bunch >= overload_from
                                          && hit.pin_bunch <= overload_until)) begin
        doubt = 1;
        count(STAT_WRITE_DROP, 0);
      end
      start = (fifo_done[key].size() > 0) ? fifo_done[key][$] : hit.pin_edge;
      fifo_done[key].push_back(start + 2 * position.size());
      foreach (position[i]) write_bucket(bin, sector, hit.plane, position[i], hit, fine, !doubt);
    endfunction

    static function longint bucket_key(int bunch, int sector, int plane, int position);
      return ((longint'(bunch + 64) * 4 + sector) * 3 + plane) * 16 + position;
    endfunction

    function void write_bucket(int bin, int sector, int plane, int position, hit_record_t hit, int fine, bit sure);
      longint key;
      matcher_bucket target;
      key = bucket_key(bin, sector, plane, position);
      if (!bucket.exists(key)) bucket[key] = new;
      target = bucket[key];
      if (target.sure_count >= 4) begin
        count(STAT_BUCKET_FULL, sure);
        return;
      end
      if (target.entry.size() >= 4) begin
        count(STAT_BUCKET_FULL, 0);
        sure = 0;
      end
      target.entry.push_back('{id: hit.id, strip: hit.strip, fine: fine, sure: sure});
      if (sure) target.sure_count++;
    endfunction

    function matcher_bucket get_bucket(int bunch, int sector, int plane, int position);
      longint key;
      key = bucket_key(bunch, sector, plane, position);
      if (bucket.exists(key)) return bucket[key];
      return null;
    endfunction

    // SEARCH
    static function logic [31:0] payload(int x, int u, int v, int fine, int scale_x, int scale_y);
      int y;
      int residual;
      y = saturate((longint'(scale_y) * (u - v)) >>> 4, 10);
      residual = saturate(u + v - ((scale_x * x) >> 8), 6);
      return {11'(x), 10'(y), 5'(fine), 6'(residual)};
    endfunction

    function int test_quadrant(matcher_group group, int sector, bucket_entry_t x, bit own, matcher_bucket u_bucket,
                               matcher_bucket v_bucket);
      int passed;
      passed = 0;
      foreach (u_bucket.entry[i])
        foreach (v_bucket.entry[j]) begin
          int difference;
          bucket_entry_t u;
          bucket_entry_t v;
          u = u_bucket.entry[i];
          v = v_bucket.entry[j];
          difference = u.strip + v.strip - ((scale_x * x.strip) >> 8);
          if (difference <= tolerance && difference >= -tolerance) begin
            expected_triplet_t triplet;
            triplet.payload = payload(x.strip, u.strip, v.strip, x.fine, scale_x, scale_y);
            triplet.sure = x.sure && u.sure && v.sure;
            triplet.counted = triplet.sure;
            triplet.matched = 0;
            triplet.own = own;
            triplet.sector = sector;
            triplet.x_id = x.id;
            group.triplet.push_back(triplet);
            passed++;
          end
        end
      return passed;
    endfunction

    // DERANDOMIZER ROOM
    // A bunch holds a marker from its first stored triplet until its last has
    // left on trk_data. Arrivals not yet matched are counted by their bunch
    // field, and a bunch dropped whole is counted until the output passes it,
    // so both figures can only be high.
    function void derand_held(output int markers, output int triplets);
      markers = 0;
      triplets = 0;
      foreach (open_group[g]) begin
        int waiting;
        waiting = open_group[g].triplet.size() - open_group[g].received;
        foreach (arrival[i])
          if (open_group[g].external >= 0 && arrival[i].data[47:38] == 10'(open_group[g].external)) waiting--;
        if (waiting > 0) begin
          markers++;
          triplets += waiting;
        end
      end
    endfunction

    function void finalize(int bunch);
      matcher_group group;
      int sure_count;
      int counted;
      int total;
      int markers;
      int stored;
      bit room_doubt;
      bit other_doubt;
      group = new;
      group.bunch = bunch;
      group.external = bunch_external.exists(bunch) ? bunch_external[bunch] : -1;
      group.received = 0;

      derand_held(markers, stored);
      room_doubt = derand_doubt || markers + MARKER_MARGIN >= DERAND_MARKERS
                   || stored + TRIPLET_MARGIN >= DERAND_TRIPLETS;
      other_doubt = derand_doubt || stored + TRIPLET_MARGIN >= DERAND_TRIPLETS;
      if (room_doubt && !derand_doubt) begin
        if (room_doubts == 0)
          $display("  derandomizer may be full from internal bunch %0d: %0d markers, %0d triplets held", bunch, markers,
                   stored);
        room_doubts++;
      end

      for (int s = 0; s < 4; s++) begin
        int first;
        int x_count;
        longint open_bin;
        longint open_next;
        longint at;
        longint deadline;
        first = group.triplet.size();
        x_count = 0;

        // Deadline: one quadrant a tester cycle, searches back to back, and the
        // builder, at two accepted pairs a cycle, holds the tester. Work on bin
        // c opens once c is closed. A position with a late x hit of c or an
        // early one of c + 1 waits until c + 1 is closed too, and so do the
        // positions after it and the end marker.
        open_bin = edge_estimate(bunch + late_window + 3);
        open_next = edge_estimate(bunch + late_window + 4);
        at = (search_end[s] > open_bin) ? search_end[s] : open_bin;
        for (int p = 0; p < 16; p++) begin
          matcher_bucket x_here;
          matcher_bucket x_before;
          matcher_bucket x_after;
          matcher_bucket u_centre;
          matcher_bucket v_centre;
          int tests;
          bit waits;
          x_here = get_bucket(bunch, s, PLANE_X, p);
          x_before = get_bucket(bunch - 1, s, PLANE_X, p);
          x_after = get_bucket(bunch + 1, s, PLANE_X, p);
          u_centre = get_bucket(bunch, s, PLANE_U, p);
          v_centre = get_bucket(bunch, s, PLANE_V, p);
          tests = 0;
          waits = 0;
          if (x_here != null) foreach (x_here.entry[i]) begin
            bucket_entry_t x;
            int side;
            x = x_here.entry[i];
            x_count++;
            side = (x.fine < 16) ? bunch - 1 : bunch + 1;
            if (x.fine >= 16) waits = 1;
            tests += search_pair(group, s, x, 1, u_centre, v_centre);
            tests += search_pair(group, s, x, 1, get_bucket(side, s, PLANE_U, p), v_centre);
            tests += search_pair(group, s, x, 1, u_centre, get_bucket(side, s, PLANE_V, p));
          end
          if (x_before != null) foreach (x_before.entry[i])
            if (x_before.entry[i].fine >= 16) tests += search_pair(group, s, x_before.entry[i], 0, u_centre, v_centre);
          if (x_after != null) foreach (x_after.entry[i])
            if (x_after.entry[i].fine < 16) begin
              waits = 1;
              tests += search_pair(group, s, x_after.entry[i], 0, u_centre, v_centre);
            end
          if (waits && at < open_next) at = open_next;
          at += tests;
        end
        if (at < open_next) at = open_next;
        deadline = edge_estimate(bunch + latency + 2 + CUT_PAST_LATENCY);
        search_end[s] = at;
        if ((s == overload_sector || overload_every_sector) && bunch >= overload_from && bunch <= overload_until)
          search_end[s] = deadline + SEARCH_MARGIN;
        for (int i = first; i < group.triplet.size(); i++)
          if (!group.triplet[i].sure) other_doubt = 1;
        if (search_end[s] + SEARCH_MARGIN > deadline || group.triplet.size() - first > 8) other_doubt = 1;
        if (search_end[s] + SEARCH_MARGIN > deadline || group.triplet.size() - first > 8 || room_doubt) begin
          for (int i = first; i < group.triplet.size(); i++) begin
            if (group.triplet[i].sure) triplets_doubtful++;
            group.triplet[i].sure = 0;
            if (search_end[s] + SEARCH_MARGIN > deadline) group.triplet[i].counted = 0;
          end
          if (search_end[s] + SEARCH_MARGIN > deadline) status_max[STAT_SEARCH_DROP] += x_count;
          if (group.triplet.size() - first > 8) status_max[STAT_TRIPLET_DROP] += group.triplet.size() - first;
          if (room_doubt) status_max[STAT_DERAND_DROP] += group.triplet.size() - first;
          if (search_end[s] > deadline) search_end[s] = deadline;
        end
      end

      // LAGGING MERGE
      // The merge forwards one triplet a cycle and closes a bunch only after
      // every sector's search of it. From 8 bunches after a bunch's deadline
      // it drops heads to catch up, so a bunch that may still be waiting then
      // may lose any of its triplets to DERAND_DROP.
      begin
        longint merge_start;
        merge_start = edge_estimate(bunch + late_window + 4);
        if (merge_end > merge_start) merge_start = merge_end;
        merge_end = merge_start + group.triplet.size();
        foreach (search_end[s]) if (search_end[s] > merge_end) merge_end = search_end[s];
        if (merge_end + SEARCH_MARGIN > edge_estimate(bunch + latency + 2 + CUT_PAST_LATENCY + 8)) begin
          foreach (group.triplet[i]) begin
            if (group.triplet[i].sure) triplets_doubtful++;
            group.triplet[i].sure = 0;
          end
          status_max[STAT_DERAND_DROP] += group.triplet.size();
          other_doubt = 1;
        end
      end

      sure_count = 0;
      counted = 0;
      total = group.triplet.size();
      foreach (group.triplet[i]) begin
        if (group.triplet[i].sure) sure_count++;
        if (group.triplet[i].counted) counted++;
      end
      group.sure_left = sure_count;
      group.sure_total = sure_count;
      group.whole = room_doubt && !other_doubt && total > 1 && bunch >= whole_from;
      frame_min[bunch] = (counted > 255) ? 255 : counted;
      frame_max[bunch] = (total > 255) ? 255 : total;
      triplets_expected += sure_count;
      group_of[bunch] = group;
      if (total > 0) open_group.push_back(group);
    endfunction

    function int search_pair(matcher_group group, int sector, bucket_entry_t x, bit own, matcher_bucket u_bucket,
                             matcher_bucket v_bucket);
      if (u_bucket == null || v_bucket == null) return 0;
      if (u_bucket.entry.size() == 0 || v_bucket.entry.size() == 0) return 0;
      return max_int(1, (test_quadrant(group, sector, x, own, u_bucket, v_bucket) + 1) / 2);
    endfunction

    // FRAMES
    // Checks the frame driven during internal bunch `bunch`.
    function void check_frame(int bunch, logic [15:0] frame);
      int counted;
      counted = bunch - (latency + 4 + CUT_PAST_LATENCY);
      if (bunch < frames_from) return;
      if (counted < 0) begin
        if (frame !== 16'h0000) fail($sformatf("bx_frame %h during internal bunch %0d, expected 0", frame, bunch), 1);
        return;
      end
      if (!frame_min.exists(counted)) begin
        fail($sformatf("no expectation for the frame of internal bunch %0d", counted));
        return;
      end
      frame_seen[counted] = frame[7:0];
      if (bunch_external[counted] >= 0 && frame[15:8] !== 8'(bunch_external[counted]))
        fail($sformatf("bx_frame %h during internal bunch %0d carries bunch %0d, expected %0d",
                       frame, bunch, frame[15:8], bunch_external[counted] & 255), 1);
      if (frame[7:0] < frame_min[counted] || frame[7:0] > frame_max[counted])
        fail($sformatf("bx_frame %h during internal bunch %0d counts %0d, expected %0d to %0d",
                       frame, bunch, frame[7:0], frame_min[counted], frame_max[counted]), 1);
    endfunction

    // OUTPUT SCOREBOARD
    function void add_arrival(logic [47:0] data, longint offer_edge, longint transfer_edge);
      arrival_t entry;
      entry.data = data;
      entry.offer_edge = offer_edge;
      entry.transfer_edge = transfer_edge;
      entry.bunch_at_transfer = current_bunch;
      entry.matched_bunch = -1;
      arrival.push_back(entry);
      triplets_received++;
    endfunction

    function void process_arrivals(int up_to_bunch);
      while (arrival.size() > 0 && arrival[0].bunch_at_transfer <= up_to_bunch) begin
        match_arrival(arrival[0]);
        void'(arrival.pop_front());
      end
    endfunction

    function void report_missing(matcher_group group);
      if (group.sure_left > 0)
        foreach (group.triplet[i])
          if (group.triplet[i].sure && !group.triplet[i].matched)
            fail($sformatf("missing triplet %h of internal bunch %0d (bunch %0d), sector %0d",
                           group.triplet[i].payload, group.bunch, group.external, group.triplet[i].sector));
    endfunction

    function bit find_in_group(matcher_group group, logic [47:0] data);
      if (group.external >= 0 && data[47:38] != 10'(group.external)) return 0;
      foreach (group.triplet[i])
        if (!group.triplet[i].matched && group.triplet[i].payload == data[31:0]) begin
          group.triplet[i].matched = 1;
          if (group.triplet[i].sure) group.sure_left--;
          return 1;
        end
      return 0;
    endfunction

    // Bits 37:32 give the triplet's place among those of its bunch on trk_data.
    function void take_arrival(matcher_group group, arrival_t entry);
      int index;
      index = (group.received > 63) ? 63 : group.received;
      if (entry.data[37:32] != 6'(index))
        fail($sformatf("triplet %h is number %0d of internal bunch %0d on trk_data but has index %0d",
                       entry.data, group.received, group.bunch, entry.data[37:32]));
      group.received++;
      received_in_bunch[group.bunch] = group.received;
      entry.matched_bunch = group.bunch;
      matched.push_back(entry);
    endfunction

    function string expected_where(logic [47:0] data);
      foreach (group_of[b])
        foreach (group_of[b].triplet[i])
          if (group_of[b].triplet[i].payload == data[31:0]) begin
            string place;
            place = $sformatf("expected in internal bunch %0d (bunch %0d)", b, group_of[b].external);
            if (group_of[b].triplet[i].matched) place = {place, ", already received"};
            return place;
          end
      return "not expected in any bunch";
    endfunction

    function void match_arrival(arrival_t entry);
      forever begin
        matcher_group head;
        if (open_group.size() == 0) begin
          fail($sformatf("unexpected triplet %h (bunch %0d) transferred at edge %0d, nothing expected",
                         entry.data, entry.data[47:38], entry.transfer_edge));
          return;
        end
        head = open_group[0];
        if (find_in_group(head, entry.data)) begin
          take_arrival(head, entry);
          return;
        end
        if (head.sure_left > 0) begin
          // A triplet of a later bunch closes the bunches before it, so one
          // lost triplet is reported once and not for every later arrival.
          for (int later = 1; later < open_group.size(); later++)
            if (find_in_group(open_group[later], entry.data)) begin
              fail($sformatf("triplet %h (bunch %0d) of internal bunch %0d at edge %0d while internal bunch %0d still owes %0d",
                             entry.data, entry.data[47:38], open_group[later].bunch, entry.transfer_edge, head.bunch,
                             head.sure_left));
              repeat (later) begin
                report_missing(open_group[0]);
                void'(open_group.pop_front());
              end
              take_arrival(open_group[0], entry);
              return;
            end
          fail($sformatf("triplet %h (bunch %0d) at edge %0d is %s; internal bunch %0d still owes %0d",
                         entry.data, entry.data[47:38], entry.transfer_edge, expected_where(entry.data), head.bunch,
                         head.sure_left));
          return;
        end
        void'(open_group.pop_front());
      end
    endfunction

    // Closes every group at the end of a scenario and reports what is missing.
    function void finish_scoreboard();
      flush();
      process_arrivals(1 << 30);
      while (open_group.size() > 0) begin
        report_missing(open_group[0]);
        void'(open_group.pop_front());
      end
    endfunction

    // A frame counts at acceptance, so it covers every triplet of its bunch
    // that reached trk_data.
    function void check_frames_cover_arrivals();
      foreach (frame_seen[b])
        if (received_in_bunch.exists(b) && frame_seen[b] < 255 && received_in_bunch[b] > frame_seen[b])
          fail($sformatf("frame of internal bunch %0d counts %0d, but %0d of its triplets reached trk_data", b,
                         frame_seen[b], received_in_bunch[b]), 1);
    endfunction

    // A bunch that only the marker FIFO can drop keeps or loses all of its
    // triplets: its first decides, and the rest never open a marker.
    function int check_whole_bunches();
      int checked;
      checked = 0;
      foreach (group_of[b])
        if (group_of[b].whole) begin
          int arrived;
          arrived = received_in_bunch.exists(b) ? received_in_bunch[b] : 0;
          checked++;
          if (arrived != 0 && arrived != group_of[b].triplet.size())
            fail($sformatf("%0d of the %0d triplets of internal bunch %0d arrived, expected all or none (marker FIFO full)",
                           arrived, group_of[b].triplet.size(), b));
        end
      return checked;
    endfunction

    // DROP ACCOUNTING
    // Triplets that a frame counted but trk_data never carried must be those
    // the model still holds unmatched in that bunch, and together they must
    // equal the triplets that the counters report as dropped after acceptance.
    function void check_drop_accounting(int dropped);
      int accepted;
      int delivered;
      accepted = 0;
      delivered = 0;
      foreach (frame_seen[b]) begin
        int arrived;
        int missing_min;
        int missing_max;
        arrived = received_in_bunch.exists(b) ? received_in_bunch[b] : 0;
        accepted += frame_seen[b];
        delivered += arrived;
        if (frame_seen[b] >= 255 || !group_of.exists(b)) continue;
        missing_min = 0;
        missing_max = 0;
        foreach (group_of[b].triplet[i])
          if (!group_of[b].triplet[i].matched) begin
            missing_max++;
            if (group_of[b].triplet[i].counted) missing_min++;
          end
        if (frame_seen[b] - arrived < missing_min || frame_seen[b] - arrived > missing_max)
          fail($sformatf("frame of internal bunch %0d counts %0d with %0d delivered, but %0d to %0d of its triplets are missing",
                         b, frame_seen[b], arrived, missing_min, missing_max), 1);
      end
      $display("  accepted %0d, delivered %0d, dropped after acceptance %0d", accepted, delivered, dropped);
      if (delivered != triplets_received)
        fail($sformatf("%0d triplets delivered, %0d of them in bunches with a frame", triplets_received, delivered));
      if (accepted != delivered + dropped)
        fail($sformatf("%0d triplets accepted, %0d delivered and %0d counted as dropped", accepted, delivered, dropped));
    endfunction

    // x hits that lost a triplet of their own bin's search. A neighbour's
    // quadrant that a cut search left untested is not counted as a drop.
    function int missing_x_hits();
      int missing[int];
      foreach (group_of[b])
        foreach (group_of[b].triplet[i])
          if (!group_of[b].triplet[i].matched && group_of[b].triplet[i].own) missing[group_of[b].triplet[i].x_id] = 1;
      return missing.size();
    endfunction
  endclass

endpackage
