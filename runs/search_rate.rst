Search rate and waiting end markers
===================================

This record covers two sector faults of the RTL faults found against the specification. End markers were lost once more than 31
waited for ``trip_ready`` (fault 5), which is mended. Searches fell behind at the busiest
sector's rate and at the least LATENCY (fault 6), which is mended at the default LATENCY and
only in part at the least.

Cause
-----

At one x hit a bunch the u and v arrays carry two reads and two writes in every frame, and
with four accepted pairs a bunch the builder picks a pair in every cycle. Three things took
cycles from that budget:

* A bucket-pair read needed a slot that both arrays offered in the same cycle. In frames
  where the two writers wrote in different cycles, the read waited a frame.
* The builder's two-entry test queue filled behind tests of several accepted pairs and held
  the test register, and a search whose last test accepted nothing spent a pick cycle on
  its end marker alone. A bunch of four accepted pairs then cost five pick cycles.
* The search waited for every hit of bins ``c - 1`` to ``c + 1`` to leave the write FIFOs,
  and the side pair's read then waited for a shared slot. A lone search could come to its
  first test 11 core cycles after the edge that allowed it.

The marker count in the builder had five bits and wrapped at 32, so a ``trip_ready`` held at
0 for more than about 32 bunches lost exactly 32 markers with no trace in the stream.

Fix
---

* The u and v buckets of a pair are read on their own, each in the first slot that its array
  offers, with one queued read per array. A cache entry is ready when both have landed.
* The builder's test queue has four entries, and a lone end marker joins the newest test
  that still has pairs to pick.
* The waiting-marker count has ten bits and stops at 1,023.

A start that does not wait for u and v hits of ``c - 1`` and ``c + 1``, with the side pair's
read waiting for them instead and the centre quadrant tested ahead of the side pair, was
tried and left out. With it the busy run's ring of twelve jobs lost 25 x hits (SEARCH_DROP
25), and the random run 2, where a job without x hits but with a side flag was never
retired. It gave no change in the figures below, so the start condition is unchanged.

The owed-marker counter of the scheduler does not depend on ``trip_ready``, because the
builder never waits for the output. With the deeper queue its bound is 24 markers, inside
its five bits.

Check
-----

The figures come from a quick check, a copy of the bench with three extra scenarios and a
probe in the sectors, which is not kept in the tree. The allowing edge is the core edge at
which the sector's ``bunch`` register reaches ``c + W + 2``, and the first test is the first
test of bin ``c`` with a valid u slot to enter the test register. Each rate case runs 120 x
hits in sector 2 at positions 3 and 9, early or late at random, EDGE_WINDOW 0, TOLERANCE 2,
three seeds.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - rate, about 3.3 accepted pairs a bunch, L 8: SEARCH_DROP
     - 1, 1, 7
     - 0, 0, 0
   * - same: first test after the allowing edge
     - 7 to 15 cycles
     - 7 to 14 cycles
   * - rate, exactly 4 accepted pairs a bunch, L 8: SEARCH_DROP
     - 0, 0, 0
     - 0, 0, 0
   * - rate, about 3.3 a bunch, L 7 (``W + 5``): SEARCH_DROP
     - 27, 30, 29
     - 20, 22, 21
   * - rate, exactly 4 a bunch, L 7: SEARCH_DROP
     - 29, 34, 35
     - 19, 21, 28
   * - lone late x hit at position 12 of sector 3, W 4, L 9, TOLERANCE 8: SEARCH_DROP
     - 1, 2, 0
     - 0, 2, 0
   * - same at TOLERANCE 2: first test after the allowing edge
     - 7 or 8 cycles
     - 7 or 8 cycles
   * - ``trip_ready`` of sector 2 held at 0 for 70 bunches: markers sent of searches ended
     - 272 of 305
     - 304 of 305
   * - same for 200 bunches
     - 277 of 438
     - 437 of 438

The one marker short at the end of each marker case is the last search's, still in the
pipeline when the counts were read.

What is still open
------------------

* At the least LATENCY the rate cases are still cut, about one x hit in six. Their first
  tests come 7 to 12 core cycles after the allowing edge, 9 most often, which leaves too
  little of the 12 cycles for a search of three or four tests.
* The search still waits at its start for every hit of bins ``c - 1`` to ``c + 1`` in the
  write FIFOs. The quick check presents the last hits of ``c + 1`` one bunch inside the
  window, because the present late-hit window files no later hit, and there a lone search
  comes to its first test 7 or 8 core cycles after the allowing edge both before and after.
  Hits that arrive at the allowing edge itself were not measured.
* The lone-search case with TOLERANCE 8 still cuts 2 searches in one seed. These searches
  accept up to 16 pairs a test, and the builder's one pair a cycle holds them behind the
  searches before.
* The twelve runs of ``make bench`` pass on the final RTL (figures ``lone_triplet_cycles`` 9
  and ``triplets_per_bunch`` 4.000, as before), and so do the busy and reset runs at seeds 1
  to 10. The sector was synthesized only with the tried start rule still in (46,812 cells,
  8,443 registers against 45,152 and 8,126 before, the estimate still met by 0.02 ns), so
  the final RTL's cells and timing are not known until the next layout run.

After integration
-----------------

With the late-hit window mended as well (``runs/rtl_faults.rst``), the cut comes a bunch
later and the least LATENCY leaves every search 14 core cycles. The rate case at LATE_WINDOW
2 and LATENCY 7 then cut 2, 1, 2, 5, 7 and 4 of 120 x hits at seeds 1 to 6, against 20 to 28
above. The bench's ``rated_least_latency`` run draws it six times and fails, and stands in
``tb/pending``. Read at the sector's signals in one such draw, the tester ran 12 to 14 core
cycles behind the edge at which ``n`` reaches ``c + W + 2``, because jobs waited for the
search's two read slots of each frame while the writers took theirs, and the search of one bin
was cut one cycle before its last job.
