Wolfville-TM protocol models
============================

The ordering rules of the block are checked in two Murphi models before
their RTL is trusted. ``model/merge.m`` follows the messages between the
sectors' triplet streams, the merge and the derandomizer. ``model/bins.m``
follows the bunch bins of one sector cycle by cycle, from the filing of a hit
at the top to the reuse of its bin. Both are explicit-state models run by
rumur, whose C output is compiled with ``-O2 -mcx16`` and run on two threads.
``make model`` builds and runs them (outside CI) and fails on any property or
on a run longer than five minutes. ``make model-selftest`` sets each wrong rule
in its own copy of a model and expects it to be caught with a given error. The
copies run on one thread, because on two the first error found can change from
run to run.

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

One step of this model is one core cycle, and four cycles make a bunch and an
access frame. The search reads in slots 0 and 1 and the writers write in slots
2 and 3. The model keeps one position bin, an x plane and a u plane, where the
u bucket stands for the u and v pair that the cache holds. A hit is filed at
the top with an age of up to the late-hit window plus one, under the numbering
in force when it was taken, and reaches the sector's write FIFO within three
bunch edges. The last hits of a bin can therefore still be queued in the bunch
in which the bin closes, as in the RTL, where they reach the port registers in
that bunch. A u hit may need a second write for the neighbouring position.

The sector keeps the plan's rules: the search start condition, the deadline
cut, the clear of bin ``(m + 2) mod BINS`` in the first cycle after ``n`` steps
to ``m``, and the u/v pair cache at a reduced size. A search reads the late x
hit of ``c - 1``, the x hits of ``c`` and the early x hit of ``c + 1`` in turn,
reads each pair it needs that is not cached, and then tests for one cycle or
more, which stands for the pair tests and for the builder's stall.

The cache has four entries, each tagged with a bin. The plan keeps an entry
valid until its bin is cleared, while the model drops, at the start of the
search of ``c``, every entry whose bin is neither ``c - 1`` nor ``c``. No later
search reads such a bin before it is cleared. Cache replacement picks every
possible victim.

The search of ``c`` starts once the search of ``c - 1`` has ended, the
distance ``(n - c) mod BINS`` lies between LATE_WINDOW + 1 and LATENCY - 1,
and no hit of ``c - 1`` or ``c`` is queued. Its work on ``c + 1`` (the early x
hit of ``c + 1``, the read of the upper pair of a late x hit of ``c``, and the
end of the search) waits until the distance reaches LATE_WINDOW + 2 and no x
hit of ``c + 1`` is queued. The upper pair is read only once no u hit of
``c + 1`` is queued either. Until then its u bucket counts as filled, and the
read finds the true fill. Every gate but the one on queued hits of ``c - 1``
has a constant that removes it for the self-test.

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
     - 8 entries
     - 4 entries
   * - hits alive at once
     -
     - 2

With LATENCY at BINS - 4 the deadline keeps the plan's margin of one bunch
before the reuse of bin ``c - 1``. The model checks:

* A bucket is never written after a search that reads it has started, nor by
  a hit of an older bunch than the one its bin holds. For ``c + 1`` the read
  starts with the search's work on that bin. For the u bucket of ``c + 1`` it
  starts once the bucket's fill is final or the search skips the upper pair.
* A cache hit returns data of the bunch that the bin holds, with every write
  that the bin received.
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
minutes, so the model keeps two.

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
     - 4 s
     - pass
   * - ``bins.m``
     - 3,451,119
     - 57 s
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
     - bucket written after a search that reads it started
     - 147
   * - ``bins.m``, COUNT_SIDE_TESTS false
     - the plan's cut count
     - x hit neither searched nor counted as dropped
     - 261,951
   * - ``bins.m``, YOUNG_NUMBERING_ONLY false
     - the plan's filing rule
     - hit inside the late-hit window dropped
     - 3,299
   * - ``bins.m``, INVALIDATE_CACHE false
     - the cache is never invalidated
     - cache hit returns data of another bunch
     - 2,377,720
   * - ``bins.m``, START_WAITS_FOR_OWN_HITS false
     - the search of ``c`` starts while a hit of ``c`` is queued
     - bucket written after a search that reads it started
     - 33,256
   * - ``bins.m``, ABOVE_WAITS_FOR_CLOSE false
     - the work on ``c + 1`` does not wait for ``c + 1`` to close
     - bucket written after a search that reads it started
     - 36,073
   * - ``bins.m``, ABOVE_WAITS_FOR_X_HITS false
     - the work on ``c + 1`` starts while an x hit of ``c + 1`` is queued
     - bucket written after a search that reads it started
     - 72,065
   * - ``bins.m``, LOOKUP_WAITS_FOR_U_HITS false
     - a pair of ``c + 1`` is looked up while a u hit of ``c + 1`` is queued
     - cache hit misses a later write
     - 123,388
   * - ``bins.m``, ABOVE_FILLED_UNTIL_FINAL false
     - the upper pair is skipped while a u hit of ``c + 1`` is queued
     - bucket written after a search that reads it started
     - 47,727
   * - ``bins.m``, SEARCH_WAITS_FOR_ABOVE false
     - the search ends without waiting for the work on ``c + 1``
     - x hit neither searched nor counted as dropped
     - 416,939

The self-test takes about 100 s, 40 s of it in the INVALIDATE_CACHE copy. A
search of ``c`` that starts only at distance LATE_WINDOW + 2, as its work on
``c + 1`` does, also passes with 2,723,228 states. The earlier start gains a
bunch for the search and is not needed for correctness.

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
first bunches. The model shows the same at its size: an x hit of bunch 0 is
written into bin 0 after the searches of bins 0 and 1 have started. Only a reset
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
* A hit taken from the write FIFO but not yet written still counts as queued
  for the search start condition. The model writes a hit in the cycle that it
  leaves the FIFO.
* The x read and a pair read share a read slot, since they use different
  arrays.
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
  tests.
* Register and ring traffic, resets after the first, counter saturation and
  the output's skid buffer.
