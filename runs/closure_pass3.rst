Third closure pass
==================

These runs took both levels from the freeze runs (sector at commit 33fba96, top at 85feb23) to
the release of this pass. Three faults found after the freeze called for RTL changes, each with
its failing test, and the top's floorplan and repair settings changed with them. Quick runs are
``signoff run --only slack,electrical`` on the top's routed layout; the layouts are rebuilt by
``make matcher-gds`` from committed files.

RTL changes after the freeze
----------------------------

* **Search cut behind the builder's backlog** (review F12, commit 7e93bb9). The bench's case
  ``cut_backlog`` lost 64 triplets a sector. A cut waited while the held test register kept the
  end marker of the bin before, so each later cut waited on the one before, one bin passed
  distance 12 uncut, and the planner stalled behind it. A bin's count was cleared only when the
  planner reached it, so the count of bin ``c - 1`` was reported again 16 bunches later. A cut now
  never waits (a marker that finds another in the held register is owed in a five-bit counter),
  and a bin's count is cleared with its buckets on reuse. The case now runs inside the overload
  run, since sign-off takes twelve runs at most.
* **Core reset release registers** (commit f1900ba). The nine release registers were cleared by
  ``rst_core_n``, which a simulation that starts with that synchronizer already low never sees
  fall, so the sector's gate-level runs failed from random starts (an assertion in the top's
  track output at 4 ns). They are now cleared by ``rst_n`` and load ``rst_core_n``: they enter
  reset with ``rst_n`` and leave it one cycle after the synchronizer, as before. The sector's
  gate-level check then passed every run from every start (``--only gatesim``, 24 of 24 items),
  and the top's crossing check passed on a layout of this RTL.
* **First trigger frame after a lowered LATENCY** (review F13, commit 00d0e52). The bench's case
  ``latency_lowered`` wrote LATENCY from 12 to 5 after the alignment. The trigger count loaded its
  first frame only when the internal index equalled ``LATENCY + 4``, which the lowered value had
  already passed, so eight frames stayed 0. The compare is now an order. The case runs inside the
  latency run.

Top floorplan and repair
------------------------

The new top netlist (the release registers change the whole mapping) did not route: global
routing overflowed in the east strip beside the derandomizer SRAM, which stood at mid-height and
left a channel of 100 um through which the merge, derandomizer and output logic on both sides
crossed.

.. code-block:: text

   [WARNING GRT-1285] 1065 nets must cross the edge of the area from (0.0, 0.0) to (2821.0, 1540.8) um,
   but at these settings the router counts 986 tracks across it, so the route can't finish.
   Macros there: u_derand\/u_ram, u_offset_v\/u_ram, u_sector2 and 1 more.

With the SRAM at the south end of the strip, global routing finished but setup read -1.336 ns; at
the north end it read -0.236 ns and routed (commit 2a01fde). Sign-off then found long strip wires
driven by buf_1 and inv_1 cells at 1 to 1.5 ns of slew, whose delay sign-off's extraction puts up
to 0.55 ns above the flow's. A max_transition of 0.8 ns binds every repair at the top, and the
routed repair takes a wire derate of 1.18 (the constraints' 5% and the 12% of capacitance that
sign-off adds at the slow corner). Clocking the east port's registers 0.25 ns after the mean, in
place of 0.2, was tried once and made the top worse (recovery -1.386 ns on the merge region's
reset), so it was left at 0.2.

Quick runs of the top
---------------------

============================================== ========= ========== =====================================
Top layout                                     setup ns  hold ns    worst setup path
============================================== ========= ========== =====================================
freeze run (commit 85feb23)                    -0.044    +0.067     cfg_scale_y into sector 1
new RTL, SRAM at mid-height                    overflow             global route did not finish
SRAM at the north end                          -0.169    +0.048     cfg_latency to the trigger count
slew margin 70% in repair_design (old sector)  +0.212    +0.102     every check met
same, with the new sector                      -0.296    +0.067     cfg_tolerance into sector 0
max_transition 0.8 ns                          -0.024    +0.075     scan_out[7] (func), and -0.009 inside
routed wire derate 1.18                        -0.021    +0.095     trk_ready to trk_data[34], 7 endpoints
port registers at the mean + 0.25              -1.386    +0.095     recovery, merge region reset
============================================== ========= ========== =====================================

Figures of setup and hold are sign-off's timing of the routed top with the sector's views; the
first five rows use the sector of the freeze, the rest the sector with the new search RTL.

Whole runs
----------

``make signoff SIGNOFF_ARGS=--record`` on commit 10b11c6 built both levels from synthesis to GDS
and ran sign-off on each. The top's run was started again by ``make signoff-matcher`` after a
stale rehearsal run still held its output folder; the layout was the one that ``make signoff``
had built.

.. code-block:: text

   SIGNOFF OPEN sector (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN matcher (not signed off): 27 passed; open: mutants, slack, levels

   sector  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   matcher slack    fail setup/func/slow_1p08V_125C: -0.021411 ns (at least 0), trk_ready to
                    u_track_output/trk_data[34]$_DFF_PN0_/D; 7 of 10647 endpoints miss, by 0.06934 ns in all
   matcher mutants  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   matcher levels   fail sector: build/signoff/sector/report.json says OPEN

Every miss was on the pending list before the runs. The sector's gate-level runs now pass from
every start (24 of 24), and the top's crossing check passes with the new release registers.

================================== ============= ============= =============
Figure                             sector        top           freeze (sector, top)
================================== ============= ============= =============
cells after synthesis              45,322        21,590        45,358, 21,554
setup slack, func, slow            +0.145 ns     -0.021 ns     +0.030, -0.044 ns
hold slack, worst mode and corner  +0.116 ns     +0.095 ns     +0.108, +0.067 ns
power, workload run, typical       66.7 mW       310.3 mW      73.5, 336.5 mW
static IR drop, ideal supplies     0.031%        0.127%        0.033%, 0.063%
lines and branches covered         100%, 99.2%   100%, 99.0%   lines 99.7%, branches 98.8% and 98.4%
mutants, all and control           24, 17        24, 20        21 and 16, 19 and 15
gate-level runs                    24 of 24      24 of 24      one start failed, 24 of 24
DRC, LVS, antennas                 clean         clean         clean
================================== ============= ============= =============

Project checks (``make project-checks`` on the same layouts): utilization 51.3% (sector) and
52.7% (top); insertion delay 2.997 ns for clk_core at slow; crossing skew 0.298 ns at slow and
0.192 ns at fast (limit 0.7); TopMetal2 spacing clean; flat timing meets every hold check and
every corner and mode but func at slow, where one path inside the top misses setup by 0.013 ns
(g_plane[2].u_time_correction/stage2_strip[2] to out_stamp[9], also among sign-off's seven);
the clock-slew check is skipped, since no constraint sets a clock-path limit. The utilization
target failed on its first pass because the floorplan checks print nothing when their reports are
current; it now reads the reports (commit 0ed07d5).

Not done
--------

* The seven setup misses at the top (0.021 ns at most) were not closed by an ECO on the routed
  database; the last try of a flow knob (port registers 0.25 ns after the mean) made the top worse.
* Mutants stay at 24 of 30 at both levels. The survivors and what each would need are in the
  pending list's rows.
* The sector's outline moved with its synthesized area (core 2,308.32 by 839.16 um, from
  2,308.80); the top's outline is unchanged.
