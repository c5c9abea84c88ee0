Search deadline and frame as stated
===================================

This record covers the second part of the issue "Search rate at the busiest sector's load still
short of the plan, and the trigger frame two bunches later than stated": the cut at
``n = c + LATENCY`` and the frame of bunch ``c`` during internal bunch ``c + LATENCY + 4``, at the
busiest sector's rate. Figures of the form "seed k" are bench runs at that seed; "sector bench"
is the sector bench's ``rated`` run (24 draws of 60 bunches, LATE_WINDOW 1 to 5, LATENCY
``W + 5``) and "top" the ``rated_least_latency`` run.

Cause
-----

With the cut and frame moved to the stated figures on the RTL of a56df60 (scratch tree, bench at
``CUT_PAST_LATENCY`` 0), the sector bench failed at seeds 1, 2, 3, 5, 7 and 10 and the top at
seeds 7 and 10. A probe in the sector counted, cycle by cycle, why the tester did not step
(sector bench, seed 1, 7,896 core cycles):

=============================== ======
tester                          cycles
=============================== ======
stepped                         3,171
no job buffered                 1,137
waiting for its x hits          1,440
waiting for its centre pair     539
waiting for its side pair       950
held by the builder             33
=============================== ======

The read-ahead changes of the first experiment below moved these counts by less than 2%. Two
simulation-only trials on top of them bounded the cause. With the x array's reads served from a
second port, every one of the six failing seeds still failed. With every read of the three arrays served so,
seed 1 still failed and the tester waited only for its x hits, whose read, products and sums take
five cycles after a job is planned. The reads' latency from the planning of a job, not the slots,
was what the two bunches had covered. A search plans its jobs at its own bin's closure, two core
edges after the bunch edge, because the last hits of the bin arrive in the port registers then.

Experiments
-----------

Each in a scratch tree, with the cut and frame at the stated figures.

============================================================ ================= ===============
change                                                       sector bench      top
============================================================ ================= ===============
RTL of a56df60                                               6 of 10 fail      seeds 7, 10 fail
pair lookups of ``c + 1`` ahead, with every later write of   6 of 10 fail      seeds 7, 10 fail
the bucket also written into the cache, and x reads of
``c + 1`` ahead (below)
same, x reads from a second port (simulation only)           seeds 1, 2, 3,    not run
                                                             5, 7, 10 fail
same, every read from a second port (simulation only)        seed 1 fails;     not run
                                                             2, 3, 5, 7, 10
                                                             pass
closure at the bunch edge (simulation only), with the two    seeds 1 to 20
changes above                                                pass
closure at the bunch edge alone (simulation only)            seed 1 fails,
                                                             2 to 12 pass
hit words two core edges earlier (below), both changes       seeds 1 to 10     seed 7 fails
above                                                        pass
same, builder queue of three tests                                             seed 7 fails
same, output FIFO of 24 entries                                                seed 7 passes
hit words earlier, x reads ahead, output FIFO of 24, no      seeds 1 to 20     seeds 1 to 20
cache writes                                                 pass              pass
same, output FIFO of 20 entries (landed)                     seeds 1 to 20     seeds 1 to 30
                                                             pass              pass
============================================================ ================= ===============

At seed 7 of the top (LATE_WINDOW 1, TOLERANCE 5) the sector's output FIFO stood at seven entries
for several bunches while the port sent one entry a cycle, so the builder took one pair a cycle
and held the tester until the cut. The burst was above the port's rate, and the two bunches of the
old deadline had absorbed it.

Fix
---

* The dispatch bus has no register of its own. The sectors' port registers take word 0 from its
  holding register and word 1 from the filing register one core period after word 1 is filed, so
  the last hits of a bin are in the port registers at the bunch edge where the bin closes, two
  core edges earlier than before. The sector's constraints time the hit words from ``clk_core``
  with 4.6 ns for the top and about 2.1 ns inside the sector. A trial at 5.3 ns left the sector's
  port registers 0.086 ns short at sign-off, and one at 5.0 ns left the sector's correlated setup
  slack in the ECO stage at -0.033 ns, with the hit ports the worst paths of the flow's own
  timing (+0.018 ns); the top kept more than 2 ns of slack on these paths.
* A bin closes at that bunch edge. At LATE_WINDOW 0 the search does not plan in the one cycle in
  which bin ``c + 1`` is cleared for reuse.
* A job of early x hits of ``c + 1`` reads its x bucket when it is planned, and reads it again when
  a later x hit is written into the bucket; it is tested once ``c + 1`` is closed and its x hits
  are written.
* The builder's output FIFO has 20 entries, and the pick takes two pairs a cycle while it holds at
  most 10. With 24 entries and 14 (the first whole run below) the sector's placement was at 55.1%,
  where the utilization check fails; 20 entries gave 54.3% on a trial and passed the same seeds.
  The cache writes, tried first, were left out.
* The cut comes at ``n = c + LATENCY``, the frame at ``LATENCY + 4`` and the merge lag counts from
  that deadline.
* The hit reset's release register is cleared by the core reset, in place of an AND gate behind
  it. On the first trial top layout without the bus registers the gated reset missed a sector's
  recovery by 0.154 ns: the path ran from the core reset synchronizer through about 20 buffers to
  the sector's ``rst_hit_n``, within the 7.35 ns of a ``clk_core`` to ``clk_hit`` crossing. The
  tree now starts at a ``clk_hit`` register and has a whole ``clk_hit`` period.

Bench
-----

``CUT_PAST_LATENCY`` is 0, the model opens a search's work at the bunch edge, and the latency and
first-test timings count from the ``clk_bx`` edge that lets the work on ``c + 1`` start. The
overload run's whole search at the deadline is 30 pairs of three x hits; the 24-pair case of the
last record ended a cycle before the bunch before the cut on this RTL, and larger cases of four
x hits were either cut or ended at the same cycle.

On commit 8ff4b55, the design of the whole run below:

* ``make bench``: every run passes; figures ``lone_triplet_cycles`` 9, ``lone_first_test_cycles``
  8 (from the ``clk_bx`` edge), ``lone_frame_bunches_after_latency`` 4, ``triplets_per_bunch``
  4.000.
* ``make bench-seeds``: 49 of 50 pass; busy at seed 10 stops on the stimulus's own "no free v
  word", as before (``tb/pending``).
* Further seeds with the same binaries: ``rated_least_latency``, ``rated_default_latency`` and the
  sector bench's ``rated`` pass at seeds 11 to 30, 60 of 60.
* ``make bench-load`` (``rated_least_latency`` seeds 1 to 4, 717 windows): the u and v arrays at
  88.6% of their slots, the x array at 70.2%, the tester stepping in 46.3% of the cycles and the
  builder picking in 49.3%, held 25 cycles in all; 5,760 searches with tests ended 3 to 10 core
  cycles after the edge that lets their work on ``c + 1`` start, 6 in most, against the 12 that
  the least LATENCY leaves.

Layout and sign-off
-------------------

Trial layouts (flow's own final timing, slow corner): the sector with the cache writes, a
16-entry FIFO and the 5.0 ns budget gave ``clk_core`` +0.082 ns and ``clk_hit`` +0.151 ns at 54.5%
placement; the top on those sector views gave ``clk_hit`` -0.154 ns at a sector's ``rst_hit_n``
(recovery) before the hit reset change and ``clk_core`` +0.165 ns, ``clk_hit`` +2.253 ns after it.
The sector of 8ff4b55 (20-entry FIFO, 4.6 ns budget) gave ``clk_core`` +0.118 ns and ``clk_hit``
+0.068 ns at 54.2% placement.

The whole run of commit 9a4c6c1 (``make signoff SIGNOFF_ARGS=--record``, clean clone, empty
``build/`` and environment, 65 minutes), with a 24-entry output FIFO and a 5.0 ns budget for the
hit words:

* sector: SIGNOFF PASS, setup +0.098 ns, hold +0.069 ns, 69.7 mW; mutants 27 of 30, and sign-off
  reported nothing failing under the sector's ``tool:`` row, which is gone;
* top: SIGNOFF FAIL on electrical, one pin over its slew limit
  (``g_sector_cfg[0].copy[27]`` D, 2.547 against 2.507 ns at the slow corner, behind a
  ``sg13g2_buf_4`` on a 1.6 mm net), and OPEN on mutants (25 of 30, survivor 22 set aside);
* project checks: utilization 55.1% at the sector (FAIL), every other check passed.

The ECO stage now gives such a driver the next larger cell, as it did for capacitance; a trial
took that buffer to ``sg13g2_buf_8`` and passed sign-off's electrical and slack checks on the top.
The FIFO went to 20 entries for the utilization.

The whole run of commit 8ff4b55 (clean clone, empty ``build/`` and environment, 63 minutes):

=========================== ================== ==================
figure                      sector             top
=========================== ================== ==================
verdict                     SIGNOFF PASS       SIGNOFF OPEN
                            (29 checks)        (mutants, ``tool:``
                                               row; 29 passed)
setup, slow                 +0.035 ns          +0.196 ns
hold, every mode            +0.097 ns          +0.086 ns
power, workload, typical    68.9 mW            322.6 mW
cells after synthesis       48,709             23,093
lines, branches             99.5%, 99.0%       99.8%, 99.2%
mutants, all and control    27, 17 of 30, 20   24, 19 of 30, 20
static IR drop              0.043%             0.079%
=========================== ================== ==================

Project checks, all passed: utilization 54.2% and 53.2%, flat timing +0.034 ns setup and +0.086 ns
hold, clock-path slew 0.160 ns at the slow corner, crossing pairs 0.510 and 0.180 ns, ``clk_scan``
skew 0.575 ns at the slow corner, strips at most 55.5% (Metal4, east strip), TopMetal2 spacing
clean, scan flush of both levels.

The top's mutant survivors are those of the whole run of a56df60; survivor 22, which sign-off set
aside in the run of 9a4c6c1, survived here (``tb/pending``). The sector's setup slack is the
smallest of the recent runs: the ECO stage's third round brought its correlated slack from
-0.080 to +0.034 ns, and sign-off read +0.035 ns. The top's ECO stage found no driver over its
capacitance or slew limit in this run, so the new repair was not exercised here.
