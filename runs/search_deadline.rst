Search deadline and the top's east corridor
===========================================

This record covers the part of fault 6 of the RTL faults found against the specification that
was still open after ``runs/rtl_faults.rst`` (the busiest sector's rate at the least LATENCY), the
top's utilization, which the mends had taken to 58.1%, and the layout and sign-off that followed.

Cause
-----

At the least LATENCY (``W + 5``) a search had 14 core cycles from the edge that allows it (the
second core edge after ``n`` reaches ``c + W + 2``) to its cut at ``n = c + LATENCY + 1``. At the
busiest sector's rate the tester runs 12 to 14 core cycles behind that edge, because the u and v
reads wait for the search's two read slots of each frame while the writers take the other two,
so a search of three or four tests ended after its cut. The bench's ``rated_least_latency`` run
cut 2, 1, 2, 5, 7 and 4 x hits at seeds 1 to 6 on commit aaaf0b1.

The cut came three bunches before the frame of its bunch (frame latency ``LATENCY + 5``), and
the sector's count needs only one of them: it is final at the cut and reported at the next
``clk_bx`` edge, and the top registers the sum at the one after.

Fix
---

* The search of ``c`` may run while ``(n - c) mod 16`` lies between ``W + 2`` and
  ``LATENCY + 1`` and is cut when it reaches ``LATENCY + 2``. The sector reports the count a
  bunch after the cut, as before, so the frame latency is ``LATENCY + 6``. The least LATENCY
  leaves every search 18 core cycles, and the search of ``c`` still ends before bin ``c - 1`` is
  reused at ``n = c + 15``.
* In internal bunch 0 the sector's bunch number is 14 against bin 0, which now lies inside the
  deadline's range, so no cut comes before the number first steps after reset.
* The lagging merge counts its lag from internal index less ``LATENCY + 4``.
* LATENCY's range (``W + 5`` to 12) is unchanged. The new figures stand in the plan (Deadline,
  Merge and derandomizer, Trigger count) and the interface (Bunch frame, LATENCY).

A first build fired the scheduler's assertion that no bin passes distance 14 uncut at the first
bunch step after every reset (14 to 15). The assertion now waits for that step, as the deadline
does.

Bench
-----

The model's deadline, frame latency and merge lag follow the new figures, and the sector bench
checks ``count_bin`` and ``count_value`` at every bunch edge. The overload run holds four early x
hits with 24 accepted pairs (TOLERANCE 63) at the least LATENCY for LATE_WINDOW 0 to 5, which keep
the tester until two or three core cycles after ``n`` reaches ``c + LATENCY + 1``.

================================================== ============================= ===============
case                                               aaaf0b1                       ad1295c
================================================== ============================= ===============
24 pairs, must end whole                           cut: SEARCH_DROP 4, 18 or 20  SEARCH_DROP 0,
                                                   of 24 delivered               24 delivered
40 pairs, must be cut at ``c + LATENCY + 2``       cut, frames a bunch early     SEARCH_DROP 4,
                                                                                 32 delivered
``rated_least_latency``, seeds 1 to 6, 6 a seed    6 of 6 draws cut              3 of 36 draws cut
``rated_least_latency``, default seed, 24 draws                                  1 cut (bin 0)
``rated_least_latency``, seeds 1 to 10, 24 draws                                 16 failing checks
                                                                                 in 240 draws
================================================== ============================= ===============

``make bench`` on commit ad1295c: the twelve runs of sign-off's bench pass (figures
``lone_triplet_cycles`` 9, ``triplets_per_bunch`` 4.000), as do both sector runs and the width
check. Two runs of ``make bench`` fail and stand in ``tb/pending``:

* ``rated_least_latency``: at seed 1 the search of bin 13 was cut and one triplet lost with no
  drop counted, at seed 4 the search of bin 9 with two triplets lost and none counted (the plan's
  known gap, a neighbour's x hit whose one quadrant the cut search held), and at seed 5 the
  searches of bins 0 and 1 (one triplet lost, SEARCH_DROP 1).
* ``lone_first_test`` (new): a late x hit of bin ``c`` whose u and v hits of ``c + 1`` come in the
  last word that the window files is first tested 12 core cycles after the edge at every
  LATE_WINDOW from 0 to 5, against the plan's 8. The same hits as word 0 of their own bunch give 8
  (9 at LATE_WINDOW 0). The search waits until those hits are written, and still ends 6 core
  cycles before its cut.

Search start
------------

With the later deadline, ``lone_first_test`` timed the first test at 12 core cycles. A trace in
the sector at LATE_WINDOW 0 showed where they went: the allowing edge at cycle 1338, the last u
and v words of ``c + 1`` pushed in 1339 and written in 1341, the job planned only in 1342, the x
and centre-pair reads in 1344, the side pair in 1345 and the first test in 1350. The search
waited for every hit of ``c - 1`` to ``c + 1`` to be written before it opened.

* The search now opens while u and v hits of ``c + 1`` wait, takes the buckets of ``c + 1`` in
  their plane as filled, and holds only the lookups of ``c + 1`` pairs until the last write.
* A job planned while no buffered job needs a lookup goes straight to the lookup with its centre
  pair, a cycle earlier.
* A word that finds its write FIFO empty goes straight to the writer.

In the same trace the job is planned in 1338, the centre pair read in 1339, the x read in 1340,
the words of ``c + 1`` written in 1340, the side pair read in 1341 and the first test comes in
1346, 8 core cycles after the edge.

======================================== ====================== ======================
``make bench`` run                       ad1295c                 afae3c0
======================================== ====================== ======================
``lone_first_test``, LATE_WINDOW 0 to 5  12 core cycles, fails   8 core cycles, passes
``rated_least_latency``, default seed    1 of 24 draws cut       none of 24 cut, passes
``rated_least_latency``, seeds 1 to 10   16 failing checks in    6 failing checks in
                                         240 draws               240 draws
twelve sign-off runs, sector bench       pass                    pass
======================================== ====================== ======================

Two tries were left out: a second queued read per array changed nothing, and a builder that takes
a test while its full queue pops mended one draw but broke the overload run's deadline case and
took the sector's synthesis estimate to 0.07 ns.

The top did not close on the first layouts of this sector. After the two flow fixes below, the
best missed setup by 0.027 ns on one endpoint, from the bunch counter's internal index in the
north-east to the v lane's set choice in the south-west (``g_plane[2].u_hit_filing/presented[14]``),
a path that crosses the column on TopMetal1 and runs down the west strip with no buffer possible
over the sectors. The ECO left it there in three rounds, because the flow's extraction read
+0.164 ns on it. Each filing lane now counts the internal index itself, from the bunch counter's
reset and ``clk_bx`` edges, so that its set choice starts from a register beside the lane; an
assertion holds the copy equal to the counter. The next layout met sign-off's setup by +0.164 ns
(``signoff run --only slack,electrical`` on the working tree of commit c18ffcb). The whole run of
cc9715c below was made before this, on the RTL of ad1295c with the search that waits.

Layout fixes found on the way
-----------------------------

The first top layout on the changed sector missed sign-off by 0.226 ns on a functional output
budget, ``u_sector1/scan_out[5]`` to ``scan_out[21]``. Hold repair in the sector had left a
one-drive buffer at that pin, and the top's wire along the row-less channel to the buffer at its
end loaded it with 316 fF (slew 1.99 ns, 3.61 ns from the sector's clock pin to the pin). The
sector's flow constraints now load the chain outputs with 0.32 pF, and the pin got a four-drive
buffer; the next top layout met that budget by +0.600 ns.

That layout missed recovery by 0.239 ns on seven endpoints, from the x lane's release register.
The routed repair had shrunk a reset tree's buffers to the smallest drive and strung one of its
nets through 25 buffers, because the mark that keeps the trees from repair is not kept in a saved
database. Every stage now marks the trees' buffers and nets again when it loads the database.

On the RTL of ad1295c alone the two fixes moved the top's sign-off setup from +0.080 ns (whole
run of ad1295c) to +0.240 ns and its recovery from +0.196 to +2.252 ns (``signoff run --only
slack,electrical`` on the working tree of commit 3880e28).

Top utilization
---------------

The top's corridors beside the column had no rows, 60 um on each side. On the routed top of
commit ea27e00 the east corridor carried little:

.. code-block:: text

   box                layer        signal_um   supply_um   tracks_um   use_%
   east_corridor      Metal2           50759           0      441988    11.5
   east_corridor      Metal3           18999           0      501180     3.8
   east_corridor      Metal4           81341           0      441988    18.4
   east_corridor      Metal5           16695           0      501180     3.3
   east_corridor      TopMetal1         8167       18196       94712    27.8

The east corridor now keeps 87 sites (41.76 um), and its other 38 sites are rows of the east strip
(369 sites, 177.12 um). The outline is unchanged. On the layout of commit 6170591 (working tree,
not a clean clone):

================================== ================== ==================
top                                ea27e00 (whole run) 6170591 + corridor
================================== ================== ==================
cells over rows, netlist at place  58.1% (486,417 in  54.4% (490,414 in
                                   837,197 um2)       901,180 um2)
global route, gcell edges over     234                74
adjusted capacity (all with free
tracks)
east corridor, busiest layer       Metal4 18.4%       Metal4 18.9%
east strip, busiest band           Metal4 50.2%       Metal4 54.4%
flow's final setup, slow corner    +0.209 ns          +0.221 ns
================================== ================== ==================

Whole runs
----------

Three ``make signoff SIGNOFF_ARGS=--record`` runs in clean clones with an empty ``build/`` and
environment: ad1295c (deadline and corridor), cc9715c (with both flow fixes and the reset run's
words offered while the hit domain is in reset) and afae3c0 (with the search start and the lanes'
index copies).

.. code-block:: text

   ad1295c  SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ad1295c  SIGNOFF FAIL matcher (not signed off): 29 passed; failed: mutants; not applicable: ...
   cc9715c  SIGNOFF OPEN matcher (not signed off): 29 passed; open: mutants; not applicable: ...
   afae3c0  SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   afae3c0  SIGNOFF OPEN matcher (not signed off): 29 passed; open: mutants; not applicable: ...
   afae3c0  ok   utilization 54.1% (487310 um2 of cells in 901180 um2 of rows)

================================== =============== =============== =============== ===============
figure                             ea27e00         ad1295c         cc9715c         afae3c0
================================== =============== =============== =============== ===============
sector setup / hold (ns)           +0.096 / +0.060 +0.091 / +0.085 +0.094 / +0.092 +0.085 / +0.105
top setup / hold (ns)              +0.209 / +0.109 +0.080 / +0.112 +0.240 / +0.087 +0.164 / +0.112
top mutants, all                   26 of 30        25 of 30        25 of 30        25 of 30
sector / top power (mW)            67.9 / 318.5    68.1 / 319.0    68.0 / 318.9    68.0 / 319.0
top utilization (project check)    58.1%, fails    54.4%           54.0%           54.1%
crossing pairs, slow / fast (ns)   0.540 / 0.224   0.527 / 0.248   0.514 / 0.161   0.520 / 0.210
clk_scan skew, slow (ns)           0.638                           0.574           0.650
================================== =============== =============== =============== ===============

Every top verdict comes from the same five survivors of the draw (numbered 3, 11, 18, 21 and 29
in the draws up to cc9715c, and 3, 12, 19, 22 and 29 at afae3c0, where the lanes' index copies
added one mutant ahead of them). The whole run of ea27e00 had set the write-through one aside, as
a change of a RAM's reads that no output uses. On later RTL the analysis behind that stopped
unfinished under its limit of 110 s of processor time, in every run and in a mutants-only run at
patience 10, so it counts as a survivor. The ``tool:`` row ``matcher:mutants:all`` in
``tb/pending`` records this, with ``make mutant-proofs`` standing in; every other check of both
levels and every project check passed in the runs of cc9715c and afae3c0.

Not run: ``signoff run --release``.
