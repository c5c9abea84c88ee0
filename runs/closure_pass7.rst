Seventh closure pass
====================

This pass gave the sector's constraints a setup budget for the skew between its clock pins,
which only flat timing had seen, and made one whole run of the result. The whole run is one
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 772f918 with an empty
``build/``, from 09:55 to 12:04 (129 minutes).

Setup budget between the sector's clocks
----------------------------------------

The sector's constraints kept 0.3 ns of hold uncertainty between its three clocks for the top's
skew between the clock pins, but setup between them had only the capturing clock's own
uncertainty (0.221 ns into ``clk_core``), as if the pins were aligned. They are not: the top
drives each pin through its own clock gate and tree, and the 5% derates act on each tree without
common-path credit. Flat timing of commit cdcabfd read 0.168 ns of launch after capture at sector
0's pins on its worst path, ``u_sector0/bunch[1]`` (``clk_bx``) to
``u_sector0/u_scheduler/last[2]`` (``clk_core``), which the sector alone timed at +0.207 ns
(``runs/flat_timing.rst``). The whole run of commit 5b0f827 missed flat timing by 0.145 ns on 53
such endpoints, and the top's lead of the divided clocks (commit 8ad5378) brought it only to
+0.013 ns, since that lead holds on average over the top's registers and not at each sector's
pins.

Fix (commit 772f918, constraints only): setup between any two of the sector's clocks now carries
0.2 ns on top of the capturing clock's uncertainty, in synthesis, layout and sign-off alike. The
top keeps its lead of 0.2 ns. Read on the sector of the whole run of 5b0f827 with sign-off's
parasitics, the new constraints leave its worst ``clk_bx`` to ``clk_core`` endpoint at +0.007 ns
(42 endpoints under 0.2 ns). The sector laid out under them has none under 0.5 ns: the worst
``clk_bx`` to ``clk_core`` endpoint has +0.774 ns and the worst ``clk_hit`` to ``clk_core`` one
+0.638 ns, both with the budget included.

We judged the change first on a trial in a working tree (run ``s7 trial``): the sector to GDS
under the new constraints and its sign-off as far as the slack check (stopped after that, since
the whole run repeats it), the top laid out on it, the top's slack check
(``signoff run signoff/matcher.toml --only slack``) and flat timing on those two layouts.

=============================================  ==================  ==================
slow corner, ns                                ``s6 top 4``        ``s7 trial``
=============================================  ==================  ==================
flat timing, func setup                        +0.013              +0.126
flat timing, func hold (fast)                  +0.100              +0.109
top sign-off setup, func                       +0.050              +0.128
top sign-off hold, worst corner                +0.100              +0.109
top ECO stage, sign-off extraction, before     +0.078              -0.470
top ECO stage, sign-off extraction, after      (no repair)         +0.054
=============================================  ==================  ==================

The new sector changed the top's netlist and layout too. Its ECO stage started at -0.470 ns on
its own sign-off extraction and ended one round at +0.054 ns; sign-off's slack check then gave
+0.128 ns. The two figures differ by more than on earlier layouts, and the cause was not read.
The flow's own final timing report of this top shows -0.404 ns on ``u_sector0/scan_en``: the
flow's constraints time the scan enable at the core period into the sectors' pins, where
sign-off's shift mode gives it half of a 40 ns period, so this is not a miss at sign-off.

Whole run
---------

.. code-block:: text

   SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 2293 s
   OPEN  mutants      1 of 2 items passed, 3600 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN matcher (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Both final DEFs are byte for byte those of the trial (SHA-256 28409f80... for the sector and
570663c9... for the top), so the trial's figures above are the whole run's. The top's mutant
check, its fourth attempt under sign-off 1.6d, left the same five survivors (3, 9, 17, 20 and 29),
whose own proofs did not decide; the row stays a ``tool:`` row.

=================================== ============== ============== ============== ==============
figure                              sector         sector         top            top
                                    5b0f827        772f918        5b0f827        772f918
=================================== ============== ============== ============== ==============
setup slack, func slow              +0.127 ns      +0.123 ns      +0.067 ns      +0.128 ns
recovery slack, func slow           met            met            +0.289 ns      +2.183 ns
hold slack, worst corner            +0.107 ns      +0.111 ns      +0.105 ns      +0.109 ns
power, workload, typical            66.7 mW        73.5 mW        315.0 mW       341.9 mW
IR drop                             0.025%         0.036%         0.119%         0.068%
mutants, all and control            27, 17         27, 17         25, 20         25, 20
gate-level runs                     24 of 24       24 of 24       24 of 24       24 of 24
cell area                           957,482 um2    966,195 um2    566,140 um2    564,153 um2
cells after synthesis               45,322         45,149         21,626         21,630
=================================== ============== ============== ============== ==============

Project checks on the same layouts, all passed:

* flat timing: func slow setup +0.126 ns, func fast hold +0.109 ns, shift mode at least 28.9 ns
  of setup and +0.109 ns of hold;
* crossing pairs: 0.569 ns at slow and 0.201 ns at fast against 0.7 ns (0.375 and 0.134 ns in the
  whole run of 5b0f827); the worst pair lies in the top, ``g_plane[2].u_hit_input/pin_data[63]``
  to ``lane_word[31]``;
* insertion delay of ``clk_core`` 3.590 ns at slow with the SRAM clock pins (limit 5.9 ns);
* utilization 51.3% and 54.2%; the strips' routing use at most 52.2% (Metal4, east strip south of
  the middle); TopMetal2 spacing clean;
* scan flush: 16 chains of the sector and 73 of the top, 28 flops kept out, 3,408 shift cycles;
* the clock-slew check is skipped, as before, since no constraint sets a clock-path slew limit.

``make handoff``, ``make bcr-gates`` and ``make pictures`` ran afterwards in the same clone
(12:04 to 12:09): the hand-off check found every view consistent, the models within 8.1, 4.6
and 3.5 ps of the routed top at slow, typical and fast; the bcr run on the final netlists gave 15
of 15 frames; the pictures in ``doc/`` are from this clone.

The sector's power rose by 6.8 mW (10%). Sign-off's power report by instance puts the whole rise
in the ``clk_core`` tree: 2,757 clock buffers and 22.8 mW against 1,377 and 16.2 mW. The tree
builder's log shows why: on the new placement it planned a tree with skew on purpose (within
51 ps), with two to five sinks a buffer, where the earlier layout got a balanced tree of mostly
seven or eight. The flow leaves that choice to the builder, and no limit covers power; we did not
change it. At the top the four sectors add 27 mW.

The router left 34 Metal3 spacing markers at the top, all on the sectors' east edge at
x = 2,591.14 um, 0.34 um inside the outline (27 at sector 0, 5 at sector 3, 2 at sector 2). We read
one in full (sector 3, ``trip_data[11]``): the abstract writes the sector's own wire into the pin
as an obstruction (Metal3, x 2,311.345 to 2,317.54 um in the sector), which overlaps the pin
(2,317.2 to 2,317.92 um), and the router takes the gap between that obstruction and its own wire
on the pin for a spacing between two nets. In the merged GDS each of the 34 marker windows, read
with KLayout's Python module, holds a single merged Metal3 polygon (the sector's wire, the pin and
the top's landing) and no space or notch under 0.21 um. Sign-off's DRC of the top passed.

Review row F9: late hits at the window's limit
----------------------------------------------

Row F9 of the review table (a u or v hit waiting in a full write FIFO is written after its bin
was reused, for a late-hit window of 7 or 8) had no covering run; its fix is the interface's
range of 0 to 5. Commits 2a3f99f to ece348d add a case to the ring run, after its window rewrite
to LATE_WINDOW 5 and LATENCY 12: eight tracks of one bunch ``b`` in sector 1, whose u and v hits
are sent two, three and four bunches late on position edges (each written twice) behind four edge
hits of ``b + 1``, and the same in sector 2 while the searches of the five bins before ``b``
take the arrays' read slots. In ``b + 16``, when the bin is reused, each x strip comes again with
u and v partners six strips off, so a late hit written into the reused bin would make a triplet
that no frame expects. None appeared: in sector 1 all eight triplets came out in ``b``; in sector
2 the search of ``b`` was cut (SEARCH_DROP 7), one triplet came out in ``b``, and the seven lost x
hits were found in the drop counters. With the model made to expect late hits 16 bunches later,
the run failed with 49 errors. The model does not time a search that waits for queued hits, which
is a new row in ``tb/pending`` (search behind writes). Setting LATE_WINDOW 7 or 8 in the design
under this load cut nearly every search and put no triplet 16 bunches late, which shows nothing
either way about F9's fault outside the range.

Sign-off's function checks of both levels ran again on commit 7967363, which holds the case
(``signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 4`` with an output folder
of its own): the bench passed at both levels (17 and 16 items), coverage 100% of lines and 99.2% and 99.3% of
branches, mutants 27 and 17 at the sector (PASS) and 25 and 20 at the top (open on the same five
survivors). The gate-level runs ran again with that bench on the whole run's netlists, from a
working tree of commit 7967363 whose ``build/`` points at the whole run's layouts
(``--only gatesim``): 24 of 24 at each level, the ring run among them on the synthesized and
the final netlists.

A CI trial on a clean clone of commit 7967363, started with an empty environment, passed 8 of 8
steps in 23 minutes.

Not checked
-----------

* The top's mutant check stays open on its ``tool:`` row (25 of 30, the same five survivors).
* The trial stopped the sector's sign-off after the slack check; the whole run repeated every
  check on the same layouts.
* The gap between the top's ECO figure on its own sign-off extraction (+0.054 ns) and sign-off's
  slack was not read to its cause. The ECO's worst endpoint is the enable of the east port's
  clock gate (``u_track_output/u_data_gate``), which sign-off times at +0.159 ns; sign-off's worst
  is ``g_plane[0].u_time_correction/access_read_data[3]`` to
  ``u_register_access/read_data[3]`` (+0.128 ns).
* The crossing pairs' largest difference rose from 0.375 to 0.569 ns (limit 0.7 ns); the cause in
  the top's tree was not read.
* The sector's useful-skew clock tree (power above) was not compared with a balanced one on the
  same placement.
