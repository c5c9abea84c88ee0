Busiest sector with hits anywhere in their window
=================================================

This record covers the issue "Search rate: the busiest sector's load still loses triplets when
hits come later in their window, and now and then at the default LATENCY". The load is one x
hit a bunch in one sector, alternating between two position bins, early or late at random,
with an accepted u and v pair in its own bunch and another in its second bunch, strips anywhere
inside the position bins and every hit at a random hit cycle of its late-hit window. The bench
runs ``spread_default_latency``, ``spread_least_latency`` and their ``spread_edge_`` twins at
EDGE_WINDOW 8 at the top, and ``spread`` and ``spread_edge`` in the sector bench, hold it
(commit a39f971).

Cause
-----

On the RTL of aaf7562 ``spread_least_latency`` lost triplets in 20 of 24 draws (215 of 4,755)
and the sector bench's ``spread`` in 7 of 16, every one at the least LATENCY. A probe in the
sector of ``cfg_sector`` 1 logged, each core cycle, what the tester waited for. With the
search's reads following the last writes of their bins, the tester ran two to three bunches
behind the closure of the bin that it searched and waited, ahead of most tests, for a job's x
hits, its centre pair or its side pair to land. The job ring never held more than seven of its
eight jobs, and the cache never lacked a free entry. Three things kept the reads late:

* a pair was looked up only once its bin had no u or v hit queued, so every read of ``c + 1``
  came after the last write of ``c + 1``;
* the search of ``c`` planned its jobs only once no hit of ``c - 1`` and ``c`` was queued in any
  plane, and u and v writes with hits of later bins ahead of them in the FIFO held it back by
  three cycles and more;
* reads and writes had two fixed slots of every four, with the u and v arrays at 3.7 accesses a
  bunch of their four, so a read waited up to two cycles for its slot behind writes of bins that
  nothing waited for.

At EDGE_WINDOW 8 half the u and v hits lie within eight strips of a bin edge and take two writes,
and the same load needs 4.6 accesses a bunch of the u array (figures that the run prints for
each draw: 169 to 172 writes and 104 to 106 reads in 60 bunches). That is more than a
single-port array gives, whatever the order of its accesses.

Experiments
-----------

Each in the working tree, judged on the least-LATENCY run at EDGE_WINDOW 0. The first rows used
an earlier draft of the run (12 draws at the default seed, strips in the bucket window); from
"reads ahead of writes" on, six seeds of 24 draws each.

================================================================== ======================= ==========
change                                                             draws losing triplets   lost
================================================================== ======================= ==========
RTL of aaf7562                                                     11 of 12                150
cache entries copy later writes, pairs looked up at planning       12 of 12                96
and a read waiting goes ahead of a write unless the FIFO holds 4   92 of 144               349
same with 16 job buffers                                           92 of 144               349
and the search plans without waiting for u and v hits              14 of 144               41
and a cache of six entries                                         17 of 144               36
and writes of the tester's bin and the bin above go first          13 of 144               30
and writes of the planner's two bins go first, every plane         108 of 144              2,926
same, x plane only                                                 2 of 144                7
same, with one write slot of every four kept for the writer        4 of 144                18
writes of every closed bin first, in place of the two rules above  54 of 144               289
planner's bins for x only, and writes of bins past the deadline    2 of 144                7
and a backed-up FIFO takes two slots of four, not all (ring run)   2 of 144                7
================================================================== ======================= ==========

* 16 job buffers changed nothing, which ruled out the ring's depth.
* Giving the planner's u and v bins the writers' priority starved the tester's reads.
* With a backed-up FIFO taking every slot, the ring run's late-hit case cut four searches of
  sector 2 that had to read behind the backed-up hits of later bins (SEARCH_DROP 11, expected at
  most 8); with two slots of four it passes as before.
* A builder queue of four tests saved two of the seven draws at the port's rate but took the
  sector's utilization at placement to 55.8%, over its limit, and was not kept.

Sector utilization at placement (``make sector-check``): 54.2% in the whole run of 8ff4b55,
55.5% with the cache copy and eight entries, 53.7% with six, 54.1% with the writers' rules.

Fix
---

Commits 3239ebe and 7e69908, as the plan's Search, Deadline and Access frame sections state:

* An entry of the bucket cache copies every hit that its array takes into its bucket, from the
  writer's request register, in the cycle in which the array takes it; a read lands only the
  slots below the fill that it saw, and an entry's mask is cleared when it is taken. Pairs are
  looked up as soon as their job is planned.
* A job is tested once no u or v hit of the bins of its pairs is queued, the pending flags kept a
  cycle longer for the copy, and a side pair of ``c + 1`` also once ``c + 1`` is closed.
* The search plans once no x hit of ``c - 1`` and ``c`` is queued; buckets whose u or v hits
  wait count as filled.
* A waiting read goes ahead of a write, except writes of the tester's bin and the bins below and
  above it, of a bin two bunches short of its deadline or older, and for x of the planner's two
  bins; a FIFO of four hits or more takes two cycles of every four. The bin-reuse bound follows
  from the second rule: a full FIFO is written within 16 core cycles, two bunches before reuse
  at LATENCY 12.
* Six cache entries in place of eight.

Bench on 7e69908
----------------

Runs at the default seed are those of ``make bench``; "seed k" runs were started by hand with
``+seed=k`` (and ``+draws=48`` for the least LATENCY). The bench of a39f971 on the RTL of aaf7562
is "before".

========================================================= ========================== ==========================
run                                                       aaf7562                    7e69908
========================================================= ========================== ==========================
top ``spread_least_latency``, 24 draws                    20 draws lose 215 of 4,755 every triplet delivered
top ``spread_least_latency``, seeds 1 to 6, 48 draws each not run                    3 of 288 draws lose 6 of
                                                                                     56,605, SEARCH_DROP 0
top ``spread_default_latency``, 40 draws                  every triplet delivered    every triplet delivered
top ``spread_default_latency``, seed 1                    6 draws lose 28 of 16,784  5 draws lose 22 of 16,784
top ``spread_default_latency``, seeds 2 and 3             not run                    every triplet delivered
sector ``spread``, 16 draws                               7 draws lose (least        every triplet delivered
                                                          LATENCY)
top and sector ``spread_edge_`` runs                      every draw loses most      every draw loses most
========================================================= ========================== ==========================

The commit message of a39f971 gave the seed-1 figure of ``spread_default_latency`` as the run's;
at the default seed the run passes on both RTLs, so at the default LATENCY with EDGE_WINDOW 0 the
bench shows a loss before the change only at seed 1. Every draw of seed 1 that loses triplets,
before and after, is at TOLERANCE 6 with 471 to 480 triplets in 120 bunches, within 2% of the
east port's four a bunch; there the tester is held by the builder, whose output FIFO is full
behind the port, and a search is cut. The run draws its strips again only when they exceed four
a bunch.

``make bench`` on 7e69908 passes every run but the three ``spread_edge`` runs;
``make bench-seeds`` passes 49 of 50 (busy at seed 10 stops on the stimulus's own "no free v
word", as before); ``make bench-load``: u and v arrays 88.6% busy, x array 70.2%, searches with
pair tests ending 3 to 7 core cycles after the edge that lets their work on ``c + 1`` start (3
to 10 on 8ff4b55). The lone first pair test comes 5 core cycles after that edge at every
LATE_WINDOW (8 before).

Whole run of 7e69908
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty ``build/`` and environment,
65 minutes, then ``make pictures`` and ``make handoff`` (hand-off check passed) in the same clone.

====================================== ================== ==================
figure                                 8ff4b55            7e69908
====================================== ================== ==================
sector verdict                         SIGNOFF PASS       SIGNOFF PASS
sector setup / hold slack              +0.035 / +0.097 ns +0.052 / +0.105 ns
sector cells after synthesis           48,709             49,740
sector power, workload run             68.9 mW            67.5 mW
sector mutants, all / control          27 / 17 of 30 / 20 27 / 16
sector utilization at placement        54.2%              54.3%
top verdict                            OPEN (mutants)     OPEN (mutants)
top setup / hold slack                 +0.196 / +0.086 ns +0.256 / +0.094 ns
top power with the sectors             322.6 mW           317.5 mW
top mutants, all / control             24 / 19            24 / 17
flat setup / hold (project check)      +0.034 / +0.086 ns +0.017 / +0.094 ns
crossing pairs, slow / fast            0.510 / 0.180 ns   0.489 / 0.377 ns
====================================== ================== ==================

The sector's ECO stage found the correlated slack within its margins (setup +0.052 ns, hold
+0.106 ns) and made no repair. The top's mutant check fails with the same six survivors as in the
run of 8ff4b55, under its ``tool:`` row.

Survivors of the new logic in that run, which no bench run tells apart from the design:

* sector survivor 3, bit 1 of ``latency - 2`` stuck at 0 in the bins that count as two bunches
  short of their deadline. In the bench no hit waits that long, so the writers' rule for such
  bins never acts;
* top control survivor 97, the closure of ``c + 1`` dropped from the test condition of a side
  pair in sector 1 (the pending condition alone held every case of the bench);
* top control survivor 105, a landing read written into every entry of sector 2's cache (sector 2
  carries little traffic in sign-off's bench).

``make mutant-proofs`` on 8fd6932 (the harness of the write-through proof takes the writer's new
inputs): top_write_through, sector_epoch, top_u_fine_lane and top_hit_reset equal, sector_side_link,
top_bx_since and top_trigger_compare differ as expected, and sector_fifo_storage gave no answer
within its budget (820 s, on a loaded machine). top_v_fine, top_u_fine_sector and
top_old_numbering were not run.

Not met
-------

* EDGE_WINDOW 8: the load needs 4.6 accesses a bunch of each u and v array and cannot be carried;
  the ``spread_edge_`` runs fail in every draw and stay in the bench as misses.
* Draws within 2% of the east port's rate at the default LATENCY (seed 1), and 3 of 288 draws at
  the least LATENCY at seeds other than the default, still lose triplets (``tb/pending``).
