Closure history
===============

Wolfville-TM went from the first placement of its real RTL to the whole run of commit 1c0ead0 in
the passes below, each with its own run record. ``runs/runs.csv`` lists every layout run with its
slack.

Whole runs
----------

Each row is one whole ``make signoff`` of both levels. Setup is sign-off's worst functional setup
slack at the slow corner (recovery where the row says so), hold its worst hold slack over every
mode and corner, and power the workload run at the typical corner, the top's with the sectors. A
blank cell has no figure in the record.

================== ========== ========== ========== ============= ============ ===============
commit             sector     top        top hold   power         verdict      record
                   setup ns   setup ns   ns         sector, top
                                                    mW
================== ========== ========== ========== ============= ============ ===============
e1aa018            +0.213     -0.417     -0.005                   FAIL, FAIL   signoff_first
c359506            +0.351     -0.039     -0.116                                signoff_first
0972d8d            -0.233     -0.823     -0.007     57.9                       closure_pass2
33fba96, 85feb23   +0.030     -0.044     +0.067     73.5, 336.5   OPEN, FAIL   closure_pass2
10b11c6            +0.145     -0.021     +0.095     66.7, 310.3   OPEN, OPEN   closure_pass3
cdcabfd            +0.127     +0.145     +0.103     66.7, 312.2   OPEN, OPEN   closure_pass4
3f9b096            +0.127     -0.031     +0.124     66.7, 315.1   PASS, OPEN   closure_pass5
                              recovery
5b0f827            +0.127     +0.067     +0.105     66.7, 315.0   PASS, OPEN   closure_pass6
772f918            +0.123     +0.128     +0.109     73.5, 341.9   PASS, OPEN   closure_pass7
270aedc            +0.069     +0.260     +0.107     65.9, 308.1   PASS, FAIL   closure_pass8
ea27e00            +0.096     +0.209     +0.109     67.9, 318.5   PASS, PASS   rtl_faults
ad1295c            +0.091     +0.080     +0.112     68.1, 319.0   PASS, FAIL   search_deadline
cc9715c            +0.094     +0.240     +0.087     68.0, 318.9   PASS, OPEN   search_deadline
afae3c0            +0.085     +0.164     +0.112     68.0, 319.0   PASS, OPEN   search_deadline
a56df60            +0.117     +0.217     +0.110     67.2, 316.5   OPEN, OPEN   search_margin
9a4c6c1            +0.098                +0.069     69.7,         PASS, FAIL   stated_deadline
8ff4b55            +0.035     +0.196     +0.086     68.9, 322.6   PASS, OPEN   stated_deadline
7e69908            +0.052     +0.256     +0.094     67.5, 317.5   PASS, OPEN   hits_in_window
07a2ebb            +0.039     +0.178     +0.112     67.8, 317.9   PASS, OPEN   clock_slew
1be46c0            +0.039     +0.011     +0.142     67.8, 318.0   PASS, OPEN   clock_slew
cee5508            +0.039     +0.044     +0.120     67.8, 318.8   PASS, OPEN   clock_slew
be57bc2            +0.069     +0.179     +0.112     67.4, 318.1   PASS, FAIL   least_latency_search
01cd960            +0.076     +0.125     +0.097     67.3, 316.8   FAIL, FAIL   least_latency_search
1c0ead0            +0.009     +0.287     +0.088     67.5, 317.7   OPEN, OPEN   burst_search
================== ========== ========== ========== ============= ============ ===============

The freeze row is the sector at commit 33fba96 and the top at 85feb23. In the whole runs of
07a2ebb and 1be46c0 project checks failed beside sign-off: the floorplan check (rows in the
channels) in the first, flat timing (-0.011 ns) and the shift clock's spread (0.768 ns) in the
second, and in cee5508 only the clock-path slew check, on four pins of the top's clock trunks
(``runs/clock_slew.rst``). The sector of 01cd960 failed its mutant check alone, and the top
failed the check of the levels on that verdict; its project checks failed on the shift clock's
spread and the clock-path slew (``runs/least_latency_search.rst``). In 1c0ead0 both levels are
open on their mutant checks under ``tool:`` rows, the top also on the sector's open verdict, and
every project check passed but the clock-path slew, on three trunk pins (``runs/burst_search.rst``).

First layouts
-------------

The first placement of the real RTL (commit 73ffca8, ``runs/real_rtl_placement.rst``) showed a
sector 1.8 times the planned cell area and 7,289 flops, which led to 16 scan chains a sector and
a fixed sector height. The top's placement stage gained setup repair on placement wires
(``runs/placement_repair.rst``). Taking the sector to GDS settled the balance of its three
clocks, a buffer at every port and the SRAM read registers drawn to their data pins
(``runs/sector_to_gds.rst``). The top's first floorplan did not route, and the corridors beside
the sector column, the channel under it and the sector abstract with open strap gaps came from
that (``runs/top_routing.rst``).

The first full sign-off (commit e1aa018, ``runs/signoff_first.rst``) failed at both levels: the
sector's bench, and at the top also setup (-0.417 ns), recovery, shift hold, ten antenna nets and
the ring's crossings. The second run, on commit c359506 with the repair on routed wires, brought
the top's setup to -0.039 ns.

Second pass and the RTL freeze
------------------------------

The second pass (``runs/closure_pass2.rst``) took both levels from the first-pass RTL (commit
0972d8d) to the frozen RTL of commit 5ce3329. Its fixes were the SRAM read register loading every
cycle, antenna diodes at the sectors' inputs and beside the top's gates (499), chain balance,
a bunch-number copy for each hit lane, nine core reset release registers, the east port's
registers clocked 0.2 ns after the mean, a shift-mode hold stage and 0.3 ns of hold uncertainty
between the sector's clocks. The freeze run left the top 0.044 ns short on configuration paths
into sector 1, and the mutant checks at 21 and 19 of 30.

Third pass
----------

Three faults found after the freeze changed the RTL, each with its failing case
(``runs/closure_pass3.rst``): the search cut behind the builder's backlog (review F12, commit
7e93bb9), the release registers cleared by ``rst_n`` (commit f1900ba) and the first trigger frame
after a lowered LATENCY (review F13, commit 00d0e52). The RTL changes since the freeze carry
their reasons in the third and fourth records, and the later passes changed only constraints,
the flow, the bench and the documents. The new top did not route with the derandomizer SRAM at
mid-height, so it moved to the north end of the east strip. The whole run of commit 10b11c6 left
the top 0.021 ns short on seven endpoints behind ``trk_ready``.

Fourth pass and release 1.0
---------------------------

The fourth pass (``runs/closure_pass4.rst``) changed the top's RTL at the causes of its misses:
the east port's data behind a clock gate, prepared correction words in the time correction, a
configuration copy per sector, 17 reset release registers and a ninth scan chain. The layout
tool's extraction had taken a tenth of the LEF's via resistance from the platform settings. With
the LEF's values it agrees with sign-off, and the new ECO stage extracts as sign-off does. Reset
trees from each release register and the kit's slew limits followed. The whole run of commit
cdcabfd met timing at both levels (+0.127 and +0.145 ns) and became release 1.0
(``runs/release_1_0.rst``), open at both levels on the mutant check. Flat timing on that build
passed by +0.012 ns inside sector 0 (``runs/flat_timing.rst``). The survivors of both levels were
worked through in ``runs/mutants_pass4.rst``.

Fifth pass
----------

The sector reached SIGNOFF PASS at commit 3f9b096 (``runs/closure_pass5.rst``). Its mutant
check caught 27 of 30 once the overload run held a cut search with a pairless x hit
(``pairless_at_cut``). The release's top chains did not flush, because the reset synchronizers
and release registers sat in them, and those 28 flops are now kept out of the chains
(``runs/scan_flush.rst``). A skew bound of 0.3 ns on the top's tree gave -0.140 ns on
``scan_out[7]``, so the bound is 0.2 ns (``runs/sector_clock_arrival.rst``). That layout missed
recovery from the region 9 release register by 0.031 ns. All five survivors of the top's mutant
check were proved to reach no output, and its pending row became a ``tool:`` row.

Sixth pass
----------

Each release register now stands at the middle of its loads' span, not at their median (commit
8de9d25), and recovery from region 9 went to +0.289 ns (``runs/closure_pass6.rst``). Moving the
release registers alone gave -0.430 ns on ``scan_out[7]`` until each sector output on a channel
edge left through a buffer at the channel's end on the side of its loads (commit 6e12760). The whole run of commit 5b0f827
met sign-off at both levels but the top's mutant check, and missed flat timing by 0.145 ns on 53
endpoints inside the sectors' pair schedulers. The top's divided clocks were then balanced to
arrive 0.2 ns before ``clk_core`` (commit 8ad5378), which gave flat timing +0.013 ns on a
top-only layout whose DRC was not checked. A lead of 0.3 ns ended the ECO stage at -0.214 ns and
was not kept.

Seventh pass
------------

Setup between any two of the sector's clocks carries 0.2 ns more uncertainty for the top's
separate trees (commit 772f918, ``runs/closure_pass7.rst``). The whole run gave SIGNOFF PASS at
the sector and SIGNOFF OPEN at the top on its mutant check alone, with flat timing at +0.126 ns.
The new sector moved the top's ECO start to -0.470 ns before it repaired. On the new placement
the tree builder chose a sector tree with skew on purpose, with 2,757 clock buffers against
1,377 and 6.8 mW more a sector (``runs/clock_power.rst``). Commits 2a3f99f to ece348d then
covered review row F9 with late hits at LATE_WINDOW 5 in the ring run, and sign-off's function
checks and gate-level runs on commit 7967363 gave the whole run's figures again.

Search deadline and east corridor
---------------------------------

The search deadline moved a bunch later and the frame latency with it, the east corridor gave 38
sites to the east strip's rows, and two flow faults found on the way were mended: the sector's
chain outputs are sized for the top's channel wire, and the reset trees are kept from repair in
every stage (``runs/search_deadline.rst``). The whole run of ad1295c failed the top's mutant check
at 25 of 30, where an analysis that had set survivor 21 aside no longer finished, and that of
cc9715c, with the flow fixes, left it open under a ``tool:`` row with every project check passing.
A search now opens before the u and v hits of ``c + 1`` are written, and each filing lane keeps its
own copy of the internal index, which closed the top once more (whole run of afae3c0).

Search margin
-------------

The search plans its jobs from its own bin's closure, the pair test packs the u slots as it packs
the v slots, and the builder takes two accepted pairs a cycle, so the busiest sector's rate cuts no
search at any LATENCY in the bench (``runs/search_margin.rst``). The deadline and frame stated
before the RTL faults' mends were tried on this RTL and still lost triplets at the least LATENCY.
A whole run of 94634d3 was stopped after the sector's sign-off failed its RTL check, which could
not follow the builder's two-push FIFO, and its mutant check; the whole run of a56df60, with the
builder's registers resting on the RTL check's random runs, left both levels open on their mutant
checks alone, with every project check passing.

Stated deadline
---------------

The hit words reach the sectors' port registers two core edges earlier, with no bus register
between the filing registers and the sectors, so a bin closes at the bunch edge where its last hits
arrive. Jobs of early x hits of ``c + 1`` read their x bucket when planned, and the builder's
output FIFO has 20 entries. With these the cut at ``n = c + LATENCY`` and the frame at
``LATENCY + 4`` hold the busiest sector's rate in every seed run (``runs/stated_deadline.rst``).
The whole run of 9a4c6c1 failed the top's electrical check on one slew and the sector's
utilization at 55.1%; the ECO stage now repairs slew as it repairs capacitance, and the whole run
of 8ff4b55 signed the sector off, with the top open on its mutant check alone.

The top's mutant check
----------------------

The top's draw of 30 has caught 25 since commit cdcabfd against 26 needed, and its five
survivors (3, 9, 17, 20 and 29) are proved on their units to reach no output
(``make mutant-proofs``, 13 of 13 entries). Sign-off replaces such a mutant only when its own
proof of the whole top decides, and each proof keeps 20 s of processor time whatever the patience
setting. Under sign-off 1.6d it decided none of them in the whole runs of 5b0f827 and 772f918, in
a run with ``--only mutants`` and in a trial with patience 12. The project's proofs stand in.

Noticed along the way
---------------------

* The top's layout moves by tenths of a nanosecond with small changes. A placement density of
  0.60 gave -0.440 ns on ``trk_ready`` (fourth pass), while top setup held at +0.067, +0.050 and
  +0.128 ns on the last three layouts.
* The flow's own timing reads recovery at reset pins well short of sign-off and repairs none of
  it. Recovery passes by placement (+0.289, +1.724 and +2.183 ns on the last three layouts).
* The bench model's limits are rows in ``tb/pending``: filing delay, table drop victim, first hit
  edge, search drop range, search reads, search behind writes, capture buffer, derandomizer room,
  ring wait after reset and the latency probe.
* The bcr run's frames were shown on RTL and netlists (``runs/bcr_frames.rst``). The hand-off
  views are described in ``runs/handoff_views.rst``, and in the seventh pass their models stayed
  within 8.1 ps of the routed top.
* Sizes by unit and search width are in ``runs/sizes.rst``, CI time in ``runs/ci_time.rst``.
* The ten RTL faults found against the specification, their bench cases, the layout trials that
  followed and the whole run of commit ea27e00 are in ``runs/rtl_faults.rst`` and
  ``runs/search_rate.rst``.
* The busiest sector's load with hits anywhere in their window, the search change that carries it
  at EDGE_WINDOW 0, its experiments, the review of the changed plan and the whole run of 7e69908
  (sector signed off, top open on its mutant check alone) are in ``runs/hits_in_window.rst``.
* Clock-path slew at every pin of the clock network, the check that now reads it, the sector's
  tree that meets the limit, the top's trunks that do not, the alignment of the sectors' clock
  pins and the whole runs of 07a2ebb, 1be46c0 and cee5508 are in ``runs/clock_slew.rst``.
* Searches cut at the least LATENCY with the busiest sector's load: the tester taking ready jobs
  in any order, empty buckets left unread, reads of later searches put behind the writes of
  ``c + 1``, the sector bench as sign-off's extra bench, the notch fill at the GDS merge and the
  whole runs of be57bc2 and 01cd960 are in ``runs/least_latency_search.rst``.
* A burst of chance triplets at the least LATENCY: the builder's room count, a test that enters
  at its search's cut, four draws of synthesis, the clock tree's early-register floor, trunk ends
  and port buffers, and the whole run of 1c0ead0 are in ``runs/burst_search.rst``.
