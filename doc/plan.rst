Wolfville-TM plan
=================

Wolfville-TM finds x-u-v hit triplets in one small-angle silicon-strip
station. The station has an x plane and two stereo planes (u and v, at plus and
minus a small angle), each of 2,048 strips. Three link deframers deliver hits
at up to two 32-bit words per plane per ``clk_hit`` cycle. We correct each
hit's time, file it by bunch and position into bucket SRAMs in one of four
sector partitions, and, once a bunch can no longer receive late hits, test
every x hit against the u and v hits near it. Accepted triplets leave in bunch
order toward the track-fit block, and a per-bunch triplet count goes to the
trigger link.

The block is built in IHP SG13G2 at 136 MHz as two hard levels: the top
``matcher`` and four instances of the partition ``sector``. Ports, packet and
register formats are in ``doc/interface.rst``; this document gives the
behaviour, the clocking, the memories and the floorplan.

Data flow
---------

#. Hit input registers the three planes' words at ``clk_hit``.
#. The lane serializer turns each plane's two words per ``clk_hit`` cycle into
   one word per core cycle.
#. Time correction, one lane per plane, subtracts the strip's offset (256x48
   SRAM, eight 6-bit offsets a word) and the walk correction (64 entries in
   flops) from the hit's time.
#. Bunch numbering files the hit into an internal bunch bin, or drops it.
#. Dispatch sends x hits to the sector that owns the strip and u and v hits to
   every sector whose window they reach, two hits per plane per ``clk_hit``
   cycle on three broadcast buses.
#. In each sector the bucket writers store the hits; the search tests pairs
   once a bin is closed; the triplet builder forms triplets; the sector counts
   them per bunch.
#. The merge takes the four sectors' streams in bunch order into the
   derandomizer (256x64 SRAM); the track-fit output sends them on
   ``trk_data``.
#. Trigger count sums the four sectors' per-bunch counts into ``bx_frame``.

Clocking
--------

``clk_core`` enters at the west edge and reaches the clock root beside its
pin. There it passes through three identical scan-enabled clock gates
(``sg13g2_slgcp_1``): one always enabled, whose output is the core clock of
every register, and two whose enables come from a 2-bit divider counter and
give ``clk_hit`` (every second edge) and ``clk_bx`` (every fourth edge, and
every edge while the core domain is in reset). All
three branches start with one gate delay at the same point, and the divided
clocks are declared as generated clocks on the gate outputs with ``-edges``,
so that each divided edge is a ``clk_core`` edge and every path among the
three clocks is timed as a single-cycle path of the faster clock. A clock mux
selects ``clk_core`` in place of ``clk_ring`` in scan mode.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup / hold uncertainty (ns)
     - registers
   * - ``clk_core``
     - 7.35
     - 0.221 / 0.05
     - most of the block
   * - ``clk_hit``
     - 14.70
     - 0.441 / 0.05
     - hit input, lane serializer input, sector hit capture
   * - ``clk_bx``
     - 29.40
     - 0.882 / 0.05
     - bunch counters, sector counts, trigger count
   * - ``clk_ring``
     - 100
     - 3.0 / 0.05
     - ring node
   * - ``clk_scan``
     - 40
     - 1.2 / 0.05
     - every register in scan shift

Divider alignment
~~~~~~~~~~~~~~~~~

The trigger link changes ``bx_bcr`` exactly 40% into a bunch (11.76 ns after
its bunch edge, earliest and latest). Numbering core edges from that bunch
edge as 0, the change lies between edges 1 (7.35 ns) and 2 (14.70 ns), so a
``clk_core`` register samples the rise on edge 2 whatever our own phase is.
The path is timed from ``clk_bx`` as a two-cycle setup multicycle (2.94 ns of
slack before uncertainty at the port's 40% budget). From edge 2 the divider
knows the trigger link's phase: its next bunch edge is edge 4.

Pulses at edges 2 and 3 are already committed when the rise is seen, because a
clock gate's enable is registered one edge ahead. The divider then places each
divided clock's next pulse on the first edge of the new phase (``4k`` for
``clk_bx``, ``2k`` for ``clk_hit``) that lies at least one full divided period
after that clock's previous pulse. A reload therefore only lengthens a divided
period. For example, with the previous ``clk_bx`` pulse at edge 2, edge 4 is
skipped and the next pulse is at edge 8; that one bunch period is 6 core cycles
long.

Before the first rise after ``rst_n``, the divider phase is whatever the reset
release left, and the hit input ports would be sampled at an unknown phase
relative to the deframers. The hit and bunch domains are therefore held in
reset until the divider has been aligned by the first rise. That first
alignment is the one exception to the rule above: it puts the next pulses on
edge 4 even when that shortens one divided period, because every register of
those domains is still in reset. The first pulse of ``clk_bx`` after it, on the
trigger link's bunch edge, starts internal bunch 0 and external bunch 0.

A later rise whose realignment skips the trigger link's edge 4 puts our next
``clk_bx`` pulse on edge 8, which starts the trigger link's bunch 1. Our bunch
that runs through edge 4 (begun by a pulse on edge 1, 2 or 3) then spans the
trigger link's bunch 0 and becomes external bunch 0. The bunch counter's
numbers are registers of the core clock, stepped on ``clk_bx`` edges, so they
take the new numbering on edge 4 whether or not a pulse falls there, and the
pulse on edge 8 steps them to bunch 1.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each of ``clk_core``, ``clk_hit`` and ``clk_bx`` at the clock
root. The hit and bunch releases also wait for alignment. The synchronized
resets reach the sectors as ``rst_core_n``, ``rst_hit_n`` and ``rst_bx_n``.
``ring_rst_n`` has its own synchronizer in ``clk_ring``.

The core reset reaches about 4,500 registers of the top and the four sectors,
over the whole die. It is therefore distributed through 17 release
registers: one for each plane's input and correction lane with its offset
table, one for each plane's filing and one for its dispatch bus, one for each
sector, and one each for the merge, the derandomizer, the output and the
register access. Each is placed at the middle of its loads' span, so that its
farthest load is as near as the region allows, drives its region through a
tree of buffers, is cleared by ``rst_n`` itself and loads the synchronizer's
output, so it enters reset with ``rst_n`` and leaves
it one core cycle after the synchronizer. It is cleared by ``rst_n`` rather
than by the synchronizer's output because a simulation without delays that
starts with that output already low never sees it fall, and the regions would
then start out of reset. Only the clock root and the bunch
counter take the synchronizer's output directly. A single net from the clock
root to every reset pin needed about 30 buffers in series and missed the
sectors' reset inputs by up to 1.4 ns.

While ``rst_core_n`` is low, the enables of the ``clk_hit`` and ``clk_bx``
gates are forced on, so both divided clocks run at the core rate, and
``rst_hit_n`` and ``rst_bx_n`` are held low with it: each is the AND of its
own release flop and ``rst_core_n``. Every register of the hit and bunch
domains therefore has its reset low from the moment ``rst_n`` asserts, and sees
clock edges while it is low. Silicon needs neither, but a simulation without
delays that starts from a random state does. There a register whose reset net
starts low never sees that net fall, so only a clock edge clears it, and a
release flop that starts high would let its domain take its first edge out of
reset. No data path changes, because the hit and bunch domains stay in reset
until after the first alignment.

The minimum assertion of both resets is 300 ns, three ``clk_ring`` periods.
The ring handshake is the slowest thing that a reset must clear: its request
and acknowledge each pass a two-flop synchronizer in the other clock, and
after a reset of one side the other side must see the reset side's idle level
before the next request, which takes at most two edges of the slower clock
plus one for the edge that starts it.

Top-level units
---------------

Hit input and lane serializer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west pins are registered at ``clk_hit``. For each plane, the valid words of
one ``clk_hit`` cycle enter a four-entry FIFO in the core domain, word 0 first,
and one word a core cycle leaves toward time correction. Two words per
``clk_hit`` cycle is exactly one per core cycle, so the FIFO never overflows.

Time correction
~~~~~~~~~~~~~~~

Each lane reads the offset table word ``strip[10:3]`` and selects offset
``strip[2:0]``. The SRAM output goes straight into a register. The walk
correction is ``WALK[tot]``. The corrected time, in fine-time units, is

``t = {stamp, fine} - offset - walk`` (15 bits, modulo 2^15)

and its bits 14:5 and 4:0 are the corrected stamp and fine time. Offset 63
masks the strip: the hit is dropped and counted in MASKED.

A ring access to an offset table takes the lane's next table cycle. The hit
that would have used it is dropped and counted in TABLE_DROP, so a table write
never waits for a free cycle, even at the full link rate where the table is
read in every core cycle. CONTROL's clear takes 256 consecutive table cycles
in all three lanes at once.

Bunch numbering
~~~~~~~~~~~~~~~

The block keeps an internal bunch index ``I`` that counts ``clk_bx`` pulses
from the first aligned bunch and that ``bx_bcr`` never moves. Its low four bits
name the bunch bin of the current bunch. It also keeps the external bunch
number ``E`` (10 bits), which counts bunches of the trigger link's numbering
and is set by each ``bx_bcr`` rise so that the new numbering's bunch 0 is the
bunch after the rise. For a window after each rise it keeps ``E_old``, the
number that the old numbering would give now.

Let ``W`` be LATE_WINDOW and ``s`` the corrected stamp. A hit is judged by
the numbering state of the bunch in which its word was presented at the pins
(the two ``clk_hit`` cycles that begin within a bunch belong to it), and
``I``, ``E``, ``E_old`` and the flags below are those of that bunch. The
hit's age in the new numbering is ``a = (E - s) mod 1024`` and in the old one
``a_old = (E_old - s) mod 1024``.

* If ``a <= W``, and either ``a <= E`` or the new numbering has wrapped from
  1023 to 0 since it began, the hit belongs to the new numbering and is filed
  in bin ``(I - a) mod 16``. The test ``a <= E`` only separates the two
  numberings in the first bunches after a rise; after a wrap without a rise,
  a late hit from before the wrap has ``a > E`` and still belongs to the new
  numbering.
* Otherwise, if the old numbering is still kept, ``a_old <= W`` and
  ``a_old > E``, the hit belongs to the old numbering and is filed in bin
  ``(I - a_old) mod 16``.
* Otherwise the hit is dropped and counted in OUT_OF_WINDOW.

A word reaches the filing stage 5 (word 0) or 6 (word 1) core cycles after
the ``clk_hit`` edge that takes it, up to two bunches after the bunch in which
it was presented. The pin register therefore takes the low two bits of ``I``
with the words, and they travel with each word through the serializer and
time correction. Each lane counts ``I`` itself, from the bunch counter's reset
and ``clk_bx`` edges, and keeps its own copy of ``E``, ``E_old`` and the
numbering flags, loaded in every core cycle, because the counter stands at the
east edge beside the bin records. It also keeps the copies of the
two bunches before, and the difference of the two index bits picks the set
that a word is judged by.

The old numbering is kept for ``W + 1`` bunches from the new numbering's bunch
0 and is not kept after the first rise following ``rst_n``. Each bunch bin
records the external number of the bunch that it holds, written at the
``clk_bx`` edge that ends the bunch, so that a bunch renumbered on a skipped
edge 4 records its new number. The merge and the trigger count take the bunch
number from that record, so a frame or triplet of a bunch filed under the old
numbering carries the old number.

Dispatch
~~~~~~~~

An x hit goes to sector ``strip[10:9]``. A u hit goes to every sector ``k``
with ``U_LOW k <= strip <= U_HIGH k``, and v alike. Each plane's bus carries
two corrected hits per ``clk_hit`` cycle, with a pair of valid bits for each
sector, and has no register of its own. Word 0 comes from its holding register
and word 1 straight from the filing register. The sectors' port registers take
both at the ``clk_hit`` edge that ends the second core cycle, one core period
after word 1 was filed. The bus crosses the whole block within that period.
The sector's constraints give the top 4.6 ns of it and keep about 2.1 ns inside
the sector for its port registers.

The top drives ``bx_number = (I - 1) mod 16`` from a ``clk_bx`` register, and
the sector registers it again, so the value ``n`` that the sector's rules use
is ``(I - 2) mod 16``. A word taken at ``clk_hit`` edge ``t`` is filed at core
edge ``t + 6`` (word 0) or ``t + 7`` (word 1), is on the bus from then, in
the sector's port register from ``t + 8`` and in its write FIFO from ``t + 9``
or ``t + 10``. The last word of bin ``b`` is presented in bunch ``b + W`` and
taken at the edge that starts ``b + W + 1``, so it is in the sector's port
register from edge 0 of internal bunch ``b + W + 3``, the bunch in which ``n``
is ``b + W + 1``.

Merge and derandomizer
~~~~~~~~~~~~~~~~~~~~~~

The merge keeps a current bin ``c``, starting at 0 after reset. In each core
cycle it takes one triplet from a sector whose stream head is a triplet of
``c`` (round robin among them) and writes it into the derandomizer, and it
takes the end marker of ``c`` from every sector whose head is that marker. When
all four sectors have given their marker, it closes bunch ``c``: the bunch
marker (external bunch number from the bin record, triplet count) is complete,
and ``c`` advances. A sector that has already given its marker for ``c`` is not
read until ``c`` advances, except in a cycle in which end markers alone
complete bunch ``c`` because no head is a triplet of ``c``. In that cycle the
merge takes the first triplet of ``c + 1`` from one of those sectors (round
robin as above) and writes it after the close. A triplet that carries the end
marker of its search gives the marker as it is taken, so one taken in a close
gives the marker of ``c + 1``. The merge never waits for the
output.

The merge's lag is counted from the bunch whose search deadline is passing.
With internal index ``I``, a merge at bin ``c`` is ``I - LATENCY - 2 - c``
bunches behind, so a bunch costs no lag while it is searched, and a burst
costs lag only while it still waits in the sectors' output FIFOs after its
deadline. A merge that is 8 or more bunches behind takes the head triplet of
every sector at once, forwards the winner and drops the rest, counted in
DERAND_DROP, until it is less than 8 bunches behind again. That is where a
sustained excess above the east port's rate is dropped. Eight bunches let a
burst exceed what the merge forwards up to its deadline by 32 triplets, and an
excess spread over the four sectors reaches the limit before it fills an
output FIFO.

An excess whose triplets of each bunch sit in one sector is not caught up in
this way, because the merge reads a sector at one entry a cycle whether it
forwards or drops. The merge's bin counts five bits of the internal index, the
top keeps 32 bin records, and the merge keeps ``I - c`` in a seven-bit count
that saturates rather than wraps. A merge whose bin is 30 or more bunches old
forwards nothing and drops the head triplet of every sector, the winner's too,
so every triplet that leaves carries the number of its own bunch. A merge up
to 15 bunches behind (``I - c`` up to ``LATENCY + 17``) still forwards at
every LATENCY up to 12. The merge's drops and a triplet refused by a full
derandomizer in the same cycle reach DERAND_DROP as one increment of up to
four.

The derandomizer stores 32-bit payloads, two to a 64-bit word of a 256x64
single-port SRAM, so a write every two triplets in and a read every two
triplets out sustain one triplet per core cycle through the one port. A pair
register on each side holds the odd payload, and a triplet that finds the
derandomizer empty bypasses the SRAM. Bunch markers (10-bit number and a
count) live in a 32-entry flop FIFO. When the derandomizer has no room the
triplet is dropped and counted. The output does not wait for a bunch to close:
the marker of the bunch that the merge is still filling gives its number, and
the output sends that bunch's triplets as they come. The triplet word carries
each triplet's index within its bunch, which is known when it leaves.

The east port carries at most one triplet a core cycle, four a bunch, which is
exactly the rated input of four tracks a bunch. The merge also writes at most
one triplet a cycle, so chance pairs found on top of the true triplets, and
bursts, wait in the sectors' output FIFOs, and the derandomizer fills only
while ``trk_ready`` is 0. A sustained excess above one triplet a cycle is
dropped by the lagging merge or, once the sectors' output FIFOs are full, in
TRIPLET_DROP. The merge closes a bunch in the same cycle as it takes that
bunch's last triplet or the next bunch's first, so closing costs no cycle.
While triplets wait in the sectors, the merge writes one into the derandomizer
in every core cycle, and the east port sends one in every cycle in which
``trk_ready`` is 1. A cycle is lost only when end markers alone close a bunch
and no sector that gave its marker earlier has a triplet at its head, or while
the merge's bin is 30 or more bunches old. Each sector's stream enters a
five-entry capture buffer at the sector's east edge, which keeps two entries
in hand while the merge reads that sector in every cycle, so the next bunch's
triplets are normally there when a bunch closes, also while a lagging merge
drops.

Track-fit output
~~~~~~~~~~~~~~~~

The output stage rebuilds the 48-bit triplet from a payload and its bunch
marker. ``trk_valid`` and ``trk_data`` come straight from flops. ``trk_ready``
is used directly as the load enable of those flops and of the two-entry skid
buffer behind them, through a short buffer tree and one mux level, because the
65% input budget leaves about 2.3 ns inside the block. A registered copy of
``trk_ready`` would act one cycle late: the flops would either offer an
accepted triplet twice or lose one that was not accepted.

A bunch marker leaves the derandomizer with the last payload of its bunch. When
the bunch closed after that payload had already gone, the marker leaves with the
first payload of the next bunch instead, which takes its bunch number from the
marker behind the head and index 0. A close therefore costs no cycle at the
pins either.

Trigger count
~~~~~~~~~~~~~

Each sector reports the final count of bin ``c`` on ``count_value`` and
``count_bin`` from the ``clk_bx`` edge after its search deadline. The top
registers the four counts' sum (saturated at 255) at the next ``clk_bx`` edge,
so ``bx_frame`` for internal bunch ``c`` is driven during internal bunch
``c + LATENCY + 4``, with the low 8 bits of the bin record's external number.
Because the sectors count at acceptance, the frame does not depend on the
output path. A bin's count is cleared when the bin is reused (see Buckets), as
``n`` steps to ``c + 16``, which is after its report and before the next search of the
bin, so neither the report nor the clear depends on how far the search has
got.

Register ring node
~~~~~~~~~~~~~~~~~~

The node receives a five-byte packet, and for a packet addressed to it passes
the access into the core domain by a request/acknowledge handshake with held
address and data: the request is a level in ``clk_ring``, synchronized into
``clk_core`` by two flops, and the acknowledge returns the same way. The core
side performs the access in at most 9 core cycles (an offset-table access
waits for the lane's next table cycle, and the lane's answer is registered
once more beside the register access). The whole exchange takes at most three
``clk_ring`` edges, which fits the fixed four-edge gap between the last input
byte and the first output byte. A packet that arrives while the previous one
is still being sent is held in a second buffer. Neither reset can leave part
of a write applied. The core takes address, data and type in the cycle in
which it starts an access, and it applies a write only on a request that it
has seen rise after its own reset. The ring side sends nothing for an exchange
that its reset cut. The held command, address and data are registers of their
own, loaded only when a request rises and cleared by neither reset, so the
core never captures bytes that change under it.

The outgoing packet does not wait for the core. We clear the data bytes of an
own read when its last byte arrives and load the core's answer into them only
up to the edge before byte 3 is picked, so a read whose answer is late (the
core was reset during the exchange) leaves with data 0 rather than the
request's bytes or a mix of both. A core reset leaves the ring's request high
until the core, once released, acknowledges it with no access. That takes up
to 1 us, during which a new own access in the same buffer waits in its pending
flag, and the answer of the old exchange is never loaded into the new packet.
The buffer takes the bytes of the following packets meanwhile, so the node
copies each own access on arrival and launches a waiting access whole from that
copy. A later own access in the same buffer replaces a waiting one, and a
forwarded packet leaves it waiting.

The core starts an access only while both acknowledges are low, because its
single read data register must hold until the ring side has taken it. That
register has no reset, because the ring side may still take it for two of its
edges after a core reset has cleared the acknowledge.

Sector partition
----------------

Buckets
~~~~~~~

Each sector has three single-port 256x64 arrays (x, u, v). The address is
``{bunch bin[3:0], position bin[3:0]}``; a word is one bucket of four 16-bit
hits ``{strip[10:0], fine[4:0]}``, slot ``i`` in bits ``16i+15:16i``. Fill
counts (0 to 4) for all 768 buckets are flops, and so are two flags per x
bucket: "holds an early hit" (fine 0 to 15) and "holds a late hit" (fine 16 to
31).

* An x hit goes to position bin ``strip[8:5]``.
* A u or v hit at local position ``q = strip - 512 * cfg_sector`` goes to every
  position bin ``p`` (0 to 15) with ``32p - D <= q <= 32p + 31 + D``, where
  ``D`` is EDGE_WINDOW. With ``D <= 31`` that is at most two bins. A hit that
  matches no bin is not written.
* A write puts the hit into slot ``fill`` with the bit mask and increments the
  fill count, so the SRAM is never read to be modified. A full bucket drops the
  hit and raises ``stat_bucket_full``.
* When ``n`` steps to ``m``, the sector clears the fill counts, the flags and
  the triplet count of bin ``m`` in the next core cycle. The first hits of
  internal bunch ``m`` reach the sector's port registers at edge 2 of
  internal bunch ``m + 2``, one core edge after the clear has taken effect.
  The top drops hits older than the late-hit window, and the last write of
  the bin's previous bunch comes before the clear (see Deadline).

Each plane has an eight-entry write FIFO of hits in the core domain. A u or v
hit that needs two buckets stays at the head for two writes. A hit that finds
the FIFO full is dropped and raises ``stat_write_drop``.

Which pairs are tested
~~~~~~~~~~~~~~~~~~~~~~

An x hit of bin ``b`` at position ``p`` has a second bunch bin chosen by its
fine time: ``b - 1`` for an early hit and ``b + 1`` for a late hit. Its
candidates are the u and v buckets at ``p`` in bins ``b`` and the second bin:
two u and two v buckets, 64 pairs. We group them in four quadrants of 16 pairs
(one u bucket by one v bucket). A quadrant's majority bunch is the bunch of the
two buckets if they are in the same bin, and ``b`` otherwise:

.. list-table::
   :header-rows: 1

   * - x hit
     - quadrants tested in the search of ``b``
     - quadrant tested in the search of the second bin
   * - early, bin ``b``
     - (b-1, b), (b, b-1), (b, b)
     - (b-1, b-1) in the search of ``b-1``
   * - late, bin ``b``
     - (b, b), (b, b+1), (b+1, b)
     - (b+1, b+1) in the search of ``b+1``

So every pair is tested exactly once, in the search of its majority bunch, and
each search emits triplets of one bunch. A true triplet is found when its u and
v hits lie in the same or the neighbouring bunch on the x hit's side, its u and
v strips lie within EDGE_WINDOW of the x hit's position bin, and it passes the
tolerance. Triplets whose u or v hit lies in the bunch on the other side of the
x hit (more than half a bunch from an x hit near the middle of its bunch) are
not searched.

In the search of bin ``c``, an active position ``p`` therefore needs these
x hits and buckets:

* x hits of ``c`` (read ``x[c][p]`` when its fill is non-zero), with the centre
  buckets ``u[c][p]`` and ``v[c][p]``, the lower buckets ``u[c-1][p]`` and
  ``v[c-1][p]`` if the x bucket holds an early hit, and the upper buckets
  ``u[c+1][p]`` and ``v[c+1][p]`` if it holds a late hit;
* late x hits of ``c-1`` (read ``x[c-1][p]`` if its late flag is set), against
  the centre buckets;
* early x hits of ``c+1`` (read ``x[c+1][p]`` if its early flag is set),
  against the centre buckets.

A quadrant with an empty u or v bucket (known from the fill counts) is
skipped, and a position none of whose quadrants can hold a pair is not
active. At the rated load most quadrants are empty, so a search usually
costs one or two test cycles. Searches follow one another without gaps: the
reads of the next search may be issued while the current one is still
testing, and a search with no active position ends in a cycle.

Search
~~~~~~

The sector searches its bins in order, independently of the other sectors and
back to back. Let ``n`` be the sector's ``bx_number`` and ``W`` the late
window. Bin ``b`` is closed from the core edge at which ``n`` reaches
``b + W + 1``, the edge at which its last hits enter the port registers (see
Dispatch). The sector counts the words in its port registers with those in its
write FIFOs as waiting. The search of bin ``c`` plans its jobs once the search
of ``c - 1`` has planned its last one, bin ``c`` is closed, and no x hit of
bins ``c - 1`` and ``c`` is waiting. A bucket whose plane still has u or v
hits of its bin waiting counts as filled. Jobs of early x hits of ``c + 1``
are planned for the positions whose early flag is already set, but the search's
work on bin ``c + 1`` waits until ``c + 1`` is closed and no x hit of ``c + 1``
is waiting. Only then does the search plan a job for every position whose flag
has risen since, and its last job, so that an early x hit of ``c + 1`` that
arrives late in the window still gets its job. Until then every bucket of ``c + 1``
counts as filled, so a late x hit keeps its side pair.

A job's pairs are looked up as soon as it is planned, also while hits of their
bins are still on the way, because a cache entry takes every later write into
its bucket (see below). A hit waits from its FIFO push until its last bucket
write, a u or v hit near a position edge until its second. A job is tested
once no u or v hit of the bins of its pairs is waiting, a condition held in a
register so that it comes a cycle after the last write and its copy into the
entry, and a side pair of ``c + 1`` also once ``c + 1`` is closed; the test
then finds the true fill. An early x hit of ``c`` whose quadrants lie
in ``c - 1`` and ``c`` is therefore tested, and its triplets can leave, while
the hits of ``c + 1`` are still arriving. A word that finds its write FIFO
empty goes to the writer in the cycle in which it is formed. The search ends
with an end marker in the output stream.

A job of early x hits of ``c + 1`` reads its x bucket as soon as it is
planned. An x hit that the array takes into that bucket after the job's read
makes the read stale, so the job reads the bucket again and the stale data is
let go. The job is tested only once ``c + 1`` is closed and no x hit of
``c + 1`` is waiting. That condition is held in a register, so it comes a
cycle after the last x hit's pending count falls, in the cycle in which the
array takes that hit.

At LATE_WINDOW 0 the search does not plan in the cycle in which bin ``c + 1``
is cleared for reuse, because the bin's flags are still those of the bunch
before in that cycle.

The search plans one job a cycle, an active position with one kind of x hit:
first the early hits of ``c``, then the late hits of ``c - 1``, the late hits
of ``c`` and the early hits of ``c + 1``, each kind in increasing position. A
search that has no job left when its work on ``c + 1`` may start marks its
newest buffered job as its last, or plans an empty last job when that one has
already been tested. Eight job buffers hold the planned jobs, so the x and
bucket reads of the next jobs and searches go out while the current job is
tested.

The planning order does not bind the tester: it keeps a job that it has begun,
or else takes the oldest job of its search that is ready (its x hits read and
summed, or being summed, and its pairs arrived and settled), and failing that
watches the oldest job of its search, so the triplets of one bunch leave in no
fixed order. A job that waits for the hits of ``c + 1`` or for a bucket holds up
no job behind it: an early x hit of ``c + 1`` whose pairs are in is tested
while a late x hit of ``c`` still waits for the last writes of ``c + 1``. The
choice is made a cycle ahead from registers, and the chosen job is checked in
full before it is tested. The search closes with the test of its last job left
once its last job has been planned, and the end marker travels with that test.
A job leaves its buffer when it is tested; the buffers form a ring, so one freed
behind an older job is used again once the older one has left. The pair-test
array takes the next job without an idle cycle when that job is ready.

A bucket read is kept in a six-entry cache of u and v bucket pairs, tagged
with bin and position. A needed pair that is in the cache, or on its way into
it, is not read again. A miss takes its entry at the lookup. A bucket that
holds no hit at that moment is not read: its half of the entry is ready at once
and takes the later writes as copies (below). The other buckets are read
separately, u and v, each in the first slot that its own array offers, and one
that finds no slot waits in that array's single queued read, which goes ahead
of the writes that the Access frame section puts behind it. Lookups go in job
order, one a cycle: a miss that finds an array's queued read still taken and
no free slot waits, with the lookups behind it, until that read has gone out.
The entry is ready when both buckets have landed.
Every hit that an array takes into a bucket held by an entry is also copied
into the entry, in the cycle in which the array takes it, and a read that lands
fills only the slots below the fill count that the array showed when the read
was issued, which covers every earlier write, so the two never give one slot
different hits and the entry always ends equal to its bucket. The entry is
cleared when it is taken. It stays valid until its bin is cleared for reuse,
and an entry that a buffered job uses, or whose read is still on its way, is
never replaced. The load runs
never used more than six entries; eight took 1.4 points of the sector's
utilization.
The cache is what keeps the reads at two u and two v per x hit: the
centre pair that the search of ``b - 1`` read for an early x hit of ``b`` is
the lower pair of the search of ``b``, and the upper pair that the search of
``b`` read for a late x hit is the centre pair of the search of ``b + 1``.

Deadline
~~~~~~~~

The search of bin ``c`` may plan its jobs only while ``(n - c) mod 16`` lies
between ``W + 1`` and ``LATENCY - 1``, and must end when it reaches
``LATENCY``. The cut comes at the bunch edge at which ``n`` reaches
``c + LATENCY``. The upper bound also keeps a sector from taking the bins left
over from before reset for closed ones. In internal
bunch 0, ``n`` is 14 against bin 0, so no cut comes before ``n`` first steps
after reset. If the search
has not ended by its deadline, it is cut: the x hits of ``c`` that no finished
job had taken count in ``stat_search_drop``, the end marker is sent, and the
count of ``c`` is final. An x hit at a position that is not active belongs to
no job, so a cut counts it too. A neighbour bin's x hit whose single quadrant
in the cut search was not tested is not counted; it
is a known gap in the drop count. A bin whose deadline passes before its
search starts is cut in the same way.

The cut never waits for the builder. A late cut would hold up the cuts of the
bins behind it, and a bin whose distance passed 14 uncut would be searched a
full turn of the bins later, outside every report. When the cut comes, the
test register may hold one of two things that the builder has not yet taken:

* A test of ``c``. It was counted when it arrived, so it stays and becomes the
  last test of the search. A test that is ready in the cycle of the cut enters
  the register in the same way, with the end marker, and a job that it
  finishes is not counted in ``stat_search_drop``.
* The end marker of an earlier search. The end marker of ``c`` is then owed:
  a counter keeps it, and owed markers enter the test register in order as
  soon as it is free, ahead of any test. The tests in front of them (one being
  picked, two queued and the held one, at most 16 pairs each) take at most 64
  cycles at the builder's least rate of one pair a cycle, in which 16 more
  deadlines can pass, so the counter has five bits.
  The builder never waits for the output, so this bound holds whatever
  ``trip_ready`` does.

An end marker is dropped only when more than 1,023 are waiting. One that finds
the output FIFO full waits in a counter and follows as soon as an entry frees. Triplets that arrive while
markers wait are dropped and counted, so the stream keeps its order. While
``trip_ready`` stays 0 the markers arrive at one a bunch, plus the few bins
that a cut catches up on. The counter has ten bits and stops at 1,023 rather
than wrap, so every marker of a hold shorter than about 1,000 bunches follows
in order. A hold that long has outlasted a full turn of the external bunch
number, and the markers beyond the count are lost.
The deadline comes before both limits that an unfinished search would break:

* bin ``c - 1``, read by the search of ``c``, is cleared for reuse when ``n``
  reaches ``c + 15``, and the search has ended by ``n = c + 12`` because
  LATENCY is at most 12;
* the last hit of bin ``b`` enters a write FIFO by edge 2 of internal bunch
  ``b + W + 3``. From the edge at which ``n`` reaches ``b + LATENCY - 2``
  its writes go ahead of every read, and a full FIFO (eight entries, two writes
  each) is written within 16 core cycles, by internal bunch ``b + LATENCY + 4``
  at the latest. The bin is cleared for reuse at edge 1 of internal bunch
  ``b + 18``, two bunches later at LATENCY 12;
* the trigger frame of ``c`` is driven ``LATENCY + 4`` bunches after ``c``,
  and the bin record of ``c`` is rewritten 32 bunches after ``c``.

LATENCY is at least ``W + 5``. A search may plan its jobs from the edge at
which ``n`` reaches ``c + W + 1``, and its work on ``c + 1`` may start at the
edge at which ``n`` reaches ``c + W + 2``. A lone late x hit's first pair test
comes 5 core cycles after that edge. With the cut at ``n = c + W + 5``,
the least LATENCY leaves every search 16 core cycles from its first jobs and
12 from the start of its work on ``c + 1``, and one more for a last test that
is ready in the cycle of the cut.

At the busiest sector's rate most of a search's tests are done before its
work on ``c + 1`` may start. The search then ends once the pairs of ``c + 1``
that it looks up and the jobs of early x hits of ``c + 1`` have been tested.
The sector's load run (``make bench-load``, the rated run at the least
LATENCY) measures the arrays' slots, the tester's and the builder's load and
when each search ends, and the run records give its figures.

Access frame
~~~~~~~~~~~~

Each array is single-port and takes one read or one write per core cycle. A
read that the search has waiting goes first. A write goes first when the
search waits for it more than for the read, that is when its FIFO holds a hit
of the tester's bin ``c`` or of ``c - 1``, or of a bin two bunches short of its
deadline or older, and for the x array also a hit of the bins that the planner
waits for. A hit of ``c + 1`` in the FIFO puts its writes first too, except
ahead of a read for a job of the tester's search: such a read goes first, since
a cache entry takes every later write into its bucket, and a job that needs
nothing of ``c + 1`` is not held behind its writes. A read for a job of a later
search waits behind the writes of ``c + 1``, which the tester's jobs may wait
for. A write FIFO that holds four hits or more also takes the second and third
cycle of every four (a core-cycle counter modulo 4 marks them), except from a
read for the tester's search, so a backed-up writer keeps half the slots that
those reads leave. A bin's last hit is then written within 16 core
cycles of its bin coming two bunches short of the deadline, two bunches before
the bin is cleared for reuse. Read data goes from the SRAM straight into a
flop at its pins and is used one cycle after the read.

At ``SEARCH_WIDTH`` 16 the pair-test array tests one quadrant per core cycle.
The two quadrants of the centre u bucket are tested together when their v
hits fit in the four v slots (centre v hits first, then the side ones), and
the two quadrants of the centre v bucket when their u hits fit in the four u
slots. When both fit, one test takes the centre and side hits of both planes
and leaves out the pairs of a side u hit with a side v hit, which belong to
the second bin's search. An x hit with every quadrant occupied therefore
costs two cycles when its buckets hold few hits (one in its own search, one
in its second bin's) and four at most. Its reads, with the cache, are at most two x, two u
and two v reads. The x array takes them with one write an x hit, and the u and
v arrays with their writes are near their four accesses a bunch (below), so
reads and tests both allow one x hit per four cycles, the rate that the
busiest sector needs at one x hit per bunch.

With every quadrant of every x hit occupied at that rate, and the x hits
alternating between two position bins as in the spread runs, the u and v
arrays carry close to two reads and two writes a bunch, so a slot that goes unused is
lost for good, and reads and writes take slots as they come rather than by a
fixed share. The u and v buckets of a pair are read on their own, so a slot is
not lost because the other array writes in that cycle, and a bucket that is
empty at its lookup costs no read at all. The spread runs (``make bench``) hold
this case, with strips anywhere in the position bins and every hit anywhere in
its window; ``spread_least`` in the sector bench and ``spread_rate_least_latency``
at the top draw it at the least LATENCY and EDGE_WINDOW 0 to 3, each draw within
four accesses a bunch of each u and v array, and deliver every triplet at their
default seeds, as do the draws of other seeds that ``spread_least_seeds`` and the
``spread_rate_seed`` runs replay, but one. That draw brings 3.98 triplets a bunch
over 58 bunches, at which the east port is busy in nearly every cycle, and its
cut search waits behind the builder's full queue in about half of its last 22
cycles, so it still loses triplets (``tb/pending``).
At ``EDGE_WINDOW`` 8 half the u and v hits lie within eight strips of a bin edge
and take two writes, so the same load needs 4.6 accesses a bunch, more than the
array offers. The sector then drops hits at its write FIFOs and cuts searches;
that load is not carried. At the rated load most quadrants are empty and the
search has margin. The workload run measures that case.

A writer whose FIFO is backed up has two slots in four cycles, one hit every two
core cycles. The links can bring one hit per core cycle per plane into one
sector, and a u or v hit near a position edge needs two writes. A burst of one
bunch's peak (four hits per plane, up to eight u writes) is held by the
eight-entry FIFO and written within 16 core cycles while the search reads
nothing from that array; with reads waiting, hits below four in the FIFO take
the slots that the reads leave until their bin is one that the search waits
for or two bunches short of its deadline. Beyond that a sector
receiving the full link rate for several bunches drops hits at its write FIFO
and counts them; so does a beam spot that puts more than one x hit per bunch
into one sector on average, which exceeds the rate that the requirements set.

The sector is built at ``SEARCH_WIDTH`` 16 only. Width 32 would need four
reads per array every four cycles and leave no slot for writes.

Triplet builder and output
~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder takes up to two accepted pairs a cycle, the two lowest pending
ones, lowest u slot first and then lowest v slot, so a test with ``k``
accepted pairs costs ``ceil(k / 2)`` cycles. Two lanes compute ``y`` and the
residual side by side, whose formats are in the interface, with ``scale_y``
times ``u - v`` split over two stages, and up to two payloads a cycle are
written into a 20-entry output FIFO in order. A test that brings accepted
pairs or an end marker while the builder is busy waits in a two-entry queue,
and the search waits only while that queue is full. An end marker leaves with
the last accepted pair of its search, on the second payload when the last two
pairs are taken together, and an end marker whose test accepted nothing joins
the newest test that still has pairs to pick and carries no end marker, so it
costs the builder no cycle
of its own. At one x hit a bunch with four accepted pairs the builder is busy
about two cycles a bunch, so it keeps up with a stretch of bunches above the
rate. The sector counts an accepted pair when its test enters the test
register, so a test that waits there behind the builder past its bin's
deadline is still counted.

A triplet is written into the FIFO only while at least one entry stays free
behind it. Otherwise it is dropped and raises ``stat_trip_drop``, so that the
end marker always has room. The decision to take a second pair is registered,
so the pick that it governs reaches the FIFO four cycles later. The builder
takes the second pair only while no end marker waits and the entries already
committed leave room for both triplets. Those are the entries held, the
entries in the three pipeline stages, the pick of the current cycle counted at
two, less the entry that the port takes in this cycle. While ``trip_ready`` is
1, one more entry is counted as leaving before the pair arrives (18 committed
at most, against 17 while it is 0). If that entry stays, only the second
triplet of the cycle finds no room, so at most one triplet a cycle is dropped
and ``stat_trip_drop`` stays one bit. With the port sending one entry a cycle,
a burst above the port's rate fills the FIFO to 19 entries before the builder
slows to one pair a cycle. That rate still matches the port, and the builder
never waits for the output.

The output port is registered on both sides: the top drives ``trip_ready``
from a flop and the sector takes it into a flop at its port. ``trip_ready`` is
therefore a permission rather than a handshake. The sector sends one entry in
each cycle in which its registered copy is 1, and the top takes every entry
that arrives. Between the top's decision and the sector's last entry sent on
it lie two edges, so the top lowers ``trip_ready`` when its capture buffer has
fewer than three free entries. With room, a sector sends an entry in every
cycle.

An entry is a triplet (``trip_valid``), an end marker (``trip_done``), or the
last triplet of a search with its end marker (both). An end marker that comes
with the last accepted pair shares that pair's FIFO entry, and a lone end
marker right behind a triplet that carries no end marker leaves with it. A search therefore
costs the port one cycle per triplet, or one cycle if it has none. A lone
marker takes a cycle of its own after a triplet only when that triplet has
already left, which can happen only while the FIFO is empty.

The busiest sector needs this. At one x hit a bunch with every quadrant
filled, its searches find the true triplet and chance triplets, on average
about three a bunch and up to four, and four a bunch is also the rate of the
merge and of the east port. If every end marker took a port cycle, the port
would fall behind whenever the triplets averaged more than three a bunch. In
the busy run they came at about 3.3 a bunch for 25 bunches, more than a port
that spent a cycle on every marker could carry. With the marker carried, the
port matches the merge's four triplets a bunch, and the FIFO only takes up the
bunches above that.

Latency
-------

A triplet must leave the east pins within 12 core cycles of the pair test that
accepts it when nothing else competes. Our budget:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - pair test
   * - 1
     - pick
   * - 2
     - y and residual
   * - 3
     - sector output register
   * - 4
     - top capture at the sector's east edge
   * - 5
     - merge
   * - 6
     - derandomizer bypass
   * - 7
     - skid buffer and output flops
   * - 8 to 12
     - spare, for stages that timing closure asks for

The RTL takes 9 cycles from the accepting test to the offer on ``trk_data``
(latency run of ``make bench``, figure ``lone_triplet_cycles``): the builder
keeps a register of pending pairs and splits the y product over two stages, two
of the spare cycles.

Sectors search independently, so a triplet waits for other sectors only when
they have triplets or unfinished searches of earlier bunches, which is
contention. A lone triplet's search ends soon after the bunch edge at which
``n`` reaches ``c + W + 2``, which closes bin ``c + 1`` (an early x hit may be
tested a bunch before), and the merge
sees the other sectors' end markers of ``c`` within a few cycles of that
edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - count
   * - x, u, v bucket arrays in each sector
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 12
   * - strip-offset tables x, u, v
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 3
   * - derandomizer
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1

Every SRAM sits behind a wrapper module with BIST pins tied inactive and
``A_DLY`` tied to 1. At the slow corner the read access takes 5.15 to 5.26 ns
of the 7.35 ns period, so read data goes straight into a flop placed at the
macro's pins. The inputs need about 1 ns of hold at the slow corner, so hold
repair on address, data and mask pins is planned.

Floorplan and sizes
-------------------

Utilization is standard-cell area over the area where standard cells may be
placed: the core less the macro and partition footprints with their halos, and
less the channels. It is measured on the netlist entering placement, with scan
flops. The targets are 52% in the sector and 54% at the top.

Sector
~~~~~~

The three arrays lie along the long edges: u on the north edge and v on the
south edge of the west half, facing each other across the pair-test logic, and
x on the north edge of the east half. An unturned array has its pins on its
lower long edge, so u and x are placed as drawn and v is mirrored. Hit capture
and the writers sit at the west edge beside the input pins, the triplet
builder and the count at the east edge beside the output pins. Scan pins are on
the south edge.

The sector's height is chosen for the top rather than for the sector. The
column of four sectors and three 30 um channels sets the top's core height, and
the top's strips must hold a turned SRAM (118.78 um with 10 um halos) plus a
logic band, while the top's own cells keep 54%. With about 0.38 mm2 of top
cells and 0.37 mm2 of turned SRAMs with halos, strips of about 300 um in all
need a column of at most about 3.5 mm, which gives a sector core height of
839.16 um (222 rows). The width then follows from the sector's cell area at
52%.

The outlines below are those of the frozen RTL (commit 5ce3329), set by the
floorplan scripts from the synthesized areas at the 52% and 54% starting
utilizations. The core lies 4.80 by 3.78 um (sector) or 10.08 by 11.34 um (top) inside
the die.

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
   * - cells after synthesis
     - 45,361 (8,121 registers)
     - 21,562 (4,753 registers)
   * - core
     - 2,308.80 x 839.16 um
     - 2,800.32 x 3,507.84 um
   * - die
     - 2,318.40 x 846.72 um
     - 2,820.48 x 3,530.52 um
   * - strips and corridors
     -
     - west 203.04 um, east 158.88 um, corridors 60 um

The RTL changes after the freeze (``runs/closure_pass3.rst``) left the sector
with 45,322 cells (8,126 registers) and the top with 21,590 (4,753 registers).
The floorplan scripts then gave the sector a core of 2,308.32 x 839.16 um in a
die of 2,317.92 x 846.72 um. The top's outline is unchanged.

Both outlines are now fixed as numbers in the floorplan scripts: the sector's
core of 4,809 sites by 222 rows (2,308.32 x 839.16 um, die 2,317.92 x
846.72 um), and the top's core of 2,800.32 x 3,507.84 um (die 2,820.48 x
3,530.52 um). A later netlist changes the utilization and never the outline.
Inside the top's core, the west strip has 424 sites (203.52 um) and a 60 um
corridor, and the east strip 369 sites (177.12 um) and a 41.76 um corridor. The
routed top used at most 18% of a 60 um east corridor's tracks on Metal2 to
Metal5, so the corridor is narrower and its other 38 sites are rows of the east
strip. The floorplan stage fails where the cells would fill more than 60% of
the sector's rows or 62% of the top's strips, and the top's floorplan fails
where the sector's outline is not the one the column was sized for.

Top
~~~

The four sectors stand in one column, sector 0 at the north, with plain 30 um
channels between them. The top's logic fills a west strip and an east strip
beside the column, so every sector meets the dispatch buses at its west edge
and the merge at its east edge.

* West strip: the three offset tables turned by 90 degrees with their pins
  facing east into the correction lanes, one beside each plane's hit pins; the
  clock root at mid-height beside the ``clk_core`` pin; the ring node and the
  configuration registers at the south end. The dispatch buses run north and
  south in the logic band beside the tables, since Metal2 and Metal3 are
  blocked over a turned table. A band of rows 12 um wide stays between the
  west edge and the tables, where the hit ports' input buffers stand next to
  their pins; with the tables flush with the edge, the pins' wires crossed a
  table to gates on its far side and five of them broke the antenna rule.
* East strip: the derandomizer turned so that its pins face the merge, near
  the north end; each sector's triplet stream is captured at that sector's
  east edge; the ``trk_`` pins at mid-height; the trigger count at the north
  end under the ``bx_`` pins. With the derandomizer at mid-height, the strip
  beside it kept a channel of only 100 um, which the merge and output logic on
  both sides had to cross, and global routing overflowed there.

The strips' total width follows from the top's cell area at 54%; the west
strip takes the larger share. A corridor without rows lies between each strip
and the column (60 um on the west, 41.76 um on the east), for the buses to the
sectors' pins and the SRAMs' pins,
and the column stands a 30 um channel above the core's south edge so that
scan wires can pass under it; neither counts as placeable area
(``runs/top_routing.rst``). A sector's output on its south edge faces a
channel without rows, so it leaves through a buffer placed at the end of that
channel on the side of the net's loads: the scan outputs' ports lie in the
south-west and south-east corners, and each buffer stands in the strip on its
port's side.

Cells by unit
~~~~~~~~~~~~~

The requirements estimated about 16,000 cells for a sector and 12,000 for the
top. Synthesis of the RTL at commit 10b11c6 gives 45,322 cells with 8,126
registers in the sector and 21,590 with 4,753 in the top. The estimates did
not count the flop arrays that the behaviour above needs, and these make up
most of the difference. The counts by unit below come from a build with every
module kept apart (``make sizes``, run record "Sizes by search width and by
unit"), which gives 3.2% more cells in the sector and 0.9% more at the top
than the flat build.

.. list-table::
   :header-rows: 1

   * - sector unit
     - cells
     - registers
   * - pair scheduler
     - 12,050
     - 1,803
   * - bucket writers x, u, v
     - 6,903, 5,034, 5,006
     - 1,464, 937, 937
   * - triplet builder
     - 5,665
     - 1,180
   * - search sequencer
     - 3,531
     - 72
   * - bucket cache
     - 2,595
     - 768
   * - pair-test array
     - 1,657
     - 0
   * - hit capture x, u, v
     - 827, 1,160, 1,164
     - 214, 278, 278
   * - sector count
     - 778
     - 140
   * - port registers and access frame
     - 398
     - 55

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - registers
   * - register access
     - 5,091
     - 869
   * - derandomizer with its SRAM wrapper
     - 5,016
     - 1,102
   * - merge
     - 3,847
     - 783
   * - time correction with the offset tables' wrappers, three lanes
     - 2,365
     - 456
   * - bunch counter
     - 1,311
     - 355
   * - hit input, hit filing and dispatch, three planes
     - 1,698
     - 858
   * - track output
     - 928
     - 169
   * - ring node, trigger count, u and v windows, clock root, reset release
     - 1,524
     - 161

The large register groups of the sector follow from the data flow:

* Fill counts: three arrays of 256 buckets with a 3-bit count each, 2,304
  registers, and the x array's early and late flags, 512 more. Every count has
  its own increment, clear by bin and non-zero output, which is why the three
  writers hold 16,943 cells.
* Job buffers: eight jobs of four x hits, each with its 16-bit hit and 13-bit
  product, 928 registers in the scheduler.
* Bucket cache: six entries of a u and a v bucket, four 11-bit strips each,
  528 registers, and 48 slot-mask bits. The fine times are dropped because no
  search reads them.
* FIFOs: the builder's output FIFO (20 entries of 34 bits, 680), its two-entry
  test queue (2 x 134, 268) and the three write FIFOs (8 x 20 for x and
  8 x 28 each for u and v, 608).
* Triplet counts, 16 bins of 8 bits (128), and the read registers at the SRAM
  pins (64 for x and 44 each for u and v, whose fine bits are dropped).

At the top:

* The merge's capture buffers, four sectors by five entries of 34 bits, 680.
* The derandomizer's marker FIFO, 32 entries of a 10-bit bunch number and a
  10-bit count, 640, and its six-entry queue of 32-bit payloads, 192.
* The walk correction table in the register access, 64 entries of 6 bits, 384.
* The bunch counter's 32 bin records of 10 bits, 320.
* The hit input's pin registers, 64 bits per plane, 192.

Power
~~~~~

The sector's grid is on Metal5 and TopMetal1, with Metal5 straps crossing the
SRAMs' Metal4 supply pins and the supply pins on TopMetal1. The top's grid has
Metal1 rails along the strips' rows, TopMetal1 straps running north to south
across the whole core, and TopMetal2 straps running east to west across the
whole core. Over the sectors the top's TopMetal1 straps lie between the
sectors' own. Via stacks join the rails and the turned SRAMs' Metal4 supply
pins to the TopMetal1 straps, and the TopMetal2 straps join the top's
TopMetal1 straps and the sectors' TopMetal1 pins. The top has no Metal5
straps. TopMetal2 straps are at most 5 um wide, or 5 um apart where wider, to
keep out of the kit's TM2.bR rule. Static IR drop is shared as 1.5% in the
sector and 1.5% at the top.

Clock tree
~~~~~~~~~~

Insertion delay is at most 5.9 ns, and skew at most 0.7 ns in each domain of
both modes and between ``clk_core`` and a divided clock at every crossing
register pair. We aim at 0.6 ns or less in each, at both corners. We budget
about 3 ns from the clock pin to each sector's clock pins and 2 ns inside
the sector. The 16 SRAMs are sinks of the ``clk_core`` tree, so their clock
pins count in that domain's insertion delay and skew, and an SRAM joined by
data to a divided-clock register forms a crossing pair like a register.

Every pin of the clock network (tree cells, gates, muxes, register and SRAM
clock pins) is held to 0.23 ns of slew at every corner by
``set_max_transition -clock_path`` in the functional and shift constraints of
both levels. Sign-off holds register clock pins to 150 ps at the typical
corner. The tree's cells (``sg13g2_buf_4`` to ``sg13g2_buf_16``) give 1.54
times the typical corner's output slew at the slow corner for the same load
and input slew, so 150 ps at typical is 0.23 ns at the slow corner, where the
limit binds. The leaves aim at about 0.1 ns. ``make clock-slew`` reads the slew
at every pin of the clock network, both levels flat and each level alone under
its own constraints, in both modes at the three corners, and fails where one
is over.

Three steps after the tree keep its upper levels under the limit. Each clock
net with a pin over 0.20 ns on the placement's estimates has its driver made
one size larger, with that driver's siblings of the same cell, so that the
branches under one net stay balanced. At the top, a net whose driver is
already a ``sg13g2_buf_16`` gets one more half way to its far loads, where a
row lies there, and else one beside them at the rows' point nearest the driver,
which takes several far loads onto one input. The ECO stage sizes again on
sign-off's extraction, clock nets included.

The top's trunks from the clock root in the west strip to the east strip cross
the sector column in a channel, 2.3 mm of Metal5 with no row on the way, since
the channels stay plain. There the wire's resistance sets the slew at the far
end, and no cell can stand on the way to split it. Such nets are routed with
six times the kit's spacing on Metal4 and Metal5, which lowers their coupling;
a wider wire would not help, since sign-off's extraction gives a Metal5 wire of
six times the width the resistance of a narrow one. The slew at the far end
grows with the square of the wire, so each buffer that a trunk feeds is moved
to the rows' point nearest the trunk's driver, and the first buffer behind each
clock port to the rows' point nearest the port. The trunks' far ends stay over
the limit, a known issue in the README.

Both levels build their trees from buffers alone, to the same plan.

.. list-table::
   :header-rows: 1

   * - item
     - sector
     - top
   * - sinks per leaf buffer
     - 8 (the kit's fanout limit)
     - 8
   * - leaf cell
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_4``
   * - cells above the leaves
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - root cell
     - ``sg13g2_buf_16`` at each clock port
     - ``sg13g2_buf_16`` behind each clock gate
   * - levels
     - about 9 for ``clk_core``, 7 to 8 for the divided clocks
     - set by the builder over 3.5 mm
   * - skew bound of the builder
     - 0.15 ns, none spent on data paths
     - 0.1 ns, none spent on data paths
   * - clocks balanced at their roots
     - ``clk_hit`` 0.12 ns and ``clk_bx`` 0.2 ns before ``clk_core``, the last
       balance buffer of each clock sized to come nearest that aim
     - ``clk_hit`` 0.1 ns and ``clk_bx`` 0.2 ns before ``clk_core``
   * - balance buffer
     - ``sg13g2_buf_4`` (``clk_core``'s drives 560 um to the root)
     - ``sg13g2_buf_2``
   * - trunks longer than 1 mm
     - none
     - six times the kit's spacing on Metal4 and Metal5
   * - sectors' clock pins
     - (ports)
     - each sector's ``clk_core`` pin delayed until no divided clock pin of that
       sector arrives after it

The sector's paths from ``clk_hit`` and ``clk_bx`` registers into ``clk_core``
registers carry the most uncertainty and bind its setup, so the divided clocks
are balanced to arrive before ``clk_core``. A balance buffer is a step of about
0.11 ns, and the last one of each clock takes the size that brings its clock
nearest its aim. ``clk_hit``'s lead is taken from the paths from ``clk_core``
registers and ports into ``clk_hit`` registers, so it stays the smaller.

The sector signs off those paths with its three clock pins arriving together,
and its constraints add 0.2 ns to their setup uncertainty for the top's trees
behind the three gates, whose derates act with no common path. The top's
tree balances each clock's mean arrival at the top's own registers, and a
sector's pins arrive wherever its timing view and the skew bound put them. So
after the balance each sector's pins are compared by mean arrival at the slow
corner, on the placement's estimates, and where its ``clk_bx`` or ``clk_hit``
pin arrives after its ``clk_core`` pin, the ``clk_core`` pin gets balance
buffers in front of it until neither does, and where one arrives more than its
lead and half a buffer ahead (0.16 ns for ``clk_hit``, 0.26 ns for
``clk_bx``), that pin gets them. The shift clock reaches every register of
both levels through the three gates, so the leads between the clocks and the
spread of each tree add up in its skew. The top's own ``clk_bx`` and
``clk_hit`` registers that arrive more than 0.03 ns ahead of their aim (the
latest balanced clock's mean less the clock's lead) get balance buffers in
front of their leaf nets, once on the placement's estimates and again in the
ECO stage on sign-off's extraction, since routing moved a whole clock by up to
0.19 ns against the estimates. With the builder's bound of 0.1 ns this keeps
the spread under 0.7 ns.

With inverters in its cell list the tree builder traded skew for slack in the
sector, and built ``clk_core`` from 2,713 cells of two to five sinks each, most
of them inverters, against 1,334 buffers of seven or eight sinks in a balanced
tree: 22.8 mW of clock power against 16.2 mW (``runs/clock_power.rst``). Its
own log gives the reason: on the placement of commit 772f918 a tree with skew
on purpose fitted its 0.15 ns bound, where on earlier placements the skew that
it wanted would have moved registers that had to keep their time. Buffers
alone, and no skew spent on data paths, keep the sector's tree at about 1,250
cells and its clock power near 16 mW.

At the top, ``clk_core`` enters at the west edge and reaches the clock root
beside its pin, where the three clock gates stand side by side, so that the
three branches start at one point. The divided clocks' subtrees hang behind
their gates and are balanced to ``clk_core`` at the gates' outputs. The ring
mux passes ``clk_core`` to the ring node's flops in shift mode straight from the
port, ahead of the core gate and the balance buffers, so its core input is
delayed by buffers until the ring flops' shift arrival meets the core
registers' mean. Before, the ring flops arrived 0.28 ns before the rest in
shift mode and the scan clock spread 0.715 ns (``runs/clock_skew.rst``). The
top's tree spread of 0.63 ns over its own registers at sign-off came from its
weakest cells (``sg13g2_buf_1`` and ``sg13g2_buf_2`` on upper levels), which
slowed most once their routed wires loaded them (``runs/top_clock_spread.rst``), so the
top's cell list starts at ``sg13g2_buf_4``.

The three sector clock pins are driven from three different clock gates, so
the top's skew between them falls on hold between the sector's clocks, which
the sector's own timing does not see. The sector's constraints keep 0.3 ns of
hold uncertainty between its three clocks for it, and 0.2 ns of setup
uncertainty on top of the capturing clock's own. The setup budget covers the
5% derates, which act on the three trees behind the gates without common-path
credit: flat timing read 0.17 to 0.20 ns of launch after capture at a sector's
pins on paths that the sector alone saw with aligned edges
(``runs/flat_timing.rst``). The top's lead of ``clk_hit`` and ``clk_bx`` gives
the sector's paths from those registers into ``clk_core`` registers 0.2 ns more,
and takes it from hold on the same paths, within the 0.3 ns. At the top, the
output registers of the east port are clocked at least 0.2 ns after the
registers' mean arrival, from which the ports' budgets count: ``trk_ready``
has 35% of the period inside the block.

Hold misses that only shift mode shows (the ring and core clocks joined,
functional inputs on the scan clock) are repaired in a step of their own on
the routed database, under the shift constraints.

Antennas
~~~~~~~~

The sector puts a diode on each input just inside its edge, so that its
abstract shows diffusion on the pin. The top puts a diode beside each of its
own gates on a net into a sector: those nets run through the corridors, where
the router's antenna repair finds no row for a diode.

Abstracts
~~~~~~~~~

Each level's abstract is written from its final layout with a bloat factor of
2, which keeps the gaps between the supply straps open. The layout tool writes
every pin's own wire as an obstruction over the pin, so the flow cuts each
obstruction back to the layer's spacing around every pin on that layer. The
spacing is the kit's value for the pin's width: 0.21 um for the 0.22 um signal
pins, 1.64 um on TopMetal1 and 2 um on TopMetal2.

The cleared zone is safe for a wire of another net, which must keep that
spacing to the pin itself, and the block's metal beyond the zone is still
obstructed. A wire of the pin's own net may come along the pin inside the
outline. The router's via pads are 0.21 um wide, 5 nm over a minimum-width
wire on each side, and a pad over a 0.2 um pin left a notch against such a
wire. Signal pins are therefore 0.22 um wide and 0.72 um long at both levels,
so that a pad on a pin adds no edge beside it.

Scan
~~~~

Muxed-D scan flops replace every flop after the floorplan but the top's reset
flops, and chains of at most 600 flops are stitched by placement after a first
global placement. No chain ends on a synchronizer's first stage. Clock gates
take ``scan_mode`` on their test enable.

The top keeps 28 flops out of the chains because their outputs clear the
regions and the sectors. They are both stages of the clock root's four reset
synchronizers, ``aligned``, ``hit_released``, ``bx_released`` and the 17
``rst_region_n`` release registers. In shift mode each of them loads 1 (or its
own value, for ``aligned``) once the clock root is aligned, so the test set-up
aligns the clock root in functional mode before ``scan_mode`` rises. The set-up
is given in "Wolfville-TM integration notes", section "Scan".

The sector has 8,121 flops, so it has sixteen chains (at most 9,600
flops), which reach the top's scan ports directly: chains 0 to 63 of the top
are the sectors', 64 to 72 the top's own flops (at most 5,400). The top had
eight chains of its own at freeze (4,753 flops); the configuration copies and
the correction lanes' prepared values of the closure took it to 4,954, so it has
nine. With the reset flops kept out, 4,962 of the top's 4,990 flops are on
chains 64 to 72 (551 or 552 each).
The ring domain's flops shift on the ring clock's tree, through the clock
mux, so they end chains 70 and 71.
