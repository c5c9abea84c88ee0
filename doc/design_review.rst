Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it. Every case below held against the plan as it then stood and
was fixed in the specification (``doc/plan.rst``, ``doc/interface.rst``)
before the RTL of the unit concerned was written. The last column names the
testbench run or flow step that shows the fix; the runs are listed in
``design.json`` and described in the README, and ``make review-check``
checks that each one named exists.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A derandomizer of one triplet per word needs a write and a read for every
       triplet. After one cycle of ``trk_ready`` low at the peak, output falls
       to half a triplet per cycle, the FIFO fills in about 510 cycles and
       every search stops.
     - high
     - Two 32-bit payloads per word, with bunch number and count in a flop FIFO
       of bunch markers, so one access per triplet sustains one per cycle. The
       search never waits for the output; a full derandomizer drops whole
       triplets and counts them.
     - bench run ``backpressure``
   * - R2
     - An x hit of bin b paired with u and v of bin b+1 is stamped b+1 but
       leaves in bin b's stream and is counted in frame b.
     - high
     - Each pair is tested in the search of its majority bunch, so a search
       emits triplets of one bunch only.
     - bench run ``split``, case "late x, u v in b+1"
   * - R3
     - The merge waited for the slowest sector's end marker after the pair
       test, so a lone triplet left about 18 cycles after its pair test.
     - high
     - First fixed by lock-step search; replaced by independent searches with
       a bunch-ordered merge (S3), where waiting for another sector only
       happens under contention.
     - bench run ``latency``
   * - R4
     - A mid-run ``bx_bcr`` put new bunches into bins holding unsearched old
       ones, misfiled late hits of the old numbering, and labelled frames from
       the counter instead of the bunch.
     - high
     - A free-running internal bunch index that ``bx_bcr`` never moves,
       filing by the newest numbering that puts the hit's age within the
       window, and a bunch-number record per bin.
     - bench run ``bcr``
   * - R5
     - ``bx_bcr`` captured in ``clk_bx`` cannot set the divider phase; a reload
       referenced to our own ``clk_bx`` stays one core cycle off.
     - high
     - ``bx_bcr`` is sampled in ``clk_core`` on the second edge after the
       trigger link's bunch edge, timed as a two-cycle multicycle from
       ``clk_bx``, and the divider is reloaded from there.
     - bench run ``align``
   * - R6
     - At the full link rate the offset table is read every cycle, so a table
       write that waits for a free cycle never happens.
     - medium
     - A table access takes the lane's next table cycle and that cycle's hit
       is dropped and counted.
     - bench run ``ring``
   * - R7
     - At ``SEARCH_WIDTH`` 32 the u and v reads fill every slot of the frame.
     - medium
     - Width 32 is not offered; only 16 is.
     - elaboration check in ``sector``
   * - R8
     - The x read sat in a write slot, and a bin could be searched while hits
       of it still waited in a write FIFO.
     - medium
     - Reads in slots 0 and 1, writes in 2 and 3; a bin is searched only when
       closed and with none of its hits queued.
     - bench run ``busy``
   * - R9
     - The first outline left the top at 22% utilization instead of 54%.
     - high
     - Strip widths and die follow from the synthesized area; the outline is
       set at RTL freeze.
     - utilization check, ``make utilization``
   * - R10
     - Four chains of at most 600 flops cannot hold a sector's flops.
     - medium
     - Chains sized from the flop count. The first synthesis gave 7,289 sector
       flops, so a sector has sixteen chains, and the top 64 sector chains and
       8 of its own.
     - chain-length check, ``make sector-check`` (in CI) and
       ``make matcher-check``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After ``rst_n`` alone our ``clk_bx`` may pulse at edge 2 of the trigger
       link's bunch, and a reload placing the next pulse on edge 4 gives a
       14.7 ns bunch period where 29.4 ns is timed. Before the first
       ``bx_bcr`` the hit ports may also be sampled one core cycle off.
     - high
     - The hit and bunch domains stay in reset until the first ``bx_bcr`` has
       aligned the divider. After that, a divided clock's next pulse falls on
       the first aligned edge at least one full period after its last pulse,
       so a reload only lengthens a period.
     - bench run ``align``; divider assertions in ``clock_root``
   * - S2
     - With ``trk_ready`` registered before use, the output flops act one
       cycle late and either offer an accepted triplet twice or lose one.
     - high
     - ``trk_ready`` is the load enable of the output flops and the skid
       buffer through one mux level; ``trk_valid`` and ``trk_data`` still come
       from flops.
     - bench run ``backpressure`` (ready toggling every cycle)
   * - S3
     - Lock-step search cannot keep up with four x hits per bunch: the busiest
       sector needs 12 cycles in a 4-cycle bunch while the others wait, and
       the start handshake adds idle cycles.
     - high
     - Each sector searches closed bins on its own, back to back; the merge
       keeps bunch order with the end markers.
     - bench run ``workload`` (``FIGURE triplets_per_bunch``)
   * - S4
     - u and v at bunch 20, fine 31, and x at bunch 21, fine 0: search 20
       never sees the x hit and search 21 never sees the u and v hits.
     - high
     - An x hit's second bunch bin is chosen by its fine time: the bin before
       for an early hit, the bin after for a late one. Each pair is still
       tested in its majority bunch's search.
     - bench run ``split``, case "x at b+1 fine 0, u v at b fine 31"
   * - S5
     - A beam spot with two x hits per bunch into one sector lets its search
       fall behind until new hits reuse a bin not yet searched, and frames
       fall due with incomplete counts.
     - high
     - A search deadline at LATENCY bunches, before the reuse of any bin that
       the search reads and before its frame; a cut search counts its
       untested x hits and still ends with its marker and final count.
     - bench run ``overload``
   * - S6
     - With x hits alternating between two position bins, the deferred tests
       need a third u and v read per x hit, and the frame gives two.
     - medium
     - A cache of u and v bucket pairs (eight entries) keeps the buckets that
       the next search needs again, so each x hit costs two u and two v reads.
     - bench run ``busy``

Found while building the first RTL
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With ``trip_ready`` registered on both sides of the sector's east port,
       a sector could send one entry every two cycles. At one triplet per
       bunch plus its end marker the port was full, and a bunch with a second
       triplet overflowed the sector's output FIFO.
     - high
     - ``trip_ready`` became a permission: the sector sends in every cycle in
       which its registered copy is 1, and the top lowers it while its capture
       buffer has fewer than three free entries.
     - bench run ``workload``
   * - F2
     - The triplet word carried its bunch's total count, so the output waited
       for all four end markers of a bunch before sending its first triplet.
       A lone triplet left 14 cycles after its pair test.
     - high
     - The word carries the triplet's index within its bunch, and the output
       sends a bunch's triplets while the merge still fills it.
     - bench run ``latency``
   * - F3
     - The least LATENCY of ``W + 3`` gave a search about 8 core cycles before
       its deadline, and its first pair test comes up to 8 cycles after its
       start, so every non-empty search was cut.
     - high
     - The least LATENCY is ``W + 5``, which leaves a search 16 core cycles
       from its first jobs and 12 from the start of its work on ``c + 1``.
     - bench runs ``overload`` and ``random``
   * - F4
     - With all four quadrants of every x hit occupied, one x hit per bunch
       uses every read and write slot of the u and v arrays and every test
       cycle, so a single lost cycle is never recovered and the searches fall
       behind until they are cut.
     - medium
     - Eight job buffers let the next searches' reads go out while the current
       one tests. A cache miss takes its entry at the lookup, and its u and v
       buckets each take the first slot that their own array offers, so a read
       slot with no read waiting goes to a write. The quadrants of the centre
       u bucket are tested together when their v hits fit in four slots, and
       those of the centre v bucket when their u hits do, the builder takes
       two accepted pairs a cycle, a test with several accepted pairs waits in
       a two-entry queue in the builder instead of stopping the search, and an
       end marker whose test accepted nothing rides with the pairs before it.
     - bench run ``busy``
   * - F5
     - (protocol model) A sector whose stream waits behind a later bin fills
       its output FIFO, and the next end marker finds no room. A lost marker
       stops the merge for good.
     - high
     - An end marker that finds no room waits in a counter and follows when
       an entry frees; triplets arriving meanwhile are dropped and counted. A
       marker is dropped only when more than 1,023 are waiting.
     - merge model (``make model``); bench run ``overload``
   * - F6
     - (protocol model) After reset the sector sees ``n = 14`` with its search
       at bin 0, so bins 1 to 11 look closed and are searched empty before any
       hit arrives.
     - high
     - A search plans its jobs only while ``(n - c) mod 16`` lies between
       ``W + 1`` and ``LATENCY - 1``, and its work on ``c + 1`` waits for
       ``W + 2``.
     - bin model (``make model``); bench run ``latency`` (first
       bunches)
   * - F7
     - (protocol model) A cut search counted only x hits of its own bin, so a
       neighbour's x hit whose one quadrant was not tested is neither tested
       nor counted.
     - low
     - None in the RTL; the specification states the gap in SEARCH_DROP.
     - listed as a weakness (``matcher_tb:search_drop_range``)
   * - F8
     - (protocol model) When the external number wraps from 1023 to 0 without
       a ``bx_bcr``, the test ``a <= E`` drops in-window late hits as
       OUT_OF_WINDOW.
     - medium
     - The test applies only until the numbering has wrapped since its rise.
     - bin model (``make model``); bench run ``random``
   * - F9
     - (by hand) With a late-hit window of 7 or 8, a u or v hit waiting in a
       full write FIFO can be written after its bin was cleared for reuse, and
       lands 16 bunches late.
     - medium
     - LATE_WINDOW is at most 5.
     - bench run ``ring``, case "late u and v of the window's last bunch"
   * - F10
     - (by hand) The merge can close a bin later than 16 bunches after it,
       when the bin's record has already been rewritten, and label its
       triplets with the wrong bunch number.
     - low
     - 32 bin records indexed by five bits of the internal index, a five-bit
       merge bin, and a count of the merge bin's age that cannot wrap. A
       merge whose bin is 30 or more bunches old forwards nothing and drops
       every head triplet of its bunch.
     - bench run ``workload``
   * - F11
     - Every end marker took a port cycle of its own, so the busiest sector's
       port carried its triplets plus one marker a bunch. With chance
       triplets at about three a bunch the port was full, and at some seeds
       of the ``busy`` run the output FIFO filled and dropped triplets.
     - high
     - An end marker leaves with the last triplet of its search
       (``trip_valid`` and ``trip_done`` together), and the port takes a lone
       marker behind a triplet in the same cycle as the triplet.
     - bench run ``busy``; ``make bench-seeds`` (seeds 1 to 10)
   * - F12
     - With four early x hits of 4 by 4 accepted pairs in bin ``c``, the
       search of ``c - 1`` fills the builder for 64 cycles. The cut of ``c``
       waited while the test register held the end marker of ``c - 1``, and
       then held the register with its own marker, so each later cut waited
       on the one before. Bin ``c + 2`` passed distance 12 uncut and its
       search ran a full turn of the bins late. The planner stalled behind
       it, and since a bin's count was cleared only when the planner reached
       the bin, the count of ``c - 1`` was reported again for the bunch 16
       later: 64 triplets counted that never existed.
     - high
     - A cut never waits. A marker that finds the end marker of an earlier
       search in the held test register is owed in a five-bit counter and
       enters the register ahead of any test once it is free. The count of a
       bin is cleared with its buckets when the bin is reused.
     - bench run ``overload`` (also ``+test=cut_backlog`` alone)
   * - F13
     - With ``LATENCY`` written from 12 to 5 after the alignment, the trigger
       count loaded its first frame only when the internal index equalled
       ``LATENCY + 4``, which the lowered value had already passed, so
       ``bx_frame`` stayed 0 for eight bunches whose counts were due.
     - medium
     - The first frame is loaded once the index reaches ``LATENCY + 4``, not
       only when it equals it.
     - bench run ``latency`` (also ``+test=latency_lowered`` alone)

Found against the laid-out design
---------------------------------

These are faults of the RTL that were shown on legal input after the first
layout. The rows keep the numbers of the list in which they were reported.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A2
     - One bunch of six accepted triplets in each sector, with every buffer
       empty, lost six of its 24 triplets to DERAND_DROP, because the merge
       counted its lag from the current bunch and the searches of a bunch
       start only ``LATE_WINDOW + 4`` bunches after it.
     - high
     - The merge's lag must count only what its searches allow, so that a
       burst that fits the sectors' output FIFOs always leaves.
     - bench run ``backpressure`` (also ``+test=merge_burst`` alone)
   * - A3
     - A sustained excess whose bunches each came from one sector was never
       dropped by the merge, which fell 32 bunches behind, so triplets left
       with the number of the bunch 32 later.
     - high
     - A lagging merge must bound its lag whatever the spread of the excess
       over the sectors, so every triplet leaves in bunch order with its own
       bunch's number.
     - bench run ``overload`` (also ``+test=merge_lag`` alone)
   * - A4
     - Under a flood with ``trk_ready`` low, DERAND_DROP counted one drop a
       cycle from a saturating count, went on rising after the last drop and
       left hundreds of counted triplets in no counter.
     - high
     - Every drop is counted in its own cycle, so that frames equal the
       triplets out plus TRIPLET_DROP and DERAND_DROP.
     - bench run ``overload`` (also ``+test=drop_count`` alone)
   * - A8
     - A realignment that skips the trigger link's edge 4 gave the bunch of
       the committed ``clk_bx`` pulse after the rise the old numbering's next
       number, so no bunch was numbered 0.
     - medium
     - The bunch that starts at the first bunch edge after the rise is
       external bunch 0, also when its pulse was committed before the rise
       was seen.
     - bench runs ``bcr`` and ``align`` (also ``+test=realign_numbering`` alone)
   * - A9
     - After ``rst_n`` alone, an own access that waited behind the open
       exchange of its buffer was launched over the next packet's bytes, and
       the core took a read as a write to TOLERANCE or SCALE_X.
     - high
     - A waiting access is launched only while its buffer still holds its
       packet.
     - bench run ``ring`` (also ``+test=ring_after_reset`` alone)
   * - A10
     - The held access and the read data were cleared asynchronously by the
       ring reset and the core reset while the other side could still capture
       them, so a reset near a capture edge could give a mix of two accesses.
     - high
     - Held access and read data do not change while the other side may
       capture them.
     - bench run ``reset`` (also ``+test=reset_mid_access`` alone) with ``make bench``, whose build binds
       the ring handshake probe
   * - G1
     - A hit word was aged against the bunch after the one that it was
       presented in, and word 1 of the second hit cycle against the bunch
       after that. A hit exactly LATE_WINDOW bunches late was dropped as
       OUT_OF_WINDOW, and at LATE_WINDOW 0 no hit was filed.
     - high
     - A hit is filed whenever its stamp's bunch is at most LATE_WINDOW
       bunches before the bunch in which the word is presented, for both
       words and both hit cycles.
     - bench run ``split`` (also ``+test=window`` alone, LATE_WINDOW 0 to 5)
   * - G2
     - With ``trip_ready`` held at 0 for 48 bunches, a sector with no hits
       owed more than 31 end markers, its five-bit counter wrapped and 32
       markers were lost with no gap in the bins.
     - medium
     - The sector keeps up to 1,023 waiting end markers, one a bunch while
       ``trip_ready`` stays 0, and drops a marker only beyond that count.
     - sector bench run "markers" in ``make bench``
   * - G3
     - One x hit a bunch in one sector with early and late x hits in random
       order cut searches at the default LATENCY. Lone late x hits whose u
       and v hits of ``c + 1`` came late in the window were cut at LATENCY
       ``W + 5``.
     - high
     - A search plans its jobs from its own bin's closure and only its work
       on ``c + 1`` waits for ``c + 1``, the pair test packs the u slots as it
       packs the v slots, and the builder takes two accepted pairs a cycle,
       so at the busiest rate the tester and the builder are busy about half
       the time. Hits anywhere in their window are the third review's S1.
     - bench runs ``busy`` and ``overload`` (the first also as ``+test=search_rate`` alone); ``+test=rated_default_latency``, ``+test=rated_least_latency``, ``+test=lone_frame`` and ``+test=lone_first_test`` in ``make bench``, the first two also in ``make bench-seeds``; the sector bench's rated run in ``make bench`` and ``make bench-seeds``; ``make bench-load``
   * - G4
     - At ``SEARCH_WIDTH`` 8 a lone x hit needs up to 8 core cycles to its
       first pair test and up to 8 of tests, more than the 12 that the least
       LATENCY leaves, and some lone x hits were cut.
     - medium
     - Width 8 is not offered.
     - ``make sector-width-check``; sector bench run "lone" in ``make bench``

Review of the search change
---------------------------

The search's reads, the cache and the arrays' access order were changed for
the busiest sector's load with hits anywhere in their window, and the changed
plan was reviewed against the requirements in the same way. S1 is the load
that started the change. S2 to S8 were found in the review; only S2 and the
wording of S3, S4, S7 and S8 needed a change to the plan, since the RTL already
held the others.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One x hit a bunch in one sector, strips anywhere in two position bins,
       every hit at a random hit cycle of its window: at the least LATENCY
       20 of 24 draws lost triplets, because every read followed its bin's
       last write, the search waited for u and v writes before planning, and
       reads and writes had fixed slots.
     - high
     - Cache entries copy later writes and pairs are read when their job is
       planned; jobs are tested once their bins' u and v hits are written;
       planning waits only for x hits; reads go ahead of writes that nothing
       waits for. At ``EDGE_WINDOW`` 8 the load needs 4.6 u array accesses a
       bunch against four and is not carried (``tb/pending``).
     - ``+test=spread_least_latency``, ``+test=spread_default_latency``, ``+test=spread_edge_least_latency`` and ``+test=spread_edge_default_latency`` in ``make bench``; the sector bench's spread and spread_edge runs
   * - S2
     - The access figures (3.7 and 4.6 accesses a bunch) did not follow from
       the plan: with x hits spread over all 16 position bins the same load
       needs 3.9 and 4.9.
     - medium
     - The plan names the load that the figures belong to, x hits
       alternating between two position bins as in the spread runs.
     - ``+test=spread_least_latency`` prints the figures for each draw
   * - S3
     - A u hit near a position edge takes two writes; if its pending count
       fell at the first, a test could miss the second.
     - high
     - None needed in the RTL: a hit counts until its last write, and the
       test's condition is held in a register. The plan says so.
     - ``+test=workload`` and ``+test=split`` (EDGE_WINDOW 8 and wider, with
       hits on position edges)
   * - S4
     - A write taken in the cycle of a lookup could be neither in the read
       nor in the copy, if the read's fill were taken at the lookup.
     - high
     - None needed in the RTL: the fill is the one that the array shows when
       the read is issued. The plan says so.
     - ``+test=spread_least_latency``
   * - S5
     - A read in flight could land in an entry that a cut search had freed
       and a later lookup had taken.
     - high
     - None needed: an entry whose read is on its way is never replaced. The
       plan says so.
     - None: no run cuts a search while a read of its entry is on its way;
       the scheduler's choice of entry leaves out entries in flight
   * - S6
     - A lone end marker could join a triplet that already carries the end
       marker of the search before.
     - high
     - None needed: a marker joins only a test or triplet that carries no end
       marker. The plan says so.
     - ``+test=pairless_cut``; sector bench run "markers" in ``make bench``
   * - S7
     - Jobs of early x hits of ``c + 1`` planned before closure would miss a
       position whose flag rises later.
     - medium
     - None needed: once ``c + 1`` is closed the planner plans a job for
       every position whose flag has risen, then its last job. The plan says
       so.
     - ``+test=lone_first_test``; ``+test=spread_least_latency``
   * - S8
     - A peak burst below four FIFO entries is not written within 16 core
       cycles while reads wait.
     - low
     - The plan states the bound as it holds: within 16 core cycles when no
       read waits, otherwise once the bin is one that the search waits for.
     - ``+test=busy``; ``+test=ring``

