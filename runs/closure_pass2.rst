Second closure pass
===================

These runs took both levels from the RTL of the first full pass (commit 0972d8d) to the frozen
RTL (commit 5ce3329). Layout runs of both levels take minutes, so each cause below was found on a
routed top and its fix judged on the next one. Quick runs are ``signoff run --only
slack,electrical,antenna`` on the top's routed layout.

Whole run on the first-pass RTL
-------------------------------

A whole ``make signoff`` on commit 0972d8d, with the floorplan band and chain balance below
already in, found:

.. code-block:: text

   sector  setup/func/slow  -0.23279 ns, u_writer_v/u_array/read_pending to read_data[40]
   matcher antenna          net9087 on Metal4 at u_sector3/in_u_data[7] (ratio 280.77, at most 200)
   matcher recovery/func    -0.40246 ns, u_clock_root/u_core_reset/rst_sync_n to g_plane[2].u_hit_filing
   matcher setup/func       -0.8225 ns, rst_sync_n to u_sector0/rst_core_n
   matcher crossings        u_clock_root.u_ring_reset.rst_sync_n (clk_ring) to scan_out[71] unlisted

Power and IR drop were measured at both levels for the first time (sector 57.88 mW on the
workload run, drop 0.03% of VDD with ideal supplies at its pins).

Causes and fixes
----------------

* **SRAM read register enable.** The read-data register of each SRAM wrapper loaded through an
  enable from one flop, whose net ran along the macro's 784 um edge. The macro holds its output
  between reads, so the register now loads every cycle. This also took the enable's mux out of
  the offset tables' read path, which had missed by 0.039 ns at the top.
* **Antennas.** The hit ports' wires crossed the x offset table, which stood flush with the core's
  edge, to gates on its far side. The tables now stand 12 um plus their halo inside the edge,
  where the ports' input buffers are placed. The last net ran from a corridor into a sector,
  where the router found no row for a diode: the sector puts a diode on each input at its edge,
  and the top puts one beside each of its gates on a net into a sector (499 diodes).
* **Chain length.** Chain 70 took 605 flops against 600, because the ring flops were appended to
  strips cut equal. The stitcher now cuts the earlier group shorter where a later group ends it.
* **Bunch numbers.** The age subtraction in each hit lane read the bunch counter's registers,
  whose nets also reach the bin records at the east edge: -0.676 ns at the flow's extraction.
  Each lane takes its own copy first; the flow's setup slack went to +0.153 ns.
* **Core reset.** One net carried rst_core_n to about 4,500 flops and four sectors; repair strung
  about 30 buffers along it. Nine release registers now serve the regions of the top.
* **trk_ready.** The east port's registers were clocked up to 0.6 ns before the registers' mean
  arrival, from which trk_ready's 35% budget counts, and its input buffer was a buf_1 driving
  190 fF. The registers now get clock buffers until they arrive 0.2 ns after the mean, and the
  input buffer is a buf_16. A margin of 0.4 ns drew hold buffers onto the same path.
* **Shift-mode hold.** Hold was repaired only under the functional constraints, in which the ring
  clock is unrelated to the core clocks. A stage between the detailed route and fill repairs hold
  under the shift constraints (-0.016 ns ring to core, -0.007 ns at scan_out and bx_bcr before).
* **Sector clocks.** Flat timing showed hold misses of 0.05 ns on clk_bx to clk_core paths inside
  the sectors, because the top drives the three clock pins from different gates. The sector keeps
  0.3 ns of hold uncertainty between its clocks.

Quick runs of the top
---------------------

======================================== ========= ========== ==========================================
Top layout                               setup ns  hold ns    worst setup path
======================================== ========= ========== ==========================================
first-pass RTL, whole run                -0.823    -0.007     core reset to u_sector0/rst_core_n
lane copies, diodes (flow extraction)    +0.153    +0.084     flow only
shift stage, before reset regions        -1.370    +0.105     core reset to u_sector1 (flow only)
reset by region, new output path         -0.844    (passes)   trk_ready to trk_data[44], 47 endpoints
port registers at the mean + 0.4         -0.067    +0.098     status counter sum (one endpoint)
design repair margins                    -0.701    +0.075     trk_ready, hold buffers on the path
trk_ready buf_16, margin 0.0             -0.007    +0.096     trk_ready to trk_data[47], 5 endpoints
margin 0.2                               +0.047    +0.040     every mode and corner met
======================================== ========= ========== ==========================================

Figures of setup and hold are sign-off's timing of the routed top with the sector's views, except
where the table says flow. The status counter path was mended in the RTL after these runs.

Freeze run
----------

Whole runs of ``make signoff SIGNOFF_ARGS=--record`` on the frozen RTL: the sector at commit
33fba96 (its RTL and flow are those of the freeze), the top and the project checks at commit
85feb23. The sector's run used the bench of its commit.

.. code-block:: text

   SIGNOFF OPEN sector (not signed off): 26 passed; open: mutants, gatesim
   SIGNOFF FAIL matcher (not signed off): 26 passed; failed: crossings, slack; open: mutants, levels

   sector  mutants   fail all: 70 % (at least 85), 21 of 30 caught; control 16 of 20 caught
   sector  gatesim   fail synth/test=workload: fails from seed3: track_output.sv:77 payload_within_bunch
   matcher slack     fail setup/func/slow_1p08V_125C: -0.04446 ns, u_register_access/cfg_scale_y[6]
                     to u_sector1/cfg_scale_y[6]; 4 of 10638 endpoints miss
   matcher crossings fail unlisted/func: u_clock_root.u_ring_reset.rst_sync_n (clk_ring) to scan_out[71]
   matcher mutants   fail all: 63.333 % (at least 85), 19 of 30 caught; control 15 of 20 caught

The crossing entry named the ring node's flops, which had ended chain 71 in an earlier layout;
it now takes any flop of the ring domain, and ``--only crossings`` on the same layout passes
(7 of 7). The setup miss is listed. Every other check of both levels passes, among them DRC, LVS,
antennas, equivalence, gate-level runs of the top (24 of 24), power and IR drop.

================================== ============= =============
Figure                             sector        top
================================== ============= =============
cells after synthesis              45,358        21,554
setup slack, func, slow            +0.030 ns     -0.044 ns
hold slack, worst mode and corner  +0.108 ns     +0.067 ns
power, workload run, typical       73.5 mW       336.5 mW with the sectors
static IR drop, ideal supplies     0.033%        0.063%
lines and branches covered         99.7%, 98.8%  99.7%, 98.4%
workload figure                    4.000         4.000
================================== ============= =============

Project checks on the top's layout: utilization 51.4% (sector) and 52.7% (top); crossing skew
0.403 ns at slow and 0.169 ns at fast (limit 0.7); TopMetal2 spacing clean; flat timing meets
every hold check and misses setup by 0.128 ns at slow on the same configuration paths into the
sectors; the clock-slew check is skipped, since no constraint sets a clock-path limit.

After the freeze run the bench (commit 61c4078) asserts both resets before the first clock edge
and adds directed cases for the survivors: a run of the mutant check alone then caught 23 of 30
and 19 of 20. Its new case ``cut_backlog`` found a fault of the sector's search (a search not cut
behind the builder's backlog), and random starts showed that the core reset's release registers
are not cleared in a simulation that starts with rst_core_n low. Both are open.
