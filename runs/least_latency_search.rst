Least-LATENCY search: cut searches at the busiest sector's load
===============================================================

This record covers the issues "Least LATENCY: a search is cut before it tests the early x hit of
the next bin" and "Least LATENCY: a search is cut while the writes that its job waits for queue
behind work for the next search", with the documents issue that followed the first of them. It
covers commits c0c7375 to 01cd960 and the whole runs of be57bc2 and 01cd960 (below).

Cases and runs
--------------

* ``last_edges`` (sector bench, commit c0c7375): thirteen hits in sector 3 at TOLERANCE 3 and
  EDGE_WINDOW 3, those of bins 7 and 8 on the last clk_hit edge of their window, at LATE_WINDOW
  1 to 5, each at its least LATENCY. One triplet, the early x hit of bin 8 tested in the search
  of bin 7. It failed at every LATE_WINDOW on the RTL of 63d5f09.
* ``spread_least`` (sector bench) and ``spread_rate_least_latency`` (top), commit d582376: the
  busiest sector's load (one x hit a bunch, a u and v pair in each of its two bunches, strips
  anywhere in two position bins, every hit at a random edge of its window) at the least LATENCY
  of a random LATE_WINDOW and EDGE_WINDOW 0 to 3, each draw drawn again until the busier of the
  u and v arrays needs at most four accesses a bunch (a write for each bucket that a hit enters,
  a read for each u and v bucket that an occupied quadrant uses). ``+any_rate`` keeps draws
  above that rate, for measurements only.
* ``waited_writes`` (sector bench, commit db11f07): nineteen hits in sector 3, five x hits one a
  bunch in bins 4 to 8 with their u and v hits, many u hits taking two writes, and the last hits
  of bins 7 and 8 on the last edges of their window, at LATE_WINDOW 1 to 5 at the least LATENCY.
  Five triplets, each checked between the end markers of its search, the counts of every bin,
  and SEARCH_DROP, TRIPLET_DROP, write drops and full buckets at 0. On the RTL of 97def49 the
  late x hit of bin 7 (strip 1945) lost its triplet 0xf3208682 at every LATE_WINDOW, with
  SEARCH_DROP 1 and the count of bin 7 at 0.

Cause
-----

Read from per-cycle prints of the sector's scheduler and writers in a copy of the RTL (not
committed).

Thirteen hits (RTL of 63d5f09). The job of the early x hit of ``c + 1`` waited in the job order
behind a late x hit of ``c``, which waited for the last writes of ``c + 1``; its centre-pair
lookup waited behind a queued read of ``c + 1``, and that read waited for writes of ``c + 1``
that no job of the search reads. The search was cut with the job untested.

Nineteen hits (RTL of 97def49). From the edge at which bin 8 closes, the u array served a read
or a write in every cycle: the read that the late x hit of bin 7 needed, the writes of bin 7,
then two reads of bins 7 and 8 for a job of the search of 8, which went ahead of the writes of
bin 8 because their bins lay within ``c - 1`` to ``c + 1`` of the tester's bin, and then the
five writes of bin 8. The job of bin 7 waits until no u or v hit of bins 7 and 8 is waiting
(a bin-wide condition, held a cycle longer for the copy into its entry), which came in the
cycle of the cut.

Busiest sector's load (RTL of 97def49). In the draws that lost triplets the u and v arrays had
no idle slot in the 32 cycles before the cut, and the reads that they made equalled the bench's
count, but part of them were queued reads of buckets that held no hit yet: the search looks a
pair up when its job is planned, often before the hits of ``c + 1`` arrive, and the cache entry
then takes those hits as copies, so such a read only spends a slot.

Changes
-------

* 97def49, scheduler: the tester takes the oldest ready job of its search and keeps a job that
  it has begun; the search closes with the test of its last job left once its last job has
  been planned. Writer: hits of ``c + 1`` no longer go ahead of a read of a bucket of ``c - 1``
  to ``c + 1``.
* be57bc2, scheduler and writers: a bucket that holds no hit at its lookup is not read and does
  not queue; its half of the entry lands empty at once and takes the later writes as copies.
  Only a read for a job of the tester's search goes ahead of the writes of ``c + 1``; a read
  for a later search waits behind them. The bin model (``model/bins.m``) has the skip as a rule
  of its own, and its self-test case SKIP_BY_FILL, a skip decided by the write queue in place of
  the fill, is caught ("cache hit misses a later write", 45,725 states).
* 5c433e3, scheduler and planner: the empty-bucket test reads the planner's rows of fill flags
  of ``search_bin - 1`` to ``search_bin + 1`` in place of a 256-way flag for each plane; a
  bucket of another bin counts as filled and is read. The whole run of be57bc2 had put the
  sector at 55.4% utilization, over the project check's 55%. Synthesis gives 1,064,402 um2 of
  cells (cee5508 1,055,061; 97def49 1,063,586; be57bc2 1,072,760). Every losing draw of the
  sweeps below is the same draw with the same loss on both RTLs, and ``make bench`` gives the
  same verdicts.
* 01cd960, GDS merge: notches under 0.21 um of Metal2 to Metal5 within 1 um of a hardened
  block's pins are filled (below).

Trials judged on the sector bench's runs at seeds 0 to 3, and not kept:

* Only the read order of be57bc2 (reads for the tester's search alone ahead of ``c + 1``
  writes): ``waited_writes`` passes, but ``spread_least`` loses 30, 25, 18 and 13 triplets in
  1, 2, 2 and 3 draws, one a chain of cut searches, and ``spread_rate_least_latency`` at the top
  loses in 4, 5, 3 and 1 of 24 draws.
* Only the skip of empty buckets, with the 97def49 read order: ``waited_writes`` and
  ``last_edges`` pass, and ``spread_least`` loses one triplet in one draw at seed 3, as with
  both changes. Both are kept: the read order is the one that the deadlines give (the writes
  of ``c + 1`` are due at the cut of ``c``, a later search's reads a bunch later).
* A skipped bucket also freeing the lookup from a queued read of its array: the same results,
  with the 256-way fill flag in the lookup's decision; the kept form keeps it out.
* On the RTL of 97def49 (previous session): the out-of-order tester alone, or with the last job
  tested only when alone, still failed ``last_edges``; ranking the planner's x bins below the
  tester's reads lost triplets in about 11 of 144 top draws.

Results
-------

Each figure is draws losing triplets, of draws run, with triplets lost, from the binaries of the
RTL named and the bench of be57bc2 (which draws the same hits for either RTL).

===================================================== ===================== =====================
run, seeds                                            97def49               be57bc2, 5c433e3
===================================================== ===================== =====================
sector ``waited_writes``, LATE_WINDOW 1 to 5          5 of 5, 5             0 of 5
sector ``last_edges``, LATE_WINDOW 1 to 5             0 of 5                0 of 5
sector ``spread_least``, default seed                 3 of 32, 29           0 of 32
sector ``spread_least``, seeds 1 to 10                54 of 320, 370        3 of 320, 4
sector ``spread_least``, seeds 11 to 70                                     16 of 1,920, 38
sector ``spread_least +any_rate``, seeds 1 to 6       41 of 144, 1,145      2 of 144, 5
top ``spread_rate_least_latency``, default seed       5 of 24, 30           0 of 24
top ``spread_rate_least_latency``, seeds 1 to 6       29 of 144, 330        2 of 144, 3
top ``spread_least_latency``, seeds 1 to 6, 48 each   2 of 288, 6           1 of 288, 4
===================================================== ===================== =====================

Seeds 11 to 70 were run on be57bc2 and 5c433e3 only. The ``+any_rate`` draws by the accesses a bunch that the busier of the u and v arrays needs:

================ ======= ================== ==================
band             draws   97def49 losing     be57bc2 losing
================ ======= ================== ==================
3.8 and below    45      0                  0
3.8 to 3.9       28      0                  0
3.9 to 4.0       32      10                 1
above 4.0        39      31                 1
================ ======= ================== ==================

``make bench`` on be57bc2 passes every run but the three ``spread_edge`` runs, which fail in every
draw as listed in ``tb/pending`` (EDGE_WINDOW 8 needs 4.6 accesses a bunch).
``spread_default_latency`` at seed 1 (40 draws, by hand) loses 17 triplets in 5 draws, all at
TOLERANCE 6 within 2% of the east port's rate (7e69908: 22 in 5); those draws were not probed.

What stays open
---------------

A probe at be57bc2 printed, at each cut, the jobs left and how many of the search's cycles the
builder had held the tester, in the top's three losing draws of the table (four cuts, at 3.83 to
4.0 triplets a bunch) and in ten of the sector's (seeds 3, 6, 8, 17 and 50, and two
``+any_rate`` draws). In every one the job left was ready. In the top's three and six of the
sector's ten the builder had held the tester for most of the search's last cycles (2 of 4 to 6
of 8) while it turned the pairs of earlier tests into triplets; an output FIFO of 32 entries in
place of 20 changed none of the sector's draws in a trial, so the hold is the builder's pair
rate, not its output. In the other four the searches before had used the slots up to their own
cuts, at 3.83 to 4.09 accesses a bunch, where the u and v arrays have no slot to spare and a
burst of late hits of ``c + 1`` outruns the 12 core cycles that the least LATENCY leaves. Where
the job left was of a neighbour bin's x hit, no counter shows the loss (``tb/pending``,
``search_drop_range``). The bin-wide wait of a job for the writes of its bins (a job waits for
writes at positions that it does not read) was not changed: it would need a pending count per
bucket. These draws are listed in ``tb/pending`` (``matcher_tb:spread_seeds``,
``sector_tb:spread_least_seeds``).

Mutant checks
-------------

Sign-off's bench for the sector is the top's twelve runs with the checked sector in place of
sector 0, and none of them holds the busiest sector's load at the least LATENCY. Its draw on
be57bc2 left ``rtl/bucket_writer.sv:225: '!read_needed' stuck at 1`` in the v writer alive
(survivor 94, control set), and its draw on 5c433e3 (whole run of 01cd960, below) caught 25 of
30, one short: survivors 3 (``old_bins``' threshold, bit 1 of ``latency - 4'd2`` stuck at 0 in
one bin's compare), 6 (position 11 of the planner's below row counted as filled), 10 (the
output FIFO's storage without reset), 13 (bit 0 of ``tester_bin + 1`` stuck at 1 in the next
search's job mask) and 30 (bit 0 of job 6's epoch stuck at 1).

The sector bench now stands in sign-off as an extra bench (``signoff/sector.toml``,
``[[extra_bench]]``, eight runs, every one seeded by the bench or free of draws), and
``make bench`` has two new sector runs:

* ``spread_order``: draw 1 of seed 42, draws 1 to 4 of seed 53 and draws 1 and 2 of seed 22 of
  ``spread_least``. They were found by running seeds 11 to 70 (and 1 to 40) on the design and
  on copies with a u or a v read for the tester's search put behind the writes of ``c + 1``
  (the v copy loses 8 triplets in seed 42's draw, the u copy 5 in seed 53's), and with the
  old-bin threshold one lower in one bin at a time (seed 22's draws catch the copies of bins 3
  and 6, and with ``+signoff_mutant=3`` sign-off's own build of survivor 3). The design loses
  none.
* ``mirrored_cases``: both cases above with the u and v planes swapped; it passes on the design
  and on both read-order copies, so it catches neither.

``spread_least`` is not in the extra bench: sign-off runs each bench with its own simulator seed,
under which the run draws other hits, and one of those 32 draws (4.00 accesses a bunch) loses 4
triplets (``tb/pending``). Survivors 6, 13 and 30 were tried with sign-off's build against
seeds 22, 16, 33 (up to 29 draws) and passed; no case for them was found. Survivor 10 had no
answer from the prover within 1,200 s in an earlier session.

With the extra bench and the three ``spread_order`` draws of seed 22, ``signoff run
signoff/sector.toml --only bench,coverage,mutants`` on the RTL of 5c433e3 (commit of this change)
passes: 26 of 30 over all modules and 18 of 20 in control logic (survivors 6, 10, 13 and 30;
96 and 108), coverage 99.1% of lines and 98.0% of branches by the top's bench alone. Sign-off
notes that at a release only the design's own bench counts, which catches 25 of 30 (83.3%) and
16 of 20 (80%).

Whole run of be57bc2
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty ``build/`` and environment,
two hours.

* Sector: SIGNOFF PASS, setup +0.069 ns, hold +0.074 ns, 67.4 mW, 51,490 cells after synthesis.
  The mutant check passed; survivor 94 of its control set is the one described above.
* Top: SIGNOFF FAIL on one DRC fault and OPEN on its mutant check (24 of 30, the same six
  survivors as in the whole runs since 8ff4b55); setup +0.179 ns, hold +0.112 ns, 318.1 mW.
  The fault is ``M3.b`` at (2591.22, 326.84): the top's wire of ``count_value[4]`` of sector 3
  lands on the right end of the pin with a via pad 0.11 um above the pin, and the sector's own
  stub rises from the pin's left end, which leaves a notch 0.195 um wide in one polygon. The
  router sees the sector's abstract, not its stub. 01cd960 fills such notches at the GDS merge;
  on this run's layout it filled that one, and the 5 by 4 um around it has no Metal3 notch or
  space under 0.21 um.
* Project checks that failed: the sector's utilization 55.4% (limit 55%, mended by 5c433e3);
  the crossing pairs, ``clk_core`` 0.752 ns after the divided clocks at the slow corner (limit
  0.7, worst ``g_plane[0].lane_bin[0]`` to ``g_plane[0].u_hit_filing/previous_numbers[9]``); the
  shift clock's spread, 0.772 ns (limit 0.7); and the clock-path slew at four pins of the top's
  trunks (0.341 ns at ``clkbuf_leaf_62__00565_/A``, slow). Flat timing +0.062 ns setup,
  +0.112 ns hold; the top's ``clk_core`` insertion 3.604 ns against 3.285 in the run of cee5508.

Whole run of 01cd960
--------------------

The same command on commit 01cd960 (RTL of 5c433e3 with the notch fill), in a clean clone, two
hours and ten minutes with the model and bench runs of this record beside it.

* Sector: SIGNOFF FAIL on its mutant check alone (25 of 30, survivors above); every other check
  passed. Setup +0.076 ns, hold +0.124 ns (the ECO stage's one round took sign-off's extraction
  from -0.011 to +0.076 ns), 67.3 mW, 50,744 cells after synthesis, utilization 54.9%.
* Top: SIGNOFF FAIL on ``levels`` alone, which reads the sector's verdict, and OPEN on its
  mutant check (24 of 30, the same six survivors); DRC clean, setup +0.125 ns, hold +0.097 ns,
  316.8 mW, utilization 53.1%.
* Project checks: flat timing +0.042 ns setup and +0.097 ns hold; crossing pairs 0.476 ns at the
  slow corner; the shift clock's spread 0.759 ns against 0.7 (from ``u_bunch_counter`` at the
  top to a register of sector 0), which fails; clock-path slew over 0.23 ns at six pins of the
  top's trunks (0.350 ns at ``clkbuf_4_1_0__00565_/A``, slow), which fails; the sector's slowest
  clock pin 0.213 ns; strips at most 52.1%; TopMetal2 and scan flush pass.
* ``make pictures`` ran in the same clone; ``make handoff`` and ``make project-checks-selftest``
  were not run.
