First full sign-off of both levels
==================================

``make signoff`` ran from a clean checkout of commit e1aa018, with the RTL of that commit, in
55 minutes: both levels to GDS, the sign-off command on the sector and then on the top, and the
project checks. Neither level is signed off. The layout checks of both levels pass, and so do
DRC, LVS and the equivalence checks. What fails at the sector is the bench and the checks that
need it, and at the top also its setup, recovery and shift hold, ten antenna nets and the ring's
crossings, which had no entries yet.

Sector
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  slack        42 of 42 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1799 s
   PASS  lvs          10 of 10 items passed, 972 s
   FAIL  bench        6 of 17 items passed, 616 s
         fail run/test=workload: BENCH FAIL model: triplet 0081757fd801 of internal bunch 2 has
         count 1, earlier ones 0
   figures: synth_cells=40340 cell_area_um2=8.333e+05 wire_length_um=2.5073e+06
            setup_slack_ns=0.21295 hold_slack_ns=0.11315
   SIGNOFF FAIL sector (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim,
            power, ir, record

Top
---

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1407 s
   PASS  lvs          12 of 12 items passed, 813 s
   FAIL  antenna      fail nets: 10 nets break an antenna rule: hit_x_data[58] on Metal5 at
         input187/A (ratio 329.60, at most 200.00)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.4174 ns, u_offset_u/read_data[28] to
         g_plane[1].u_time_correction/out_stamp[7]; 11 of 9797 endpoints miss
         fail recovery/func/slow_1p08V_125C: -0.22339 ns, u_clock_root/u_core_reset/rst_sync_n
         to g_plane[0].u_time_correction/stage2_strip[1]; 23 of 4328 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.005072 ns, bx_bcr to u_clock_root/bcr_sample
   FAIL  crossings    fail unlisted/func: 96 crossings with no [[crossing]] entry
   figures: synth_cells=18884 die_area_um2=8.9477e+06 cell_area_um2=4.7292e+05
            setup_slack_ns=-0.4174 hold_slack_ns=-0.005072
   SIGNOFF FAIL matcher (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
            crossings, antenna, power, ir, slack, levels, goals, record

The ring's handshake now has its crossing entries, and a run of that check alone passes. The
other misses are listed with their figures as open items.

Project checks
--------------

.. code-block:: text

   clk_core  slow  31947  insertion 3.360  spread 0.944  FAIL
   clk_hit   slow    861  insertion 2.943  spread 0.348  ok
   clk_bx    slow    277  insertion 2.841  spread 0.425  ok
   crossing pairs 126403 at slow: largest clk_core minus divided arrival 0.542 ns (limit 0.7) ok
   crossing pairs 126403 at fast: largest clk_core minus divided arrival -0.173 ns (limit 0.7) ok
   func  slow  setup WNS   -0.417 ns  TNS    -4.394 ns  failing     37  FAIL
   shift fast  hold  WNS   -0.050 ns  TNS    -0.410 ns  failing     10  FAIL
   ok   utilization 51.4% (sector)
   ok   utilization 52.7% (top)
   ok   TopMetal2 spacing
   skipped: constraints/matcher_func.sdc sets no set_max_transition -clock_path

The clk_core spread is the greatest minus the least arrival over all 31,947 registers of the
flat design, which is stricter than the skew between registers joined by a path. The shift hold
misses at the flat level sit at the sectors' scan ports, which neither level times with the
other's clock tree.

Not checked
-----------

Power and IR drop need the workload run to pass on the final netlist, so neither level has a
figure for them yet. The stricter antenna deck of the kit was not run on the top's GDS.

Second run
----------

A second ``make signoff`` from a clean checkout of commit c359506, with the newer RTL of that
commit, the repair on routed wires and the antenna rounds after it, took 54 minutes. The sector
again passes every layout, timing, DRC, LVS and equivalence check (setup +0.351 ns, hold
+0.088 ns). At the top, DRC, LVS, routing, electrical and the clocks pass, and setup is within
0.04 ns:

.. code-block:: text

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.038797 ns, u_offset_x/u_ram/A_DOUT[21] to
         u_offset_x/read_data[21]; 3 of 9797 endpoints miss
         fail removal/shift/slow_1p08V_125C: -0.11557 ns, ring_rst_n to
         u_clock_root/u_ring_reset/first_stage; 4 of 4328 endpoints miss
   FAIL  antenna  fail nets: 5 nets break an antenna rule: hit_x_data[50] on Metal5 at
         input179/A (ratio 284.43, at most 200.00)
   crossing pairs 126403 at slow: largest clk_core minus divided arrival 0.194 ns (limit 0.7) ok
   clk_core  slow  32283  insertion 3.202  spread 0.470  ok
   func  fast  hold  WNS   -0.074 ns  TNS    -3.428 ns  failing    114  FAIL
   shift slow  hold  WNS   -0.160 ns  TNS    -0.777 ns  failing      8  FAIL

The crossing entry for the scan outputs named the ring flops that happened to end the chains,
and failed once the stitching chose others; it now names any ring flop. The flat hold misses lie
inside the sectors, where the top's clock reaches them later than the sector's own views assume.
