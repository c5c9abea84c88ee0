Wolfville-TM protocol models
============================

The ordering rules of the block are checked in two Murphi models before
their RTL is trusted. ``model/merge.m`` follows the messages between the
sectors' triplet streams, the merge and the derandomizer. ``model/bins.m``
follows the bunch bins of one sector cycle by cycle, from the filing of a hit
at the top to the reuse of its bin. Both are explicit-state models run by
rumur, whose C output is compiled with ``-O2 -mcx16`` and run on two threads.
``make model`` builds and runs them (outside CI) and fails on any property or
on a run longer than twenty minutes. ``make model-selftest`` sets each wrong rule
in its own copy of a model and expects it to be caught with a given error. The
copies run on one thread, because on two the state count at the first error
changes from run to run.

Merge model
-----------

Each sector searches its bins in order and back to back. A search accepts
triplets, writes each into the sector's output FIFO when at least two entries
are free and drops it otherwise, and ends with an end marker. A bin opens one
bunch after its own, and its search is cut two bunches later. A bin whose
deadline passes before its search starts is cut as well and still sends its
marker. The merge takes one triplet of the current bin at a time, round robin
among the sectors whose stream head is such a triplet, takes the end markers of
the current bin, and closes the bin when every sector has given its marker.
It writes into a derandomizer that never waits and drops whole triplets. The
output side takes a triplet whenever one is ready, in any interleaving with
the rest.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - model
   * - sectors
     - 4
     - 2
   * - bins
     - 16, numbered modulo 16
     - 3, numbered absolutely
   * - sector output FIFO
     - 16
     - 3
   * - triplets per sector and bin
     - no limit
     - 1
   * - derandomizer
     - 512 triplets, 32 bunch markers
     - 2 triplets, 1 bunch marker

Every triplet carries a ghost fate (in a sector, dropped at the sector, in the
derandomizer, dropped there, delivered). The model checks:

* Triplets leave in non-decreasing bin order, under the bunch marker of their
  own bin, and each leaves once.
* Each drop counter equals the number of triplets with that fate, so a
  triplet is counted at one drop point only. A closed bunch's count equals
  the triplets stored for it.
* A FIFO entry is taken only from the head and only while its triplet is
  still in the sector. Free entries hold nothing.
* A stream head that the merge does not expect (an end marker of another bin,
  a triplet after its bin's marker) is an error.
* From every reachable state, a state is reachable in which every bin is
  closed and every triplet has left or been dropped.

Two triplets per sector and bin gave 26.6 million states and 11 minutes, so
the model keeps one. Collisions at the merge still occur, because both sectors
can offer a triplet of the same bin in one step.

Bin lifecycle model
-------------------

One step of this model is one core cycle, and four cycles make a bunch. Each
bucket array takes one access a cycle, a read for the search or a write. The
model keeps one position bin, an x plane and a u plane, where the u bucket
stands for the u and v pair that the cache holds. A hit is filed at the top
with an age of up to the late-hit window plus one, under the numbering in force
when it was taken, and reaches the sector's write FIFO within three bunch
edges. The last hits of a bin can therefore still be queued in the bunch in
which the bin closes, as in the RTL, where they reach the port registers in
that bunch. A u hit may need a second write for the neighbouring position.

The sector keeps the plan's deadline cut and the clear of bin
``(m + 2) mod BINS`` in the first cycle after ``n`` steps to ``m``. A search
takes the late x hit of ``c - 1``, the x hits of ``c`` and the early x hit of
``c + 1`` in turn. For each it reads the x bucket, looks up the pairs it needs
and tests once they have arrived and their buckets are final. The test lasts
one cycle or more, which stands for the pair tests and for the builder's
stall.

The search of ``c`` starts once the search of ``c - 1`` has ended, the
distance ``(n - c) mod BINS`` lies between LATE_WINDOW + 1 and LATENCY - 1,
and no x hit of ``c - 1`` or ``c`` is queued. u hits of those bins may still be
queued, and their buckets then count as filled. The upper pair of a late x hit
of ``c`` also counts as filled while ``c + 1`` is open. A pair that counts as
empty is skipped. The rest of the work on ``c + 1`` (the early x hit of
``c + 1`` and the end of the search) waits until the distance reaches
LATE_WINDOW + 2 and no x hit of ``c + 1`` is queued.

A pair is looked up as soon as its item is planned, whether or not u hits of
its bin are still queued. A test waits until no u hit of the bins of its pairs
is queued, and for a pair of ``c + 1`` until ``c + 1`` is closed. A writer wins
the array a cycle before the array takes the write, and the hit stops counting
as queued in that cycle, so the test also waits while the array takes a write
of one of those bins. Every gate but the one on queued x hits of ``c - 1`` has
a constant that removes it for the self-test.

The cache has three entries, each tagged with a bin. A miss takes a free
entry, or else any entry that the item does not use and whose read has
landed, and clears it. When the bucket holds no hit at that moment, the entry
has landed at once and no read goes out (rule SKIP_EMPTY_READS), or the bucket
is read all the same (choice read_empty), as the RTL reads an empty bucket of a
bin other than the planner's and the two beside it. Otherwise the read goes out in a cycle that the u array gives to
the search and lands one to three cycles later, with the hit only if the fill
count that it saw includes it. Every u write that the array takes into a
bucket held by an entry is copied into the entry at the end of that cycle, so
an entry ends up equal to its bucket. The plan keeps an entry valid until its
bin is cleared, while the model drops, at the start of the search of ``c``,
every entry whose bin is neither ``c - 1`` nor ``c``. No later search reads
such a bin before it is cleared.

The RTL gives a waiting read the array ahead of a write, except for hits of the
tester's bin and the bin below it, hits of the bin above it unless the read is
for a job of the tester's search, hits of bins two bunches short
of their deadline, x hits of the planner's bins, and in two slots of the frame while the
write FIFO holds four hits or more. The model has no frame and no fixed order.
When the search and the x writer want the array in a cycle, either may have it,
and the search's reads run out within a few cycles. While a search runs, the u
writer may skip any cycle, leaving the array to a read or idle, unless a queued
u hit belongs to a bin past its deadline. These waits stand for the reads of
later jobs and for hits ahead in a deeper FIFO. Without them the u FIFO drains
before any read lands, and no test could find a u hit still queued. The RTL's
reads land after exactly three cycles. With three in the model no test of a
pair of ``c + 1`` comes before ``c + 1`` closes, so the model lets a read land
earlier to check that gate.

The top keeps the internal bunch index, which ``bx_bcr`` never moves, and an
abstract external number: its value while it is at most LATE_WINDOW, and
whether it is larger. A ``bx_bcr`` rise and a wrap of the external number
modulo 1024 are events at bunch edges.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - model
   * - bins
     - 16
     - 8
   * - LATE_WINDOW
     - 0 to 8
     - 1
   * - LATENCY
     - LATE_WINDOW + 3 to 12
     - 4 (LATE_WINDOW + 3 to BINS - 4)
   * - positions, planes
     - 16, x, u and v
     - 1, x and u
   * - bucket, write FIFO
     - 4 hits, 8 entries
     - 1 hit, 2 entries
   * - pair cache
     - 6 entries
     - 3 entries
   * - pair read to landing
     - 3 cycles
     - 1 to 3 cycles
   * - hits alive at once
     -
     - 2

With LATENCY at BINS - 4 the deadline keeps the plan's margin of one bunch
before the reuse of bin ``c - 1``. The model checks:

* An x bucket is never written after a search that reads it has started, and
  no bucket is written by a hit of an older bunch than the one its bin holds.
  For ``c + 1`` the x read starts with the search's work on that bin.
* A u bucket is never written after a test of its pair, nor after the search
  skipped the pair as empty.
* A cache hit returns data of the bunch that the bin holds. At the test each
  entry equals its bucket, with every write that the bucket received and no
  hit that it lacks.
* Every x hit is tested in the searches of its own bin and of its second bin,
  or counted in SEARCH_DROP, before its bin is reused.
* A hit within the late-hit window is filed in the bin of its bunch, and an
  older one is dropped.
* A running search is always before its deadline, which comes before both the
  bin reuse and the trigger frame. No bin is reused while a search that reads
  it is still to come.
* From every reachable state the search can catch up, so that it waits only
  for the next bin to close.

Three live hits gave more than 29 million states without finishing in five
minutes, so the model keeps two. With the u writer waiting between searches as
well, the model reached 6,165,856 states in 261 s, too close to the five minutes that were then the limit, so
it waits only while a search runs. Four cache entries gave the same states as
three, so the fourth was never used.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time (2 threads)
     - result
   * - ``merge.m``
     - 176,418
     - 3 s
     - pass
   * - ``bins.m``
     - 5,301,551
     - 596 s, beside a layout run on the same machine (5,265,218 states in 217 s before the
       rule SKIP_EMPTY_READS and its choice read_empty)
     - pass

Both pass with the rule fixes below. Each wrong rule of the self-test is
caught, and on one thread each copy stops at the same state count on every
run:

.. list-table::
   :header-rows: 1

   * - model, constant
     - wrong rule
     - reported
     - states
   * - ``merge.m``, MARKER_ROOM false
     - the plan's end-marker rule
     - end marker finds its output FIFO full
     - 399
   * - ``merge.m``, CLOSE_ON_FIRST_MARKER true
     - the bin closes at the first end marker
     - merge sees only expected stream heads
     - 181
   * - ``bins.m``, WINDOW_COMPARE false
     - the plan's closed-bin compare
     - running search is before its deadline
     - 68
   * - ``bins.m``, COUNT_SIDE_TESTS false
     - the plan's cut count
     - x hit neither searched nor counted as dropped
     - 327,646
   * - ``bins.m``, YOUNG_NUMBERING_ONLY false
     - the plan's filing rule
     - hit inside the late-hit window dropped
     - 4,149
   * - ``bins.m``, INVALIDATE_CACHE false
     - the cache is never invalidated
     - cache hit returns data of another bunch
     - 2,414,293
   * - ``bins.m``, START_WAITS_FOR_X_HITS false
     - the search of ``c`` starts while an x hit of ``c`` is queued
     - bucket written after a search that reads it started
     - 23,539
   * - ``bins.m``, ABOVE_WAITS_FOR_CLOSE false
     - the work on ``c + 1`` does not wait for ``c + 1`` to close
     - bucket written after a search that reads it started
     - 33,451
   * - ``bins.m``, ABOVE_WAITS_FOR_X_HITS false
     - the work on ``c + 1`` starts while an x hit of ``c + 1`` is queued
     - bucket written after a search that reads it started
     - 62,446
   * - ``bins.m``, SEARCH_WAITS_FOR_ABOVE false
     - the search ends without waiting for the work on ``c + 1``
     - x hit neither searched nor counted as dropped
     - 507,924
   * - ``bins.m``, QUEUED_COUNTS_AS_FILLED false
     - a u bucket counts as empty while its hits are queued or ``c + 1`` is open
     - u bucket written after its pair was tested or skipped
     - 36,882
   * - ``bins.m``, TEST_WAITS_FOR_U_HITS false
     - a pair is tested while a u hit of its bin is queued
     - u bucket written after its pair was tested or skipped
     - 69,896
   * - ``bins.m``, TEST_WAITS_FOR_COPY false
     - a pair is tested while the array takes a write of its bin
     - cache hit misses a later write
     - 85,224
   * - ``bins.m``, TEST_WAITS_FOR_CLOSE false
     - a pair of ``c + 1`` is tested before ``c + 1`` closes
     - u bucket written after its pair was tested or skipped
     - 58,258
   * - ``bins.m``, COPY_WRITES_INTO_ENTRIES false
     - writes are not copied into the entries
     - cache hit misses a later write
     - 85,148
   * - ``bins.m``, LAND_BELOW_FILL false
     - a read lands the bucket as it saw it, over later copies
     - cache hit misses a later write
     - 85,243
   * - ``bins.m``, CLEAR_ON_ALLOCATE false
     - an entry keeps its old contents when it is taken
     - cache entry holds a hit that its bucket lacks
     - 1,497,515
   * - ``bins.m``, SKIP_BY_FILL false
     - a bucket with no hit queued is skipped, whatever its fill
     - cache hit misses a later write
     - 45,860

The self-test took about 620 s beside a layout run, 273 s of it in the INVALIDATE_CACHE copy and 174 s in the CLEAR_ON_ALLOCATE copy. A search of ``c`` that starts only at
distance LATE_WINDOW + 2, as its work on ``c + 1`` does, also passes with
4,073,260 states. The earlier start gains a bunch for the search and is not
needed for correctness.

Faults in the plan's rules
--------------------------

Four of the plan's rules fail. Each model runs the fix proposed here, and the
plan's rule stays selectable by its constant.

End marker without room
~~~~~~~~~~~~~~~~~~~~~~~

A triplet needs two free entries, so that the end marker of the same search
always fits. The next search's marker does not, because nothing is read from
a sector whose stream head belongs to a later bin. In the shortest trace
sector 1 cuts bin 0 before its search (marker 0), accepts a triplet of bin 1
while two entries are free, puts the marker of bin 1 into the last entry and
ends an empty search of bin 2, whose marker finds the FIFO full.

At full size the merge is held at bin ``c`` by a slow sector. For a testbench
case we take LATE_WINDOW 2 and LATENCY 12. Sector 1 gets about eight x hits of
bunch ``c`` with all four quadrants occupied, so that its search of ``c`` runs
past ``n = c + 10``. Sector 0 gets one x hit of bunch ``c + 1`` with four u and
four v hits in its bucket pair and TOLERANCE 63, which gives 16 accepted pairs,
and no hits in bunch ``c + 2``. Sector 0 then holds 15 triplets and the end
marker of ``c + 1``, and its end marker of ``c + 2`` has no entry while the
merge still waits for sector 1. A lost marker stops the merge for good.

Proposed rule: a search starts only when its output FIFO has a free entry, and
a bin cut before its search writes its end marker when an entry is free. The
sector does not start a later search while a marker is owed. The model uses
absolute bin numbers here, so the RTL must keep the bin pointer of a waiting
sector from drifting 16 bins behind ``n``, for example by stepping it at each
deadline edge and counting the owed markers.

Closed-bin compare after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan calls bin ``b`` closed when ``(n - b) mod 16 >= W + 1``. After reset
``n`` is ``(I - 2) mod 16 = 14`` and the search pointer is 0, so bins 0 to 11
look closed (W = 2). The sector runs empty searches of bins 0 to 10 in the
first cycles, sends their end markers and never searches the hits of the
first bunches. The model shows the same at its size: after reset ``n`` is 6,
bin 0 looks closed, and the search of bin 0 starts on an x hit of bunch 0 at
distance 6, past its deadline. Only a reset
value of ``n`` from ``c`` to ``c + W`` avoids it, and ``n = (I - 2) mod 16``
does not give one.
Testbench case: a single triplet in internal bunch 0 or 1 after alignment must
reach ``trk_data`` and ``bx_frame``.

Proposed rule: the search of ``c`` may start only while ``(n - c) mod 16`` is
in ``[W + 1, LATENCY - 1]``, its work on ``c + 1`` waits until the distance is
at least ``W + 2``, and the cut comes when it equals LATENCY.

SEARCH_DROP misses the tests of neighbouring bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cut counts the remaining x hits of ``c``. The search of ``c`` also tests the
late x hits of ``c - 1`` and the early x hits of ``c + 1`` against the centre
buckets, and a cut before those tests counts nothing. In the model a late x
hit of bunch 0 is tested in the search of bin 0. The search of bin 1 starts at
``n = 4`` with its (1, 1) quadrant, stalls in the builder until ``n`` reaches 5
and is cut. The quadrant is neither tested nor counted when bin 0 is reused.
Testbench case: a late x hit of bunch ``c`` at position 15, with u and v hits of
bunch ``c + 1`` at that position, and enough x hits of ``c + 1`` at lower
positions that the search of ``c + 1`` is cut before position 15. SEARCH_DROP
must count it.

Proposed rule: a cut counts every x hit whose test in the cut search was not
done, including those of ``c - 1`` and ``c + 1``. An x hit cut in two searches
is then counted twice, which matches the interface's wording of SEARCH_DROP
as x hits whose tests were cut short.

Late hits across the wrap of the external number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filing rule takes a hit under the new numbering only if ``a <= E``. Stamps
are modulo 1024, so ``E`` also passes from 1023 to 0 without any ``bx_bcr``. In
the following W bunches a hit with age ``a`` from 1 to W and ``a > E`` fails
the test, the old numbering is not kept, and the hit is dropped as
OUT_OF_WINDOW. Testbench case: run until the external number passes 1023 with
no ``bx_bcr`` and send late hits of bunch 1023 while ``E`` is 0 or 1.

Proposed rule: the ``a <= E`` test applies only in the W + 1 bunches after a
rise, while the old numbering is kept or, after the first rise, while older
stamps come from before alignment.

Found by analysis
-----------------

Two more faults need sizes that the models cannot reach. We give their
figures here, with no fix modelled; the specification took both up (review
F9 and F10).

* Late write into a reused bin. A u or v hit needs up to two writes, and the
  writers get one write every two cycles, so a hit at the tail of a full
  eight-entry write FIFO waits up to 32 cycles (8 bunches). A hit of bin ``s``
  filed at age W enters the FIFO by ``n = s + W`` and can be written as late as
  ``n = s + W + 7``. Bin ``s`` is cleared when ``n`` steps to ``s + 14``, so a
  LATE_WINDOW of 7 or 8 lets a hit of bunch ``s`` land in bunch ``s + 16``. We
  propose limiting LATE_WINDOW to 6. At the model's size this would need a
  write FIFO half as deep as the bin count.
* Stale bunch number at the merge. At the deadline of ``c`` each sector's
  FIFO can still hold 15 triplets of ``c``, so the merge may need 60 cycles
  after the last end marker of ``c`` (internal bunch ``c + LATENCY + 2``) and
  closes ``c`` as late as about ``c + LATENCY + 17``. The bin record of ``c`` is
  rewritten at ``c + 16``, even at the smallest LATENCY of 3. We propose a
  32-entry bin record indexed by ``I[4:0]``, with the merge counting its bin in
  five bits, which covers a lag of up to 31 bunches.

Decisions taken
---------------

The plan leaves these open. The models assume them and the RTL must follow:

* A bunch's triplets leave the derandomizer only after the merge has closed
  the bunch, because their count field is known only then. A lone triplet
  therefore waits for all four end markers of its bin.
* A bunch marker is allocated by the first triplet of the bunch that is
  stored. A triplet dropped for lack of payload room allocates none. Once a
  bunch is dropped whole, its later triplets are dropped even if a marker
  entry frees up.
* A bin whose deadline passes before its search starts is cut in the same
  way as a running search.
* A hit counts as queued until its writer wins the array for its last write.
  The model writes an x hit in that cycle. A u hit's fill count is raised in
  that cycle, and the array and the cache entries take the hit in the next.
* The x read and a pair read can go out in the same cycle, since they use
  different arrays.
* Early x hits of internal bunch 0 have no lower quadrant.
* ``bx_bcr`` rises are at least W + 2 bunches apart, and the old number of the
  bunch after a rise is more than W away from a multiple of 1024. Otherwise
  an old stamp equals a new one within the window and the hit is filed as new.

What the models leave out
-------------------------

* The merge model numbers bins absolutely, so neither the 4-bit bin tag nor
  the drift of a waiting sector's pointer is checked. Its merge takes steps in
  any interleaving with time, so it checks no lag bound.
* More than one triplet per sector and bin, and more than two sectors.
* In the bin model, more than one position, the v plane as its own array, two
  hits per ``clk_hit`` edge, more than one hit per bucket, and more than two
  hits alive at once.
* The pair tests, the builder and the output FIFO are one stall of any length.
* In the bin model a search starts only after the previous one has ended its
  tests, and it plans and looks up the pairs of one item at a time, so no
  lookup runs ahead of the item under test.
* The RTL's write priorities, which the bin model replaces by any order, and
  u writes that wait while no search runs.
* The v half of a pair as its own read, landing apart from the u half.
* Register and ring traffic, resets after the first, counter saturation and
  the output's skid buffer.
