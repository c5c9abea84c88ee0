Crossing pairs at both corners
==============================

The crossing skew check (``make crossing-skew``, part of ``make signoff``) times both levels
flat, with each level's routed netlist and parasitics from sign-off, and lists every pair of a
``clk_core`` sink and a ``clk_hit`` or ``clk_bx`` sink that data joins, in both directions. Each
pair's difference is the ``clk_core`` arrival minus the divided clock's arrival, each the mean of
early and late at the clock pin, and no pair may differ by more than 0.7 ns. The whole list of a
corner is written to ``build/checks/crossing_pairs_slow.txt`` and ``crossing_pairs_fast.txt``,
largest difference first.

The figures below come from the layouts of the whole runs at commit 10b11c6, read from that run's
build folder with the check as changed below::

   make crossing-skew FLAT_BUILD=<build folder of the 10b11c6 runs>

These are not the final layouts; the section "Layouts of commit cdcabfd" at the end gives the
same check on the layouts of the fourth closure pass's whole runs.

What changed in the check
-------------------------

* Every pair is written out, and each corner prints its pair count, worst pair and the range of
  differences over all pairs.
* The 16 SRAM clock pins are sinks of the ``clk_core`` tree and now count in that domain's
  insertion delay and spread. An SRAM joined by data to a divided-clock register would be listed
  as a pair. None is at 10b11c6: the SRAMs' inputs and outputs reach only ``clk_core``
  registers.
* A sink is placed in the domain of the clock that reaches its pin. The timer's register list for
  ``clk_core`` also holds the divided clocks' 1,299 registers, which the earlier check counted in
  ``clk_core`` as well (37,140 sinks in place of 35,841 registers). That moved the fast corner's
  ``clk_core`` spread from 0.192 ns to 0.199 ns. With the failing case below, it put the late
  ``clk_hit`` arrivals into the ``clk_core`` figures too.
* The failing case (``tests/cases/crossing_late_hit.sdc``) held ``clk_hit`` back by a source
  latency of 1.0 ns. On a generated clock that latency replaces the propagated one from the
  ``clk_core`` pin to the gate (0.85 ns slow, 0.32 ns fast), so ``clk_hit`` moved by only
  0.15 ns at slow and 0.68 ns at fast, and the case failed at the fast corner alone, by 0.012 ns.
  It now uses 2.0 ns and fails at both corners (-1.235 ns slow, -1.712 ns fast), and the
  self-test requires both.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slow 1.08 V 125 C
     - fast 1.32 V -40 C
   * - crossing pairs
     - 126,143
     - 126,143
   * - ``clk_hit`` to ``clk_core``, ``clk_core`` to ``clk_hit``
     - 70,770 and 157
     - 70,770 and 157
   * - ``clk_bx`` to ``clk_core``, ``clk_core`` to ``clk_bx``
     - 54,079 and 1,137
     - 54,079 and 1,137
   * - largest difference (limit 0.7 ns)
     - +0.298 ns
     - +0.192 ns
   * - range of differences
     - -0.292 to +0.298 ns
     - -0.094 to +0.192 ns
   * - ``clk_core`` insertion and spread, with 16 SRAMs
     - 2.997 ns, 0.514 ns
     - 1.232 ns, 0.192 ns
   * - SRAM clock pins
     - 2.606 to 2.851 ns
     - 1.097 to 1.185 ns

Both corners pass. The SRAM clock pins lie inside the range of the ``clk_core`` registers at both
corners, so taking them in changes neither insertion nor spread.

Summaries as printed (the sixteen SRAM lines left out):

.. code-block:: text

   clock     corner  sinks srams insertion_ns  spread_ns    verdict
   clk_core  slow   35857    16        2.997      0.514         ok  earliest u_derandomizer/marker_counts[5][2]$_DFFE_PN0P_, latest g_plane[2].u_time_correction/stage1_read$_DFF_PN0_
   clk_hit   slow     861     0        2.822      0.300         ok  earliest u_sector2/u_capture_v/port_data[34]$_DFF_PN0_, latest g_plane[0].u_dispatch_bus/bus_data[25]$_DFF_PN0_
   clk_bx    slow     438     0        2.861      0.328         ok  earliest u_sector3/u_count/count_bin[0]$_DFF_PN0_, latest u_bunch_counter/external_number[2]$_DFF_PN0_
   crossing pairs 126143 at slow: largest clk_core minus divided arrival 0.298 ns (limit 0.7) ok
   worst pair: g_plane[0].u_hit_filing/out_valid$_DFF_PN0_ -> g_plane[0].u_dispatch_bus/bus_valid[1]$_DFF_PN0_
   crossing spread at slow: clk_core minus divided arrival from -0.292 to 0.298 ns (0.590 ns), 0 pairs with an SRAM

   clk_core  fast   35857    16        1.232      0.192         ok  earliest u_register_access/v_low[19]$_DFFE_PN1P_, latest u_track_output/skid[0][2]$_DFFE_PN0P_
   clk_hit   fast     861     0        1.096      0.053         ok  earliest g_plane[0].u_dispatch_bus/bus_data[0]$_DFF_PN0_, latest g_plane[0].u_dispatch_bus/bus_data[25]$_DFF_PN0_
   clk_bx    fast     438     0        1.150      0.117         ok  earliest u_sector0/u_count/count_bin[0]$_DFF_PN0_, latest u_bunch_counter/external_number[2]$_DFF_PN0_
   crossing pairs 126143 at fast: largest clk_core minus divided arrival 0.192 ns (limit 0.7) ok
   worst pair: u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_x/g_plain.late_flag[224]$_DFFE_PN0P_
   crossing spread at fast: clk_core minus divided arrival from -0.094 to 0.192 ns (0.286 ns), 0 pairs with an SRAM

Ten worst pairs at slow:

.. code-block:: text

   difference_ns  launch   launch_ns  capture  capture_ns  launch register -> capture register
           0.298  clk_core     2.964  clk_hit      2.666  g_plane[0].u_hit_filing/out_valid$_DFF_PN0_ -> g_plane[0].u_dispatch_bus/bus_valid[1]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[0]$_DFF_PN0_ -> u_triplet_merge/capture_count[0][2]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[1]$_DFF_PN0_ -> u_triplet_merge/capture_count[0][2]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[0]$_DFF_PN0_ -> u_triplet_merge/trip_ready[0]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[1]$_DFF_PN0_ -> u_triplet_merge/trip_ready[0]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[2]$_DFF_PN0_ -> u_triplet_merge/capture_count[0][2]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[2]$_DFF_PN0_ -> u_triplet_merge/trip_ready[0]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[0]$_DFF_PN0_ -> u_triplet_merge/capture_count[0][0]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[1]$_DFF_PN0_ -> u_triplet_merge/capture_count[0][0]$_DFF_PN0_
          -0.292  clk_bx       2.861  clk_core     2.568  u_bunch_counter/internal_index[2]$_DFF_PN0_ -> u_triplet_merge/capture_count[0][0]$_DFF_PN0_

Ten worst pairs at fast:

.. code-block:: text

   difference_ns  launch   launch_ns  capture  capture_ns  launch register -> capture register
           0.192  clk_bx       1.033  clk_core     1.225  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_x/g_plain.late_flag[224]$_DFFE_PN0P_
           0.192  clk_bx       1.033  clk_core     1.225  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_x/g_plain.early_flag[207]$_DFFE_PN0P_
           0.192  clk_bx       1.033  clk_core     1.225  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_x/g_plain.late_flag[230]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.225  u_sector0/bunch[0]$_DFF_PN0_ -> u_sector0/u_writer_x/g_plain.late_flag[224]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.225  u_sector0/bunch[0]$_DFF_PN0_ -> u_sector0/u_writer_x/g_plain.early_flag[207]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.225  u_sector0/bunch[0]$_DFF_PN0_ -> u_sector0/u_writer_x/g_plain.late_flag[230]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.224  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_u/fill[78][1]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.224  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_u/fill[70][1]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.224  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_u/fill[78][0]$_DFFE_PN0P_
           0.191  clk_bx       1.033  clk_core     1.224  u_sector0/bunch[3]$_DFF_PN1_ -> u_sector0/u_writer_x/g_plain.late_flag[255]$_DFFE_PN0P_

At slow the worst pairs are the bunch counter's ``clk_bx`` registers, the latest sinks of their
tree, into the merge's ``clk_core`` registers. At fast they are sector 0's ``bunch`` register into
its writers' fill counts and flags. Pairs with equal differences are listed in no set order.

Not checked
-----------

* Shift mode. The check times the functional mode alone, as it did before.
* Whether an SRAM pair is found when one exists. No layout has such a pair, and no failing case
  makes one.

Layouts of commit cdcabfd
-------------------------

``make signoff`` in a clean clone of commit cdcabfd ran the check on its own layouts
(``runs/closure_pass4.rst``). Summaries, then the ten largest differences of each corner:

.. code-block:: text

   crossing pairs 126143 at slow: largest clk_core minus divided arrival 0.249 ns (limit 0.7) ok
   crossing spread at slow: clk_core minus divided arrival from -0.196 to 0.249 ns (0.445 ns), 0 pairs with an SRAM
   crossing pairs 126143 at fast: largest clk_core minus divided arrival -0.159 ns (limit 0.7) ok
   crossing spread at fast: clk_core minus divided arrival from -0.159 to 0.092 ns (0.250 ns), 0 pairs with an SRAM
   clk_core  slow   36094 sinks, 16 SRAMs, insertion 3.320 ns, spread 0.391 ns
   clk_core  fast   36094 sinks, 16 SRAMs, insertion 1.353 ns, spread 0.209 ns

Slow:

.. code-block:: text

   difference_ns  launch   launch_ns  capture  capture_ns  launch register -> capture register
           0.249  clk_core     3.292  clk_hit      3.043  g_plane[0].u_dispatch_bus/held_targets[0]$_DFFE_PN0P_ -> g_plane[0].u_dispatch_bus/bus_valid[0]$_DFF_PN0_
           0.248  clk_core     3.289  clk_hit      3.042  g_plane[0].u_dispatch_bus/held_word[18]$_DFFE_PN0P_ -> g_plane[0].u_dispatch_bus/bus_data[18]$_DFF_PN0_
           0.247  clk_core     3.289  clk_hit      3.043  g_plane[0].u_hit_filing/out_strip[9]$_DFF_PN0_ -> g_plane[0].u_dispatch_bus/bus_data[38]$_DFF_PN0_
           0.246  clk_core     3.288  clk_hit      3.043  g_plane[0].u_hit_filing/out_strip[10]$_DFF_PN0_ -> g_plane[0].u_dispatch_bus/bus_data[39]$_DFF_PN0_
           0.241  clk_hit      3.042  clk_core     3.283  g_plane[1].u_hit_input/pin_data[22]$_DFF_PN0_ -> g_plane[1].u_hit_input/lane_word[22]$_DFF_PN0_
           0.238  clk_hit      3.051  clk_core     3.289  g_plane[0].u_hit_input/pin_data[5]$_DFF_PN0_ -> g_plane[0].u_hit_input/lane_word[5]$_DFF_PN0_
           0.238  clk_hit      3.051  clk_core     3.289  g_plane[0].u_hit_input/pin_data[37]$_DFF_PN0_ -> g_plane[0].u_hit_input/lane_word[5]$_DFF_PN0_
           0.220  clk_hit      3.069  clk_core     3.288  g_plane[0].u_hit_input/pin_data[63]$_DFF_PN0_ -> g_plane[0].u_hit_input/lane_word[31]$_DFF_PN0_
           0.219  clk_hit      3.069  clk_core     3.288  g_plane[0].u_hit_input/pin_data[31]$_DFF_PN0_ -> g_plane[0].u_hit_input/lane_word[31]$_DFF_PN0_
           0.218  clk_hit      3.075  clk_core     3.292  g_plane[1].u_hit_input/pin_data[21]$_DFF_PN0_ -> g_plane[1].u_hit_input/lane_word[21]$_DFF_PN0_

Fast:

.. code-block:: text

   difference_ns  launch   launch_ns  capture  capture_ns  launch register -> capture register
          -0.159  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[253]$_DFFE_PN0P_
          -0.159  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[32]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[15]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[16]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[17]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[31]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[256]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[11]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[12]$_DFFE_PN0P_
          -0.158  clk_core     1.171  clk_bx       1.329  u_clock_root/bcr_pending$_DFF_PN0_ -> u_bunch_counter/bin_records[33]$_DFFE_PN0P_
