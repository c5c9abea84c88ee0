package matcher_stimulus_pkg;
  import matcher_model_pkg::*;

  // One hit as a scenario plans it. Bunches are the trigger link's bunches,
  // counted from the start of the run; fine is the corrected fine time.
  typedef struct {
    int plane;
    int strip;
    int bunch;
    int fine;
    int tot;
    int send;
    int slot;
    int stamp;                   // -1 takes the trigger link's number of `bunch`
  } planned_hit_t;

  class matcher_stimulus;
    matcher_registers regs;
    int walk_tot[$];             // time over threshold values with a walk entry
    int reserved_tot = 63;       // 61 to 63 are left to walk writes during traffic
    bit avoid_strip[3][int];     // masked or otherwise reserved strips
    bit offset_strip[3][int];    // strips given an offset
    bit zero_offset_only = 0;

    function new(matcher_registers regs);
      this.regs = regs;
    endfunction

    function int target_sum(int x);
      return (regs.scale_x * x) >> 8;
    endfunction

    function int random_tot();
      int tot;
      if (walk_tot.size() > 0 && $urandom_range(1, 0) == 1) return walk_tot[$urandom_range(walk_tot.size() - 1, 0)];
      tot = $urandom_range(reserved_tot - 3, 0);
      return tot;
    endfunction

    function planned_hit_t make_hit(int plane, int strip, int bunch, int fine, int send = -1, int slot = -1);
      planned_hit_t hit;
      hit.plane = plane;
      hit.strip = strip;
      hit.bunch = bunch;
      hit.fine = fine;
      hit.tot = random_tot();
      hit.send = (send < 0) ? bunch : send;
      hit.slot = slot;
      hit.stamp = -1;
      return hit;
    endfunction

    // STRIP CHOICE
    // Strips of plane u or v that reach one position bin of one sector.
    function void bucket_window(int plane, int sector, int position, output int low, output int high);
      int window_low;
      int window_high;
      low = 512 * sector + 32 * position - regs.edge_window;
      high = 512 * sector + 32 * position + 31 + regs.edge_window;
      window_low = (plane == PLANE_U) ? regs.u_low[sector] : regs.v_low[sector];
      window_high = (plane == PLANE_U) ? regs.u_high[sector] : regs.v_high[sector];
      if (low < window_low) low = window_low;
      if (high > window_high) high = window_high;
      if (low < 0) low = 0;
      if (high > 2047) high = 2047;
    endfunction

    function bit usable(int plane, int strip);
      if (zero_offset_only && offset_strip[plane].exists(strip)) return 0;
      return strip >= 0 && strip <= 2047 && !avoid_strip[plane].exists(strip);
    endfunction

    // x, u and v strips of a track in one position bin, with u + v within
    // `noise` strips of the scaled x.
    function bit make_strips(int sector, int position, int noise, output int x, output int u, output int v);
      int u_low;
      int u_high;
      int v_low;
      int v_high;
      bucket_window(PLANE_U, sector, position, u_low, u_high);
      bucket_window(PLANE_V, sector, position, v_low, v_high);
      if (noise > regs.tolerance) noise = regs.tolerance;
      repeat (200) begin
        x = 512 * sector + 32 * position + $urandom_range(31, 0);
        if (u_high < u_low || v_high < v_low) return 0;
        u = $urandom_range(u_high, u_low);
        v = target_sum(x) - u + $urandom_range(2 * noise, 0) - noise;
        if (v >= v_low && v <= v_high && usable(PLANE_X, x) && usable(PLANE_U, u) && usable(PLANE_V, v)) return 1;
      end
      return 0;
    endfunction

    // A track whose u and v strips lie in the middle of the position bin, so
    // each is written once.
    function int centre_track(ref planned_hit_t plan[$], input int sector, int position, int bunch, int fine);
      int x;
      int u;
      int v;
      repeat (200) begin
        u = centre_strip(PLANE_U, sector, position);
        v = centre_strip(PLANE_V, sector, position);
        x = ((u + v) << 8) / regs.scale_x;
        if ((x >> 5) == 16 * sector + position && u + v - target_sum(x) <= regs.tolerance
            && target_sum(x) - u - v <= regs.tolerance && usable(PLANE_X, x)) begin
          plan.push_back(make_hit(PLANE_X, x, bunch, fine));
          plan.push_back(make_hit(PLANE_U, u, bunch, fine_near(fine)));
          plan.push_back(make_hit(PLANE_V, v, bunch, fine_near(fine)));
          return x;
        end
      end
      return -1;
    endfunction

    // A u or v strip in the middle of a position bin, so it is written once.
    function int centre_strip(int plane, int sector, int position);
      int strip;
      repeat (50) begin
        strip = 512 * sector + 32 * position + $urandom_range(23, 8);
        if (usable(plane, strip)) return strip;
      end
      return 512 * sector + 32 * position + 16;
    endfunction

    // TRACKS
    // Three hits of one track, whose x strip it returns. The u and v hits may
    // lie in other bunches.
    function int track(ref planned_hit_t plan[$], input int sector, int position, int noise,
                       int x_bunch, int x_fine, int u_bunch, int u_fine, int v_bunch, int v_fine,
                       int delay = 0);
      int x;
      int u;
      int v;
      if (!make_strips(sector, position, noise, x, u, v)) begin
        $display("note: no track strips for sector %0d position %0d", sector, position);
        return -1;
      end
      plan.push_back(make_hit(PLANE_X, x, x_bunch, x_fine, x_bunch + delay));
      plan.push_back(make_hit(PLANE_U, u, u_bunch, u_fine, u_bunch + delay));
      plan.push_back(make_hit(PLANE_V, v, v_bunch, v_fine, v_bunch + delay));
      return x;
    endfunction

    // A track whose hits all lie in one bunch.
    function int simple_track(ref planned_hit_t plan[$], input int sector, int position, int bunch,
                              int noise = 2, int delay = 0);
      int fine;
      fine = $urandom_range(31, 0);
      return track(plan, sector, position, noise, bunch, fine, bunch, fine_near(fine), bunch, fine_near(fine), delay);
    endfunction

    static function int fine_near(int fine);
      int value;
      value = fine + $urandom_range(4, 0) - 2;
      if (value < 0) value = 0;
      if (value > 31) value = 31;
      return value;
    endfunction

    // Peak load: one track per sector in each bunch, every word slot used.
    function void workload_bunch(ref planned_hit_t plan[$], input int bunch, int noise, ref int last_position[4]);
      int slot_x[4];
      int slot_u[4];
      int slot_v[4];
      shuffle(slot_x);
      shuffle(slot_u);
      shuffle(slot_v);
      for (int s = 0; s < 4; s++) begin
        int x;
        int u;
        int v;
        int position;
        int fine;
        position = $urandom_range(15, 0);
        if (!make_strips(s, position, noise, x, u, v)) continue;
        last_position[s] = position;
        fine = $urandom_range(31, 0);
        plan.push_back(make_hit(PLANE_X, x, bunch, fine, bunch, slot_x[s]));
        plan.push_back(make_hit(PLANE_U, u, bunch, fine_near(fine), bunch, slot_u[s]));
        plan.push_back(make_hit(PLANE_V, v, bunch, fine_near(fine), bunch, slot_v[s]));
      end
    endfunction

    static function void shuffle(ref int slot[4]);
      for (int i = 0; i < 4; i++) slot[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j;
        int keep;
        j = $urandom_range(i, 0);
        keep = slot[i];
        slot[i] = slot[j];
        slot[j] = keep;
      end
    endfunction

    // Noise in one plane, spread over the sectors in turn.
    function planned_hit_t noise_hit(int plane, int bunch, int sector);
      int strip;
      // The loop returns rather than breaks, since a break here loses the
      // strip in Verilator 5.046.
      for (int attempt = 0; attempt < 100; attempt++) begin
        if (plane == PLANE_X) strip = 512 * sector + $urandom_range(511, 0);
        else strip = centre_strip(plane, sector, $urandom_range(15, 0));
        if (usable(plane, strip)) return make_hit(plane, strip, bunch, $urandom_range(31, 0));
      end
      return make_hit(plane, strip, bunch, $urandom_range(31, 0));
    endfunction
  endclass

endpackage
