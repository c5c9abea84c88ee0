RTL faults found against the specification
==========================================

Ten faults of the laid-out RTL were shown on legal input against rules of the
interface and the plan. This record gives each fault's bench case, the mend,
the figures of the documents that moved, the layout trials that followed, and
what is still open. The search rate and the waiting end markers have their own
record (``runs/search_rate.rst``).

Bench cases
-----------

Each fault has a case in the project's bench, written from the fault's rule and
input. Each was seen to fail on the RTL of commit ab695de with the bench as it
then stood, and passes on the mended RTL. Sign-off's bench takes twelve runs at
most, so each case rides in one of the twelve runs, after its own scenarios,
and ``ring_after_reset`` sweeps 26 reset lengths 40 ns apart where it was
written with 101 lengths 10 ns apart. The bench's hit timing then moved to
the mended interface (below), and on that bench every run fails on ab695de,
because its frames come a bunch earlier.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - on ab695de
   * - 1 late-hit window one bunch short at the pins
     - case ``window`` (run ``split``), LATE_WINDOW 0 to 5, tracks exactly LATE_WINDOW late in
       both words of both hit cycles, four more one bunch later
     - 30 errors: no track at LATE_WINDOW 0, OUT_OF_WINDOW 24 against 12 at 3
   * - 2 lagging merge drops a lone burst
     - case ``merge_burst`` (run ``backpressure``), 24 triplets of one bunch
     - 18 of 24 left, DERAND_DROP 12 over two bursts
   * - 3 one-sector excess, triplets with another bunch's number
     - case ``merge_lag`` (run ``overload``)
     - 319 triplets under a number 32 bunches later
   * - 4 DERAND_DROP one a cycle, late
     - case ``drop_count`` (run ``overload``), flood with ``trk_ready`` low then high
     - DERAND_DROP rose from 1,454 to 2,211 after the last triplet left
   * - 5 end markers lost past 31
     - sector bench run ``markers``, ``trip_ready`` 0 for 48 bunches
     - 32 end markers lost
   * - 6 search rate
     - case ``search_rate`` (run ``busy``): the busiest sector's rate at the default LATENCY,
       lone late x hits and light traffic at the least LATENCY
     - SEARCH_DROP 1 (1 to 17 over seeds 1 to 6), and 3 for lone x hits
   * - 7 width 8 at the least LATENCY
     - ``make sector-width-check``, sector bench run ``lone``
     - width 8 elaborates
   * - 8 realignment that skips edge 4
     - case ``realign_numbering`` (run ``bcr``), and the existing ``align``
     - bunch field and frame byte 10 for the triplet stamped 0
   * - 9 waiting ring access after ``rst_n``
     - case ``ring_after_reset`` (run ``ring``), reset lengths of 2 to 3 us
     - 39 of 101 lengths (10 ns apart) with a register changed
   * - 10 held access and read data cleared under a capture
     - case ``reset_mid_access`` (run ``reset``) with the ring handshake probe
       (``make bench``)
     - 41 probe errors, and ``reset_sweep`` fails on the probe

Mends
-----

* A word carries the low two bits of the internal index from the pin register,
  and each filing lane keeps the numbering of the two bunches before its own
  copy, so a hit is aged against the bunch in which it was presented (fault 1).
  The sector counts the words in its port registers as waiting, a search may
  start from the second core edge after ``n`` reaches ``c + W + 2``, the cut
  comes a bunch later, and a bin is cleared when ``n`` reaches it.
* The merge counts its lag from the bunch whose deadline is passing, drops
  other sectors' heads from 8 bunches behind, and drops every head, the
  winner's too, once its bin is 30 bunches old, in a count that cannot wrap
  (faults 2 and 3). The merge's drops and a refused triplet reach DERAND_DROP
  as one increment in their own cycle (fault 4).
* The waiting-marker count has ten bits and stops at 1,023 (fault 5).
* u and v bucket reads take their own array's slots, the builder's test queue
  has four entries, and a lone end marker joins the test before it (fault 6).
* Only width 16 elaborates (fault 7).
* The bunch counter steps its numbers on the core clock, and a realignment
  takes effect on the trigger link's edge 4 whether or not our pulse falls
  there. Bin records are written at the end of their bunch (fault 8).
* The ring node copies an own access whole on arrival and hands it to the core
  from held registers loaded only at a launch, with no reset. The read data
  have no reset either (faults 9 and 10).

Figures that moved
------------------

* A hit's age counts from the bunch in which its word is presented: the two
  ``clk_hit`` cycles that begin within it, taken at its second core edge and at
  the edge that starts the next bunch.
* The trigger frame latency is ``LATENCY + 5`` bunches (was ``+ 4``). The
  LATENCY range stays ``LATE_WINDOW + 5`` to 12.
* A search may start at the second core edge after ``n`` reaches ``c + W + 2``
  and is cut when ``n`` reaches ``c + LATENCY + 1``, 14 core cycles at the
  least LATENCY.
* The merge's lag is ``I - LATENCY - 3 - c``. It drops from 8 bunches behind,
  and forwards nothing once ``I - c`` reaches 30.
* The register access takes a table read one core cycle longer, at most 9 core
  cycles for an access, because a lane's answer is registered beside it (see
  the layout trials).
* When edge 4 is skipped, our bunch that runs through it is external bunch 0.

Bench
-----

The bench's hits of bunch ``b`` moved from the edge that starts ``b`` and its
second edge to the second and fourth edge, the two hit cycles that begin
within ``b``. The model ages each hit against that bunch alone, where it had
tried every filing delay from 2 to 8 core cycles and called the boundary
uncertain, so the pending row on the filing delay is gone. The model's search
estimate follows the new start and cut, and its frames the new latency. The
lagging merge may now drop the triplets of bursts that the old rule's wrap had
let through, so the model calls a bunch uncertain and DERAND_DROP a bound once
the merge may still hold it 8 bunches after its deadline (the ``overload``
run's cut cases gave DERAND_DROP 40 and 124, every triplet accounted for).

The bench's C++ compile took 25 minutes at the compiler's default optimization
(one function of 17 MB). It is built at -O0 now, in under two minutes, and
every run still ends within 30 seconds.

Layout trials
-------------

Trials of the mended RTL, each both levels from synthesis in a working tree,
with sign-off's timing check (``--only timing``) on the routed top, or the ECO
stage's copy of sign-off's extraction where marked:

.. list-table::
   :header-rows: 1

   * - trial
     - top setup (ns)
     - worst top path
   * - mends of faults 1 to 10 (sector: setup +0.096, hold +0.060)
     - -0.149
     - ``g_plane[0].u_time_correction/access_done`` to
       ``u_register_access/read_data[5]``, 1 ns slews on long nets
   * - a data slew bound of 0.6 ns in the top's flow
     - stopped
     - 504 pins over the bound after routing, repair rounds undone
   * - a lane's table answer registered in the register access
     - -0.130
     - ``g_plane[1].u_hit_filing/local_bin[0]`` to ``age[9]``: the choice
       of numbering set ahead of a 10-bit subtraction
   * - the three ages formed beside the choice
     - -0.573
     - the same path: synthesis shared the subtraction behind the choice
   * - the six ages kept apart in synthesis
     - -0.769
     - ``age[3]`` to ``out_bin[3]`` in a lane, and recovery -0.659 on the
       reset tree into the register access
   * - the top's repairs priced as its routed repair (ECO stage's
       extraction)
     - -1.030
     - the filing lanes' ages and bins
   * - the set chosen a cycle ahead and registered, both bins formed with
       the ages
     - +0.209, hold +0.109
     - none missing, and no ECO round needed

The flow's own extraction read the first path 0.35 ns better than sign-off's,
so the ECO stage's rounds did not reach it. The data slew bound was withdrawn.
Between the trials the top's worst paths moved with each placement, and only
the last trial took logic out of the filing lanes' paths: the set of a word's
bunch is chosen from the time correction's bits of the word that arrives next,
with the copies as they will then stand, which gives the same set as before
(the bench's window case checks both words and both hit cycles at every
window).

Whole run
---------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ea27e00
with an empty ``build/`` and an empty environment, 12:21 to 13:17:

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup / hold (ns)
     - +0.096 / +0.060
     - +0.209 / +0.109
   * - power, workload run (mW)
     - 67.9 (clock 15.9)
     - 318.5 with the sectors
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 26 of 30, 19 of 20
   * - cells after synthesis
     - 46,983
     - 23,056
   * - utilization (project check)
     - 53.2%
     - 58.1%, fails
   * - final DEF (SHA-256)
     - 325b71c6...
     - 4a9c545b...

Every other project check passed: flat timing +0.209 / +0.109 ns, clock skew
in every domain of both modes (shift ``clk_scan`` 0.638 ns at slow, the least
margin), crossing pairs 0.540 / 0.224 ns, clock slew 0.167 ns, strips 50.2%,
TopMetal2 spacing clean, scan flush of 16 and 73 chains. The top's mutant
check now reaches 26 of 30, and sign-off noted that nothing failed under the
pending row of its proofs, so that row was taken out after the run. A CI trial
of commit 7a13c5e in a clean clone with an empty environment passed 8 of 8
steps in 788 s while the whole run went on. ``make handoff`` and ``signoff run
--release`` were not run.

Still open
----------

* At the least LATENCY the busiest sector's rate still cuts searches (run
  ``rated_least_latency`` in ``make bench``, SEARCH_DROP 1 to 7 per 120 x hits
  over seeds), and in one draw two triplets were missing with no drop counted.
  Read at the sector's signals, that search was cut one cycle before its last
  job, which held an early x hit of the bin above whose quadrant only that
  search tests. The cut does not count such a hit (the plan's known gap), and
  the model called the triplets certain because it does not time the bucket
  reads: the tester ran 12 to 14 core cycles behind the edge at which ``n``
  reaches ``c + 4``, where the plan gives about 9. The run fails and is listed
  in ``tb/pending``. Sign-off's bench does not run it.
* The top's cells grew by 32,935 um2 with the mends (filing copies and the
  set chosen ahead, ring copies, merge and register access), so its
  utilization is 58.1% against the 54% target and its tolerance of 3 points
  (``tb/pending``).
* The sector bench assumes the sector's port timing of the interface. Its
  ``lone`` run presents a bin's hits in the first bunch in which the top may
  present them, not the last.
