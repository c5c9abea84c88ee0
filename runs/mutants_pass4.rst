Mutant survivors, fourth pass
=============================

Sign-off draws 30 mutants over all modules, of which 26 must be caught, and 20 more in control
logic, of which 14 must be caught. At commit 10b11c6 both levels caught 24 of 30. For each
survivor we worked out what it changes and which output could show it, then either added a
bench case inside an existing run or checked a mutated copy of the RTL against the design with
the equivalence check. Neither the RTL nor the draw was changed.

Results
-------

The figures before are those of the whole runs at commit 10b11c6. The runs after are ``--only
design,bench,mutants`` on the bench and RTL of commit d817e53.

======================= ============= ============= ==================== ====================
level                   all, before   all, after    control, before      control, after
======================= ============= ============= ==================== ====================
sector                  24 of 30      25 of 30      17 of 20             17 of 20
matcher (top)           24 of 30      25 of 30      20 of 20             20 of 20
======================= ============= ============= ==================== ====================

Sector, then top:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1872 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  mutants      1 of 2 items passed, 2353 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The twelve bench runs passed in both runs (17 of 17 bench items at the sector, 16 of 16 at the
top) and took 4.9 s together in each.

New bench cases
---------------

* **Job ring** (busy run, also ``+test=ring_of_jobs``). One search of each sector holds twelve
  jobs, four more than the job buffers, and needs twenty bucket pairs against the cache's eight
  entries: late x hits of ``c - 1`` at positions 0 to 3 take the centre pair alone, early x hits
  of ``c`` at positions 4 to 11 also a side pair with its v hit in ``c - 1``. The search wraps the
  ring, so a buffer is planned again while the job before it may still be linking its side
  pair. The sector's survivor 25 leaves that side link set on the buffer's new job, which then
  tests the old job's bucket; the search is cut and the run fails on ``SEARCH_DROP is 7,
  expected 0 to 0``. With LATENCY 12 the model expects no cut, and none came without the mutant.
* **Trigger frame saturation** (overload run, also ``+test=frame_saturation``). Four u and four
  v hits at strips 512 and 1536 fall into position 15 of the sector below and position 0 of the
  sector above. Each sector takes four x hits there (late of ``c - 1``, early and late of ``c``,
  early of ``c + 1``), and each meets the centre buckets of ``c`` in one quadrant of 16 pairs.
  The fourth sector's x hits lie 3 strips off, where 15 of 16 pairs pass, so the bunch accepts
  252 triplets; a second bunch accepts 256. The frames read 252 and 255, as the interface's
  saturation at 255 gives. The top's survivor 25 (``sum > 251`` in place of ``sum > 255``)
  drives 255 for the first bunch:

  .. code-block:: text

     BENCH FAIL model: bx_frame 04ff during internal bunch 20 counts 255, expected 0 to 252
     BENCH FAIL 183784000 ns: frame of internal bunch 4 counts 255, expected 252

  Each sector's four tests enter the test register within the builder's two-entry queue, so
  every pair is counted although the builder needs 64 cycles. The merge then falls more than 16
  bunches behind and drops, so the case accounts for every accepted triplet as delivered or in
  TRIPLET_DROP and DERAND_DROP, with the model's total standing in for the saturated frame.

Survivors that no output shows
------------------------------

``make mutant-proofs`` builds each mutated copy under ``build/mutant_proofs`` and checks it
against the design after reset, with every input free apart from the scan enables (see
``tools/README.rst`` for the program). A mutant inside a sector is checked on the sector, whose
bucket SRAMs are then read as a functional model (``scripts/sram_model.sv``) rather than as
black boxes, since several of these mutants change what is written.

=============================== ============================================== ======================================
survivor                        what it changes                                result
=============================== ============================================== ======================================
top 3, v fine bit 4 (sector 0)  bit 4 of word 0's fine time on the v bus       equal (sector, SRAM model)
top 9, u fine bit 1 (lane u)    bit 1 of every corrected u fine time           equal, in two halves (see below)
top 16, old numbering           kept for LATE_WINDOW bunches, not one more     equal at LATE_WINDOW 0; see below
top 19, write-through read      v array of sector 1 shows a written word       no answer (budget at 1,084 s)
top 29, hit reset synchronizer  hit_released cleared by clk_hit, not by rst_n  no answer; bounded, see below
sector 26, epoch bit            job 6 keeps one epoch bit of two               equal (pair scheduler)
sector 20, u fill clear         clear of bin n+2 late and repeated             not checked (see below)
top 25, frame compare           saturates from 252                             differs (bench catches it)
sector 25, side link            side link of buffer 4 kept for its next job    differs (bench catches it)
=============================== ============================================== ======================================

The two mutants that the bench catches are in the list so that every run of the proofs shows
the check failing. The equivalence check proved 3, 26, both halves of 9 and 16 at LATE_WINDOW 0
in full. Its verdicts name reset mode with registers matched freely and the scan enables held at
0. At the sector an x of the reference may also take any value, because the reference holds one
constant x.

For 9 the proof has two halves. On one plane's lane (time correction, filing and dispatch
bus, as the top connects them) the mutated lane equals the design once the fine bits of its bus
words are cut from both. On the sector, the design equals a copy whose ``in_u_data`` has bits
4:0 of both words cut. The lane holds every reader of the corrected and filed fine times, and the
u bus goes only to the four sectors' ``in_u_data``. Both facts were read in ``rtl/matcher.sv``
and not proved. A check of the whole top with the sectors as black boxes gave no answer (budget at
832 s), and with registers paired it was refused, because the ring clock passes a multiplexer
cell.

For 16 the equivalence check proved LATE_WINDOW 0, where the old numbering is never used, and
gave no answer for 1 to 5 (no relation between the registers found, exit 2). For 16 at those
windows and for 29, a miter of design and copy in Yosys stands in, with every clock edge free
and the reset asserted in the first step. Induction did not close, and the bounded check from
reset found no difference in 40 steps for every window from 1 to 5 (48 steps in a first run at
LATE_WINDOW 2) and in 40 steps for 29. Each step is one tick of a common clock, so 40 steps hold
about 20 edges of each clock. These are bounded results, not proofs. Each window took about 25
minutes. The reasons why no output can show them are these:

* 16: in the old numbering's last kept bunch the new external number equals LATE_WINDOW (or
  LATE_WINDOW + 1 after a skipped edge), so no stamp has ``a_old <= LATE_WINDOW`` and
  ``a_old > E``. A LATE_WINDOW written between the rise and that bunch while hits flow would
  show it, which the interface does not define.
* 29: ``rst_hit_n`` is the AND of the release flop and ``rst_core_n``, which ``rst_n`` clears
  at once, and the divided clocks run at the core rate while ``rst_core_n`` is low, so the
  release flop is cleared by ``clk_hit`` before ``rst_core_n`` rises. The hit domain has no
  reset of its own at the ports.
* 19: the cache takes the read register three edges after the pair read's request, and a write
  in the next slot reaches the register one edge later, so the written word never enters an
  entry.
* sector 20: the clear of bin ``n + 2`` comes one cycle late and repeats in every cycle of that
  bunch, when no hit of the bin can have reached the writer (filing starts in the bunch and the
  writer is at least five core cycles further). At the sector's own ports such a hit is legal,
  so a check of the sector alone would find a difference. A check of the top with the four
  sectors inside was not tried.

Survivors left to timing
------------------------

The sector's survivors 0 (lookup order from ``head + 4`` after a lookup that did not link), 12
(nonzero flag of u bin 12, position 10) and 29 (centre-pair flag of position 6) only reorder
pair lookups or add jobs without tasks. They cost cycles, and a search that ends near its
deadline would be cut. We tried the job-ring case with one u and one v edge hit a bunch on the
writers, so that misses wait as the queued read: the search was cut without any mutant
(``SEARCH_DROP is 40, expected 0 to 0``), because the model times a search by its tests and not
by its reads. That is now the pending row ``matcher_tb:search_reads``. At a cut, 12 and 29 also
change SEARCH_DROP by an x hit that has no pair. The design counts such a hit as dropped, and
the interface's wording (x hits whose own tests had not finished) leaves it open, so the bench
checks SEARCH_DROP only as a range there.

What was not done
-----------------

* No case catches the sector's 0, 12 or 29, so the sector stays at 25 of 30.
* The top's five survivors left (3, 9, 16, 19, 29) show at no output, so the top cannot reach
  26 of 30 with this draw. Sign-off replaces a mutant only when its own proof decides within
  about a minute, which none of these did.
* 16 is proved only at LATE_WINDOW 0 and bounded at 1 to 5, and 29 is only bounded.
* 19 has no proof and no bounded result: the check ran out of its budget, and a bounded check of
  a sector with three SRAM models was not tried.

Commands
--------

.. code-block:: text

   signoff run signoff/sector.toml --only design,bench,mutants -j 3 --out build/mut-sector
   signoff run signoff/matcher.toml --only design,bench,mutants -j 3 --out build/mut-matcher
   make mutant-proofs                       # all proofs, about four minutes since the fifth pass
   make mutant-proofs PROOFS="top_v_fine sector_epoch top_trigger_compare"

Fifth pass
----------

The three survivors of the top that were bounded or had no answer (17, 20 and 29 in the draw of
commit cdcabfd, 16, 19 and 29 above) are now proved. Each proof holds the design's unit and the
mutated copy side by side in a wrapper, with an invariant written in the wrapper next to the
compared outputs. Induction starts from any state in which the whole conjunction holds, so every
invariant term is proved by the same induction as the outputs. The equivalence check is not used
for these three. Yosys's ``sat`` proves the clock root and the numbering, and SBY with Yices proves
the writer, because that solver keeps the SRAM models' memories as arrays. Every proof has a
companion on the same wrapper that must differ, and each of those did.

The figures come from one ``make mutant-proofs`` on commit 5aca5ab, which passed all 13 entries in
232 s with ``PROOF_THREADS=4``. The six entries of this pass alone run with:

.. code-block:: text

   make mutant-proofs PROOFS="top_hit_reset top_bx_since top_old_numbering top_old_numbering_w15 top_write_through top_write_through_late"

============================== ======================================= ======================================== ======
entry                          unit                                    result                                   time
============================== ======================================= ======================================== ======
``top_hit_reset`` (29)         clock root                              equal, induction of length 1             0 s
``top_bx_since`` (21)          clock root, mutant the bench catches    differ, outputs within 20 steps          2 s
``top_old_numbering`` (17)     bunch counter and a filing lane, W 0-5  equal, induction of length 1             2 s
``top_old_numbering_w15``      the same at LATE_WINDOW 15              differ, outputs within 24 steps          9 s
``top_write_through`` (20)     stereo bucket writer with SRAM model    equal, k-induction of depth 3            10 s
``top_write_through_late``     the same, read register taken one later differ, outputs within 12 steps          16 s
============================== ======================================= ======================================== ======

The fourth pass's entries ``top_old_numbering_w1`` to ``_w5`` are gone. They ended as bounded
results, which the script reports as FAIL, and took about 25 minutes each.
``top_old_numbering_w0`` is kept and still passes the equivalence check. ``top_write_through``
now names the writer proof. The sector check under that name gave no answer in 1,084 s.

Hit reset synchronizer (29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rest of the top sees the clock root only at its outputs, which we read in ``rtl/matcher.sv``.
Equal outputs at every step therefore mean an equal top. The wrapper compares all ten outputs.
``clk_core``, ``clk_ring``, ``bx_bcr`` and both resets are free in every step, and ``scan_mode`` is
held at 0 as in sign-off. Both resets are low in the first step, and both copies start in the same
state except ``hit_released``, which is free in the copy. The clock gates are latches as in the
kit's cell model (transparent while CLK is low, GCLK is CLK and the latch), and ``clk2fflogic
-nopeepopt`` keeps them so. By default that pass rewrites each gate into a flop, and the latch
names in the invariant then no longer drive the clocks. The invariant has these terms:

* Every register pair is equal, gate latches included, except ``hit_released``.
* A synchronizer's output is never 1 while its first stage is 0.
* The design's hit synchronizer equals its core synchronizer, because while ``rst_core_n`` is low
  every ``clk_main`` edge is also a ``clk_hit`` edge.
* When ``rst_core_n`` is low and the core synchronizer's first stage is set, the hit gate's latch
  holds 1, so the copy's ``hit_released`` takes ``aligned`` (still 0) on the edge that releases
  ``rst_core_n``.
* ``hit_released`` is equal in both whenever ``rst_core_n`` is high.

The fourth pass's bounded check started every register at zero (``-set-init-zero``), the copy's
``hit_released`` included, so it could not show a power-up difference. In Yosys's ``sat`` the
constraints of the first step hold only in the base case, not in the induction step.

Old numbering (17)
~~~~~~~~~~~~~~~~~~

In ``rtl/matcher.sv`` the bunch counter's ``old_kept`` goes only to the three lanes'
``hit_filing``, and the counter and the lanes take the same ``cfg_late_window``. We read both
facts and did not prove them. The wrapper gives each copy of the counter its own filing lane with
free inputs, which stands for any of the three lanes, and compares the lane outputs and all
other counter outputs. Both clocks, the counter's two resets, the lane's reset and
``bcr_pending`` are free, so the proof does not rest on the clock root. LATE_WINDOW is any value
from 0 to 5, the interface's range, held for the whole run. The invariant:

* Every register pair is equal except the count of kept bunches and the lane's two copies of the
  flag.
* The copy's count is the design's minus one, or 0 where the design's is 0.
* While the design keeps the old numbering, the external number plus the bunches left is
  ``W + 1`` or ``W + 2``, so the bunch that only the design keeps has ``E >= W``.
* The lane's copies of the flag differ only where the copy of E taken with them is at least W,
  and the lane's window copy is W or its reset value 0.

Since the old numbering needs ``a_old <= W < a_old``, no hit can be filed by it in that bunch.
A LATE_WINDOW written between a rise and the end of its old numbering is not covered, as before.
At LATE_WINDOW 15, ``late_window + 1`` wraps to 0 and the copy keeps fifteen bunches where the
design keeps none, and the check finds that difference. The argument holds up to 14.

Write-through read (20)
~~~~~~~~~~~~~~~~~~~~~~~

We read the kit's model of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (its functional core in
``libs.ref/sg13g2_sram/verilog``). With ``A_MEN`` and ``A_WEN`` high it writes the masked word,
and with ``A_REN`` also high it loads the same merged word into its output register. Its comment
calls this write-through. With ``A_WEN`` low and ``A_REN`` high it reads. ``scripts/sram_model.sv``
behaves the same. With ``A_REN`` held at 1, the macro output therefore changes after every write,
and the wrapper's read register shows the written word one edge later. The memory itself is
written the same way in both copies.

The readers were read, not proved. The v writer's ``read_data`` is ``v_bucket`` in
``rtl/sector.sv``, which goes only to the cache's ``write_v_bucket``. The cache takes it when
``cache_write`` is high, which is ``pair_read`` three edges later through ``pair_pipe_valid`` in
``rtl/pair_scheduler.sv`` with no stall. ``pair_read`` needs both writers' read slots. Every value
that the cache takes is therefore the read register three edges after a read that the v writer
accepted.

The proof takes the stereo ``bucket_writer`` with the functional SRAM model and free inputs. Both
copies start in reset with the same memory contents. Every writer output except ``read_data`` is
equal in every cycle, and ``read_data`` is equal three edges after every accepted read. An address
held at a free value stands for every address. The invariant says that every register pair is
equal (write stage, cursor, request, fill counts, pending counts, the probed word), that the
request one edge after an accepted read is that read, and that the macro outputs are equal two
edges after an accepted read of the probed word. Taken one edge later, ``read_data`` differs after
a write in the next slot, and the check finds it.

Two attempts did not finish. Yosys's ``sat`` on the writer with the whole memory compared did not
end the base case of length 1 in 25 minutes, nor on the SRAM wrapper alone in 3 minutes. SBY with
a comparison of the whole array did not finish in 10 minutes. The probed address made the proof
close in seconds.

What this pass leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~

* All five survivors of the top are now shown to reach no output. 3 is proved whole, and 9 is
  proved in two halves joined by reading ``rtl/matcher.sv``. 17, 20 and 29 are proved on their
  units, joined to the top by the facts read above. Sign-off still counts 25 of 30 at the top,
  since it replaces a mutant only when its own proof of the whole top decides within about a
  minute. Nothing in sign-off or the draw was changed, so the top stays OPEN on mutants.
* The sector's survivors are as in the fourth pass.
* We did not re-run sign-off's mutant check in this pass.

Sector: pairless x hits at a cut
--------------------------------

The interface left open whether a cut search counts an x hit that has no pair. The design counts
every x hit of the cut bin that no finished job took, since such a hit belongs to no job, and the
plan and the interface now say so. That made two of the sector's survivors visible, both of which
turn an inactive position into a job without tests: the nonzero flag of u bin 12, position 10
(12), and the centre-pair flag of position 6 (29). Such a job retires ahead of a heavy job at a
higher position and takes its x hit out of the count.

The case ``pairless_at_cut`` (overload run, also ``+test=pairless_cut``, commit 76177e1) puts into
bin 12 of each sector in turn four early x hits at position 11 with two quadrants of 16 accepted
pairs each, an early x hit at position 6 with no u or v hit near it, and one at position 10 with a
v hit alone. The 128 pairs hold the builder and the search behind it past the deadline, so no job
of the bin finishes and SEARCH_DROP must rise by exactly six in each sector. With copies of the
RTL mutated by hand as 12 and 29 (every sector copy), the overload run failed in all four sectors:

.. code-block:: text

   BENCH FAIL 187963000 ns: SEARCH_DROP rose by 5 for the cut search of bin 12 in sector 0, expected 6

Sign-off's own draw on that bench (``signoff run signoff/sector.toml --only design,bench,mutants
-j 5 --out build/mut5-sector``) then caught 27 of 30 over all modules and 17 of 20 in control
logic, against 26 and 14. The survivors left are 0 (lookup order from the ring head), 20 (the u
fill clear) and 26 (the epoch bit, proved equal). The run failed only because the pending row
``sector:mutants`` no longer had anything under it; the row and the top's ``matcher:levels`` row
are gone.

The first form of the case had all its hits in one bunch and sector 2 alone. Four x hits of a
bunch filled their slots, so the hits without pairs were not sent, and a ring read between the
bin test and the choice of bunch let the case fall into bin 11 once. The case now reads the
counter first and checks that it fell into bin 12.
