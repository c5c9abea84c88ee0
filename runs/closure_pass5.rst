Fifth closure pass
==================

This pass took the sector to SIGNOFF PASS and made the top's scan chains shift. The whole run
below is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 3f9b096 with an
empty ``build/``.

Sector mutants
--------------

At commit cdcabfd the sector caught 25 of 30 mutants against 26, and its run was the only thing
that kept the top's level check open. The interface did not say whether a cut search counts an x
hit that has no pair. The design counts every x hit of the cut bin that no finished job took, and
the plan and the interface now say so. Two survivors (the nonzero flag of u bin 12 at position
10, and the centre-pair flag of position 6) turn such a hit into a job without tests, which
retires ahead of a heavy job and takes the hit out of the count. The new case ``pairless_at_cut``
in the overload run holds a cut search in bin 12 of each sector and expects SEARCH_DROP to rise by
exactly six (run record "Mutant survivors, fourth pass", section "Sector: pairless x hits at a
cut"). Sign-off's draw then caught 27 of 30.

Scan chains
-----------

``make scan-flush`` shifts every chain of both final netlists in simulation. On the release
netlists the sector's 16 chains passed and none of the top's 73 did, because the reset
synchronizers and release registers sat in the top's chains and cleared the design while they
shifted. The scan swap now keeps those 28 flops out of the chains, and the tester aligns the
clock root in functional mode before it shifts (run record "Scan chain flush",
``doc/integration.rst``). The flush is now one of the project checks of ``make signoff``.

The new layout moved the top's clock tree. With the skew bound at 0.3 ns the builder clocked the
sectors' registers up to 0.21 ns after the top's register mean, and ``scan_out[7]`` missed
functional setup by 0.140 ns. At 0.2 ns the sectors' registers lie within 0.04 ns of the mean and
that path has +0.070 ns, but recovery from the region 9 release register into the derandomizer
misses by 0.031 ns (run record "Sectors' clock arrival at the top"). That miss is listed.

Top mutants
-----------

All five survivors of the top are now proved to reach no output on their units (run record
"Mutant survivors, fourth pass", section "Fifth pass"; ``make mutant-proofs``, 13 of 13 entries in
about four minutes). Sign-off replaces such a mutant only when its own proof of the whole top
decides within a minute, which none of these does, so the row now starts with ``tool:`` and the
project's proofs stand in.

Whole run
---------

We cloned commit 3f9b096 into an empty folder and ran ``make signoff SIGNOFF_ARGS=--record``
from 00:27 to 02:48. While the sector's sign-off ran, a separate ``make matcher-gds`` was started
in the same clone to save time. It overlapped with ``make signoff``'s own top stages, which then
redid the top from the clock tree to the GDS. The top's final DEF is byte for byte the one that
the skew-bound run of the sectors' clock arrival record made (same SHA-256), and the ECO report
is the same, so the overlap changed nothing. It is not the single call that the release wants.

.. code-block:: text

   SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        47 of 48 items passed, 2096 s
           fail recovery/func/slow_1p08V_125C: -0.031112 ns (at least 0), rst_region_n[9]$_DFF_PN0_/Q
           to u_derandomizer/word_data[9]$_DFFE_PN0P_/RESET_B; 8 of 4990 endpoints miss, by 0.2019 ns in all
   OPEN  mutants      1 of 2 items passed, 3620 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN matcher (not signed off): 28 passed; open: mutants, slack

=================================== ================ ================ ================
figure                              sector           top, cdcabfd     top, 3f9b096
=================================== ================ ================ ================
setup slack, func slow              +0.127 ns        +0.145 ns        +0.069 ns
recovery slack, func slow           met              met              -0.031 ns
hold slack, worst corner            +0.107 ns        +0.103 ns        +0.124 ns
power, workload, typical            66.7 mW          312.2 mW         315.1 mW
IR drop                             0.025%           0.088%           0.143%
mutants, all and control            27, 17           25, 20           25, 20
gate-level runs                     24 of 24         24 of 24         24 of 24
cell area                           957,482 um2      559,243 um2      564,512 um2
=================================== ================ ================ ================

Sign-off's single slack figure for the top (``setup_slack_ns`` in ``runs/signoff.csv``) is the
recovery miss; functional setup alone has +0.069 ns on ``lane_word[2]`` into
``stage1_walk[1]``, from the run of the sectors' clock arrival record on the same layout. The
sector's figures equal those of commit cdcabfd, since its layout did not change.

The project checks ran on the same layouts. All passed but flat timing, which fails on the same
eight recovery endpoints (func slow setup WNS -0.032 ns, TNS -0.208 ns) and passes hold at
+0.124 ns. The scan flush passed both levels (16 chains of the sector, 73 of the top, 28 flops
kept out, 3,408 shift cycles). Crossing pairs reach 0.365 ns at slow and 0.159 ns at fast
against 0.7 ns, clk_core's insertion is 3.243 ns, utilization is 51.3% and 54.2%, the strips'
routing use is at most 49.5% (Metal4 beside the merge), and TopMetal2 spacing is clean. The
clock-slew check is skipped, as before, since no constraint sets a clock-path slew limit. The layout pictures in ``doc/`` are
from ``make pictures`` in the same clone.

A CI trial on a clean clone of 3f9b096 with an empty HOME passed 8 of 8 steps in 24 minutes while
the whole run was going. ``make bench-seeds`` passed busy and reset at seeds 1 to 10, and failed
as it must when run on a build of the mutated RTL with the overload run.

After the run, ``make handoff`` and ``make bcr-gates`` ran in the same clone. The hand-off check
found every view consistent, with each corner's model within 7.6 ps of the routed top at slow,
5.5 ps at typical and 2.6 ps at fast (each on a ``scan_out`` output). The bcr case on the final
netlists of both levels gave 15 of 15 frames equal to the model's.

Not checked
-----------

* The integration notes keep the other figures of commit cdcabfd (port budgets, chain map
  aside).
* The recovery miss was not repaired. The flow's own timing reads recovery at reset pins 1.9 to
  5.0 ns short of sign-off and sets those paths apart, so no stage repairs them.
* The ECO stage's hold aim still rises with its setup aim. A separate step was tried on two layouts
  and gained nothing (``runs/closure_pass4.rst``), so the flow keeps the common one.
* The 28 flops kept out of the chains are not tested by them, and capture mode has neither
  constraints nor patterns.
* Neither level's sign-off budgets the skew between a sector's ``clk_bx`` and ``clk_core`` pins,
  which only flat timing sees (``runs/flat_timing.rst``).
* Review row F9 (LATE_WINDOW above 5) has no run; the register takes any value and the interface
  states the range.
* ``signoff run --release`` was not run, since it refuses any open item.
