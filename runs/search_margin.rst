Search margin at the busiest sector's load
==========================================

This record covers the issue "Search rate at the busiest sector's load still short of the plan,
and the trigger frame two bunches later than stated": its first part, the rate, which the work
below mends at the present deadline, and its second part, the deadline at ``n = c + LATENCY``
with the frame at ``LATENCY + 4``, which was tried and is not met. Figures of the form "seed k"
are ``make bench-seeds`` draws; "probe" figures come from the sector load probe, which is now
``make bench-load`` (``tb/sector_load_probe.sv``).

Cause
-----

On the RTL of commit 768274c (the design of afae3c0) ``rated_least_latency`` (one x hit a bunch in
sector 1, early or late at random, a u and v pair in its bunch and one in its second bunch,
LATE_WINDOW 2, LATENCY 7) failed at seeds 3, 4 and 7: SEARCH_DROP 1 in two draws at seed 3, and
4 of 409 and 5 of 360 triplets not delivered at seeds 4 and 7. The probe, counting eight-bunch
windows of 32 core cycles in the failing draw of seed 4, read:

* u and v arrays: 12 to 16 reads and 14 to 18 writes a window, about 94% of their slots;
* tester: 17 to 28 steps a window, held by the builder up to 10 cycles a window;
* builder: a pick in up to 32 of 32 cycles, one accepted pair a cycle.

The builder had no margin at about four accepted pairs a bunch, and the tester waited behind it.

Experiments
-----------

Each in a scratch tree, the bench of the time, 24 draws a seed.

======================================================= ==============================================
change                                                  ``rated_least_latency``
======================================================= ==============================================
builder's queue unbounded, present deadline             seeds 3, 4 and 7 pass
same, cut at ``n = c + LATENCY``, search from edge 0     SEARCH_DROP 12 to 22 a draw (seed 3)
same, search plans from its own bin's closure           1 or 2 draws lose triplets at seeds 1, 2, 4
                                                        to 7
same, pair test packs the u slots too                   tester steps about a fifth fewer; seeds 1, 4,
                                                        6, 7 still lose 1 to 7 triplets
opening and packing, unbounded queue, present deadline  seeds 1 to 10 pass
and the two-pair builder with a two-entry queue         seeds 1 to 10 pass, tester held 6 to 22
                                                        cycles a run
======================================================= ==============================================

A traced cut of the packed design with the cut at ``n = c + LATENCY`` (seed 4) showed the head job
waiting on its pair read while the u array was 94% busy: the reads, not the tests, bound the
search there.

Fix
---

* The search of ``c`` plans its jobs from the closure of bin ``c``; only its work on ``c + 1``
  (lookups of ``c + 1`` pairs, x reads of early x hits of ``c + 1``, its last job) waits for
  ``c + 1`` to close. Jobs are planned kind by kind, those that need nothing of ``c + 1`` first,
  and a search with no job left folds its last mark onto its newest buffered job. The scheduler
  takes the closing of ``c + 1`` from a register formed a cycle ahead, checked by an assertion.
* The pair test packs the centre and side u hits into its four u slots as it packed v, leaving
  out the side-u x side-v pairs.
* The builder takes two accepted pairs a cycle behind a two-entry queue (four entries took the
  sector's placement to 55.0%, where the utilization check fails; two gave 53.4%).
* The deadline (cut at ``n = c + LATENCY + 2``), the frame (``LATENCY + 6``) and the merge lag
  are unchanged.

Bench
-----

The bench gained ``rated_default_latency`` (LATE_WINDOW 2, LATENCY 8, 24 draws of 120 bunches),
``rated_least_latency`` (LATE_WINDOW 1 to 5 drawn, LATENCY ``W + 5``, 24 draws of 60 bunches),
``lone_frame`` (the frame of lone triplets at six pairs of LATE_WINDOW and LATENCY) and the sector
bench's ``rated`` run (the busiest load on the sector's own ports at the least LATENCY). The model
opens a search's work on ``c`` and on ``c + 1`` as the plan does, counts a builder cycle for every
two pairs, and takes the cut's distance past LATENCY from one constant, ``CUT_PAST_LATENCY``,
which the sector bench shares. The overload run's searches at the deadline were sized again for
the two-pair builder.

On the RTL of commit 768274c with the new figures of the issue (cut at ``c + LATENCY``, frame at
``LATENCY + 4``) every run of ``make bench`` but ``reset_sweep`` fails on its frames or count
reports, ``lone_frame`` among them (``FIGURE lone_frame_bunches_after_latency 6``). With the
present figures, on the tree of commit c4a2e58, whose RTL and bench commit 94634d3 keeps:

* ``make bench``: every run passes, the twelve of sign-off's bench, the four above,
  ``lone_first_test`` and both other sector runs; figures ``lone_triplet_cycles`` 9,
  ``lone_first_test_cycles`` 8, ``lone_frame_bunches_after_latency`` 6, ``triplets_per_bunch``
  4.000.
* ``make bench-seeds``: 49 of 50 pass; busy at seed 10 stops on the stimulus's own fault ("no free
  v word", ``tb/pending``), which had stopped seed 7 before.
* ``make bench-load`` on commit 94634d3 (``rated_least_latency`` at seeds 1 to 4): 711 windows of
  the rated load; the u and v arrays carried 1.63 reads and 1.93 writes a bunch (89.2% of their
  slots), the x array 71.0%; the tester stepped in 46.6% of the cycles and the builder picked in
  49.9%, holding the tester 16 cycles in all; 5,760 searches with tests ended 3 to 9 core cycles
  after the edge that lets their work on ``c + 1`` start, 6 in most. On commit a09681b, with the
  older run at LATE_WINDOW 2 and 120 bunches, the same target read 91.7% of the u and v slots and
  searches ending 3 to 10 cycles after that edge.

The deadline at ``c + LATENCY``
-------------------------------

With the RTL of 86ccc00 and the cut, frame and merge lag moved to the issue's figures (scratch
tree, bench at ``CUT_PAST_LATENCY`` 0): ``make bench`` passed every run, ``lone_frame`` included;
``make bench-seeds`` passed ``rated_default_latency`` at seeds 1 to 10, but ``rated_least_latency``
failed at seeds 7 and 10 (one triplet not delivered each) and the sector bench's ``rated`` at 5 of
10 seeds (2 to 5 failing checks each, at LATE_WINDOW 1 to 5). A builder queue of three did not
change the sector bench's result. A trace of seed 3 (LATE_WINDOW 1, LATENCY 6) showed the tester
one to two bunches behind the closing edges, waiting on x and pair reads, until bin 12 was cut at
``n = c + 6``.

The two core edges could not be won back in the path from the pins either. On the trial top
layout (sign-off's extraction, slow corner) the worst setup slacks into each stage of the hit
path were: lane register 1.5 to 3.5 ns, correction stages 1 and 2 0.95 to 1.6 and 1.07 to 4.2 ns,
correction output 0.90 to 1.52 ns, filing ages 1.37 to 2.05 ns, filing output 1.50 to 3.53 ns;
no two adjacent stages fit one period. The sector's hit inputs carry a 7.35 ns input budget (the
bus's crossing), so no core-clock register can take the bus before the port register does.

So at the present arrays' slots the search's work on ``c + 1`` needs more than the 10 core cycles
that the cut at ``c + LATENCY`` leaves at the least LATENCY. The second part of the issue stays
open.

Layout and sign-off
-------------------

Trial layouts of the working tree of commit 94634d3 before the whole run, ``signoff run --only
slack,electrical``: sector setup +0.079 ns, hold +0.089 ns; top setup +0.075 ns, hold +0.112 ns;
floorplan checks 53.4% and 54.1%.

The whole run of commit 94634d3 (clean clone, empty ``build/`` and environment) was stopped after
the sector's sign-off, which failed on two checks:

* ``rtl``: 52 of 7,754 registers' next states differed from the RTL and 569 of the RTL's had no
  partner, all in the builder's output FIFO, its waiting end markers and the port registers
  behind them, while ``make sector-equiv`` proved the placed netlist equal to the RTL with
  registers free. With the FIFO's storage as a packed array (commit 9a170b5) 600 registers
  differed and only eight had no partner. The machine's notes give the remedy for registers that
  synthesis keeps but that the check cannot follow: the builder's registers are listed as
  ``[[retimed]]`` in the sector's sign-off settings, and the check then passed on the trial layout
  (7 of 7 items; 94 of 25,637 points rest on 20,000 random cycles).
* ``mutants``: 25 of 30 caught against 26. The same five survive on the RTL of 94634d3 and of
  9a170b5 (``signoff run --only mutants``): 0, 10, 21, 25 and 26. ``make mutant-proofs`` proves
  26 (a stuck bit of job 6's epoch, which then still changes at every allocation) equal to the
  design in 41 s (entry ``sector_epoch``), which leaves 25 of 29 caught; 10 (the output FIFO's
  storage without reset, read only after it is written) got no answer within the prover's 1,200 s
  (entry ``sector_fifo_storage``). 25 (job 4's side link cleared when another buffer is planned),
  which ``sector_side_link`` shows different at the scheduler's outputs, changes when a side pair is
  looked up. Two new bench cases aimed at it, lone late x hits timed at the ports in the latency
  run (17 core cycles in all 24, the plan's 8 + 9) and eight late x hits of one bin in the
  overload run, pass on the design and did not catch it: a probe in the scheduler showed the
  search of ``c`` planning its jobs only once ``c + 1`` had closed, so the side links came at
  once. The check stays open under a ``tool:`` row (``tb/pending``).

The whole run of commit a56df60 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone, empty
``build/`` and environment, 66.5 minutes):

* sector: SIGNOFF OPEN on its mutant check alone (25 of 30, ``tool:`` row), 28 checks passed, the
  RTL check among them (7 of 7); setup +0.117 ns, hold +0.099 ns, 67.2 mW, 48,008 cells after
  synthesis, lines 100% and branches 99.4%, control mutants 17 of 20, gate-level runs 24 of 24;
* top: SIGNOFF OPEN on its mutant check (24 of 30, ``tool:`` row) and its levels check, which
  follows the sector's verdict; setup +0.217 ns, hold +0.110 ns, 316.5 mW, 23,020 cells after
  synthesis; survivor 2, the builder's end-marker join in sector 3 (``triplet_builder.sv:155``),
  is new and has no proof or bench case;
* project checks: utilization 53.3% and 54.1%, flat timing +0.191 ns setup and +0.107 ns hold,
  clock-path slew 0.136 ns at the slow corner, crossing pairs 0.399 and 0.168 ns, ``clk_scan``
  skew 0.510 ns at the slow corner, strips at most 52.2% (Metal4, east strip), TopMetal2 spacing
  clean, scan flush 16 and 73 chains;
* ``make pictures`` in the same clone gave ``doc/sector.png`` and ``doc/matcher.png``.
