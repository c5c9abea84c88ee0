Burst search: the builder's room count and a test at the cut
=============================================================

This record covers the issue "Least LATENCY: through a burst of chance triplets the pair test
waits behind the builder, and a search is cut with its last job ready". It covers commits
d826ebc to 1c0ead0 and the whole run of 1c0ead0 (below).

Cases and runs
--------------

* ``burst_least`` (sector bench, d826ebc): the issue's seventy hits at LATE_WINDOW 2, LATENCY 7,
  TOLERANCE 6, 77 triplets over bins 3 to 18 (4.8 a bunch, 13 above what the east port sends in
  those bunches). Every triplet between the end markers of its search, the counts of bins 4 to
  17, and every drop counter at 0. On the RTL of e8347da it lost the two ``0x308002c2`` of the
  search of 17 and counted 4 for bin 17; at LATENCY 8 every triplet left.
* ``spread_least_seeds`` (sector bench, 904e6f7): the 19 draws of ``spread_least`` at seeds 1
  to 70 that lost triplets on the RTL of e8347da, each replayed with the draws of its seed
  before it (220 draws, 6 s).
* ``spread_rate_seed5``, ``6``, ``7`` and ``10`` (top, 34cb5ea): the four draws of
  ``spread_rate_least_latency`` at seeds 1 to 10 that lost triplets on that RTL.

Every losing draw is within four accesses a bunch of each u and v array and four triplets a
bunch over the draw, as the runs draw them.

Cause
-----

Read from per-cycle prints of the sector in copies of the RTL (not committed).

* Builder. The builder took a second pair only while its output FIFO had held at most 10 of
  its 20 entries, a bound that assumes four cycles of two entries each and no port at all.
  With the port sending one entry a cycle, a burst kept the FIFO at 11 entries, the builder at
  one pair a cycle and its two-entry queue full, so the pair test waited (``hold``). In the
  issue's case the tester was held in 8 of the cut search's last 16 cycles, with 9 FIFO entries
  free at the cut.
* Cut cycle. In the remaining draws near four accesses a bunch (seeds 3, 6, 17, 21 and 69) the
  cut search's one job left became ready in the cycle of the cut itself and was not stepped.
  In draw 1 of seed 17 the early x hit of bin 9 arrived on the last edge of its window behind
  four x hits of bins 10 to 13 in the x write FIFO, and the job's reads followed its write. In
  draw 14 of seed 69 three v hits of bin 15 were written ahead of the late v hit of bin 11
  that the job waited for. Over the whole of that draw neither array left a slot idle while a
  write or a read waited.
* Port. Draw 11 of seed 57 brings 3.98 triplets a bunch over 58 bunches. Its cut search had a
  ready job in each of its last 22 cycles and was held behind the builder's full queue in about
  half of them.

Changes
-------

* f6a8441, builder: the second pair is taken while the entries held, those in the three
  pipeline stages and the current pick at two, less the entry that the port takes now, leave
  room for both triplets (17 committed at most, 18 while ``trip_ready`` is 1, counting one more
  entry as leaving). If that entry stays, only the second triplet of a cycle finds no room, so
  ``stat_trip_drop`` keeps one bit. A burst now fills the FIFO to 19 entries.
* e4274de, synthesis: four draws of the gate order, the best kept by the synthesis estimate. The
  builder change moved one draw from 1,064,402 to 1,068,543 um2 of cells (+4,141, all in the
  mapping of logic outside the builder, registers unchanged at 8,229), which put the sector at
  55.2% utilization against the 55% that the target allows. Four draws gave 1,063,779 um2 (54.9%).
* 1d01de5, scheduler: a test that is ready in the cycle of the cut enters the test register with
  the end marker, as a held test already did, and a job that it finishes is left out of
  ``stat_search_drop``.
* 16e2ed3, clock trees (below).

Trials in simulation, not kept:

* Eight waiting tests in place of two (the issue's trial): every draw of the builder's kind
  delivered, and draw 11 of seed 57 too, but not the five draws of the cut cycle. About 800
  flops, some 50,000 um2 with scan, where the sector has under 2,000 um2 left.
* The room count with no entry counted as leaving: 8 of 70 seeds still lost (21 triplets).
  Counting two entries as leaving changed nothing against one, and three left one draw fewer
  losing, but with two or more a second triplet of a cycle can be dropped beside the first.
* A 32-entry output FIFO with the room count: the FIFO's own assertion failed on the first
  bound tried; it was not pursued, for area.
* The x writer putting every staged write ahead of a read that no job waits for: it delivered
  seeds 3, 6 and 21 but lost triplets at seeds 8, 64 and 67.

Results
-------

Draws losing triplets, of draws run, with triplets lost. The RTL of e8347da is the search as the
whole run of 01cd960 laid it out.

================================================== ================ ================ ================
run, seeds                                          e8347da          f6a8441          1d01de5
================================================== ================ ================ ================
sector ``burst_least``                              fails, 2         passes           passes
sector ``spread_least``, seeds 1 to 70              19 of 2,240, 42  6 of 2,240, 15   1 of 2,240, 3
sector ``spread_least``, seeds 71 to 300            48 of 7,360, 134 18 of 7,360, 40  5 of 7,360, 7
sector ``spread_least +any_rate``, seeds 1 to 10                                      0 of 320
top ``spread_rate_least_latency``, seeds 1 to 10    4 of 240, 5      1 of 240, 1      0 of 240
top ``spread_rate_least_latency``, seeds 11 to 20                                     0 of 240
top ``spread_least_latency``, seeds 1 to 6                           0 of 288         0 of 288
top ``spread_default_latency``, seeds 1 and 2                        1 of 80, 5       1 of 80, 3
================================================== ================ ================ ================

Seeds 71 to 300 were not looked at while the changes were made. ``make bench`` on 1d01de5 passes
every run but ``spread_least_seeds`` (draw 11 of seed 57) and the three EDGE_WINDOW 8 runs, all
listed in ``tb/pending``. The losing draws of seeds 71 to 300 and of ``spread_default_latency``
were not probed.

Layout
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty ``build/`` and environment,
at 8 threads. It was started on 16e2ed3; after the sector's sign-off failed on its mutant check
(25 of 30) the run was stopped before the top's sign-off, the pending row below was added
(1c0ead0, which changes no input of the layout), and ``make signoff`` was run again in the same
clone. The flow's stages were kept by their content stamps, and both levels' sign-off ran whole.

Clock trees (16e2ed3). On a layout of the RTL of 1d01de5 with the flow of 01cd960 the shift clock
spread 0.787 ns on sign-off's extraction: routing had brought the top's ``clk_bx`` registers to
2.76 ns against 2.95 ns on the tree stage's estimates, 0.39 ns ahead of ``clk_core``. Its trunk
ends read 0.364 and 0.355 ns, one of them 140 um north of the channel, and the first buffer behind
the ``clk_core`` port, 0.9 mm from it, 0.328 ns. The tree stage now floors the top's own
``clk_bx`` and ``clk_hit`` registers at 0.03 ns before their aim and the ECO stage does again on
sign-off's extraction (45 leaf nets in this run), holds each sector's divided pins within their
lead and half a buffer of its ``clk_core`` pin, moves each buffer that a trunk feeds and the
first buffer behind each top clock port to the rows' point nearest the driver or port, and puts
one buffer in front of several far loads of a trunk.

=========================================== =============== ===============
figure (slow corner unless named)           01cd960         1c0ead0
=========================================== =============== ===============
sector setup / hold, sign-off               +0.076 / +0.124 +0.009 / +0.138
top setup / hold, sign-off                  +0.125 / +0.097 +0.287 / +0.088
flat setup / hold                           +0.042 / +0.097 +0.008 / +0.088
shift clock spread                          0.759           0.629
crossing pairs, largest                     0.476           0.601
clock-path slew over 0.23 ns, top trunks    6 pins, 0.350   3 pins, 0.318
sector, top utilization                     54.9%, 53.1%    54.8%, 53.2%
power, workload, typical (mW)               67.3, 316.8     67.5, 317.7
static IR drop                              not recorded    0.038%, 0.062%
mutants caught, all                         25, 24          25, 24
=========================================== =============== ===============

Sign-off: ``SIGNOFF OPEN sector (not signed off): 28 passed; open: mutants`` and ``SIGNOFF OPEN
matcher (not signed off): 28 passed; open: mutants, levels``. The sector's mutant check caught 25
of 30; survivor 30 (``u_scheduler.epoch[12]`` stuck at 1) is proved equal by ``make
mutant-proofs`` (``sector_epoch``, 64 s on this RTL) but not by sign-off, and without it 25 of 29
are caught, so the check is a ``tool:`` row (``sector:mutants:all`` in ``tb/pending``). The other
four survivors are a miss of the bench, named in that row. The top's draw left the same six
survivors as in every whole run since 8ff4b55.

Project checks: every one passed but the clock-path slew, over 0.23 ns at three trunk pins
(``clock_split9001/A`` 0.318 ns, ``clkbuf_6_2_0__00564_/A`` 0.292 ns and
``clkbuf_5_1_0__00565_/A`` 0.292 ns slow; 0.269 ns typ; 0.232 ns fast at the first), fewer and
lower than the listed miss of cee5508 (four pins, 0.349 ns). The sector's own clock pins read at
most 0.183 ns. Scan flush passed 16 of 16 and 64 of 64 chains, TopMetal2 spacing and strip use
(at most 57.7%, Metal4 of the east strip) passed.

Not done: the hand-off (``make handoff``) and ``signoff run --release`` were not run, and the
integration notes' figures were not read again against this run. The sector's setup margin is
small (+0.009 ns sign-off, +0.008 ns flat, on a ``clk_core`` path inside sector 0 from the x
writer to the scheduler's x count).
