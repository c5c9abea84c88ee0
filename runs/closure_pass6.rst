Sixth closure pass
==================

This pass removed the top's recovery miss at its cause, met the new layout's functional output
budgets by a placement rule for the sectors' channel-facing outputs, balanced the top's divided
clocks ahead of clk_core so that flat timing passes, and tried the top's mutant check again under
the current sign-off version. The whole run below is one
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 5b0f827 with an empty
``build/``, from 04:57 to 07:00 (143 minutes).

Recovery at the top
-------------------

At commit 3f9b096 recovery from ``rst_region_n[9]`` into the derandomizer missed by 0.031 ns at
the slow corner. We read the placement of that region on the final database: its 965 reset pins
lie in two clusters, about 720 at the south end of the east strip (y 0 to 1,000 um) and about
250 beside the derandomizer SRAM at the north (y 2,250 to 3,100 um). The flow put each release
register at the median of its loads, which for this region is in the southern cluster, at
y = 635 um. The branch to the northern cluster then ran 2.4 mm, and the routed repair strung
about 40 slew buffers of 0.1 ns each along it (they appear first in the scan-shift and ECO
stages). The reset reached ``u_derandomizer/word_data[9]`` 6.39 ns after the register's clock.

Fix (flow only, commit 8de9d25): a register pattern in the level's ``centred_registers`` now
names its rule. The release registers go to the middle of their loads' span, which makes the
wire to the farthest load shortest; the sectors' configuration copies keep the median. On the
new layout recovery from ``rst_region_n[9]`` has +0.289 ns at sign-off, slow corner, and sign-off
reported that nothing failed under the pending row any more, so the row went.

Sector outputs into the channels
--------------------------------

The first layout with that fix (run ``s6 top 1``: the top rerun from its floorplan with the
sector's views of commit 3f9b096) missed two things at sign-off, slow corner:
``output_setup`` on ``scan_out[7]`` by 0.430 ns, and ``u_triplet_merge/capture_read[2][0]`` to
``out_bunch[9]`` by 0.217 ns (4 endpoints). The ECO stage ended at -0.698 ns on its sign-off
extraction.

Sector 0's ``scan_out[7]`` pin lies in the middle of the sector's south edge, which faces a
30 um channel without rows. The pin drove 199 fF straight into the sector's output arc (2.75 ns,
slew 1.25 ns). Repair had put the net's first buffer beside the pin, and legalizing moved it to
the nearest row: the east strip, 1,157 um away, against 1,161 um to the west strip. The port is
in the south-west corner, so the net went 1.23 mm east, 2.49 mm back west along the channel and
2.67 mm south.

Fix (flow only, commit 6e12760): after the port buffers and before repair, each output pin of a
hardened block on its south or north edge gets a buffer (``sg13g2_buf_8``) at the end of its
channel, in the nearest row, on the side that makes the pin-to-buffer-to-loads distance
shortest. The top's 64 such pins are the sectors' scan outputs; their ports lie in the south-west
and south-east corners.

============================================  ==============  ==============  ==============
sign-off, slow corner, ns                     3f9b096         s6 top 1        s6 top 2
============================================  ==============  ==============  ==============
functional setup, worst                       +0.069          -0.217          +0.067
output setup ``scan_out[7]``                  +0.070          -0.430          met
recovery, worst                               -0.031          met             +0.289
hold, worst corner                            +0.124          +0.128          +0.105
============================================  ==============  ==============  ==============

Run ``s6 top 2`` is the top with both fixes; its final DEF is the one that the whole run below
made (same SHA-256, 46b6171b...). Its worst setup path is an offset-table read into a plane's
time correction, ``u_offset_u/read_data[30]`` to ``g_plane[1].u_time_correction/out_stamp[9]``
(+0.067 ns), whose last gate, a ``sg13g2_nand2_1``, drives 122 fF with a slew of 1.13 ns.

We tried once to buy margin by raising the ECO's setup aim from 0.05 to 0.15 ns. Its three rounds
ended at +0.066, +0.066 and +0.067 ns on sign-off's extraction, because the routed repair's own
worst path, ``scan_out[7]`` at +0.30 ns on the flow's extraction, stops it where further steps
cost more area than they gain. The aim went back to 0.05 ns.

Top mutants, third attempt
--------------------------

The sign-off command is now version 1.6d. Its mutant check of the top, run on the unchanged RTL
with ``--only mutants``, caught 25 of 30 with the same five survivors (3, 9, 17, 20 and 29) in
22 minutes. A trial configuration with ``patience = 12`` in place of 3 gave the same count in
25 minutes: each survivor's proof still runs under a fixed limit of 20 s of processor time (its
command line in the run's ``mutants/proofs`` folder), and none decides. The row stays a
``tool:`` row, with the project's proofs (``make mutant-proofs``) standing in.

Timing views of the sector
--------------------------

Sign-off's notes now warn that a partition's timing view for the fast corner takes the slow
corner's delays when several corners are loaded in one session, which hides hold misses at the
top. The flow already writes each corner's view in a session of its own (``flow/views.tcl``,
``flow/flow.mk``), from constraints without ``set_driving_cell``. We read the three views of the
release build: the clock-to-output of ``scan_out[7]`` at the smallest load is 1.758 ns in the slow
view, 1.152 ns in the typical and 0.791 ns in the fast one, so the fast view carries the fast
delays. Nothing changed.

Whole run
---------

.. code-block:: text

   SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 3522 s
   OPEN  mutants      1 of 2 items passed, 3851 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN matcher (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The sector's final DEF is byte for byte the one of commit 3f9b096 (SHA-256 4c5563a4...), since
the new placement rules apply only at the top, and its figures are unchanged.

=================================== ================ ================ ================
figure                              sector           top, 3f9b096     top, 5b0f827
=================================== ================ ================ ================
setup slack, func slow              +0.127 ns        +0.069 ns        +0.067 ns
recovery slack, func slow           met              -0.031 ns        +0.289 ns
hold slack, worst corner            +0.107 ns        +0.124 ns        +0.105 ns
power, workload, typical            66.7 mW          315.1 mW         315.0 mW
IR drop                             0.025%           0.143%           0.119%
mutants, all and control            27, 17           25, 20           25, 20
gate-level runs                     24 of 24         24 of 24         24 of 24
cell area                           957,482 um2      564,512 um2      566,140 um2
=================================== ================ ================ ================

The layout pictures in ``doc/`` are from ``make pictures`` in the same clone. Project checks on
the same layouts: crossing pairs reach 0.375 ns at slow and 0.134 ns at fast
against 0.7 ns; clk_core's insertion is 3.698 ns (limit 5.9 ns); utilization is 51.3% and 54.2%;
the strips' routing use is at most 48.7% (Metal4, east strip between the middle and the south
end); TopMetal2 spacing is clean; the scan flush passes both levels (16 and 73 chains, 28 flops
kept out, 3,408 shift cycles); the clock-slew check is skipped, as before, since no constraint
sets a clock-path slew limit.

Flat timing fails: func slow setup WNS -0.145 ns, TNS -2.423 ns, on 53 endpoints, all inside the
sectors' pair schedulers (27 in sector 0, 21 in sector 1, 5 in sector 3). The worst runs from
the ``clk_bx`` register ``u_sector0/bunch[1]`` to the ``clk_core`` register
``u_sector0/u_scheduler/last[2]``; the start points of the other 52 were not read. Hold passes (+0.105 ns at fast), and shift mode passes. This is the
skew between a sector's ``clk_bx`` and ``clk_core`` pins that neither level's sign-off budgets
(``runs/flat_timing.rst``). On the worst flat path the launch reaches sector 0's ``clk_bx`` pin
at 2.09 ns (late) and the capture reaches its ``clk_core`` pin at 1.82 ns (early), against a
0.18 ns lead of ``clk_bx`` over ``clk_core`` at that pin on the 3f9b096 layout (sign-off's
parasitics, slow corner, late arrivals: 1.62 and 1.80 ns there, 2.09 and 2.03 ns here). The
top's tree builder balances each clock's registers on its own, and the root balance matches only
the clocks' mean arrivals, so the new placement moved the sectors' pins by about 0.24 ns against
each other. Not fixed in this pass: delaying a sector's ``clk_core`` pin would move every
interface path of that sector by the same amount, and the sector's own constraints do not yet
carry a budget for this skew.

Flat timing: the divided clocks lead clk_core (top only)
--------------------------------------------------------

After the whole run we gave the top's root balance a lead (commit 8ad5378, flow only): the
balance buffers now make ``clk_hit`` and ``clk_bx`` arrive 0.2 ns before ``clk_core`` on
average over the top's registers, where they were balanced to the same mean. At the top this
moves only the crossings between these clocks. We reran the top from its floorplan on the same
sector (its views, GDS and sign-off of the whole run; the sector's DEF is unchanged) and ran the
top's whole sign-off and the project checks on it (run ``s6 top 4``, a working tree of the same
content as commit 8ad5378, without ``--record``).

=============================================  ==============  ==============
slow corner unless named                       5b0f827 (whole) s6 top 4
=============================================  ==============  ==============
sector 0 pins, ``clk_bx`` minus ``clk_core``   +0.06 ns        -0.11 ns
flat timing, func setup                        -0.145 ns (53)  +0.013 ns
flat timing, hold (fast)                       +0.105 ns       +0.100 ns
sign-off setup, func                           +0.067 ns       +0.050 ns
sign-off hold, worst corner                    +0.105 ns       +0.100 ns
crossing pairs, slow and fast                  0.375, 0.134    0.381, 0.185
=============================================  ==============  ==============

The pin figures are late arrivals at the slow corner on sign-off's parasitics. The worst flat path
is still ``u_sector0/bunch[1]`` to ``u_sector0/u_scheduler/last[2]``, now with +0.013 ns. At
sector 0 the ``clk_hit`` pin still arrives 0.04 ns after ``clk_core``: the lead holds on average,
not at every sector's pins. A lead of 0.3 ns was tried once on the same flow; its layout ended the
ECO stage at -0.214 ns on the ECO's sign-off extraction, and it was not kept.

The top's sign-off of ``s6 top 4`` (``signoff run signoff/matcher.toml -j 8`` in the working
tree): every check that ran passed but the mutant check, which caught 25 of 30 with the same five
survivors (open, ``tool:`` row), among them slack (48 of 48 items; setup +0.050 ns, recovery
+1.724 ns, hold +0.100 ns), clocks, electrical, crossings, equivalence, bench, coverage and the
gate-level runs (24 of 24), power and IR. The working tree's copy of the sector's GDS differed
from the signed-off one only in the file header's date, so sign-off did not take the sector as
signed off: LVS stopped on the sector, and DRC read the sector's inside too and was stopped by hand after
70 minutes. With the signed-off GDS in place and the top's GDS merged again,
``signoff run ... --only drc,lvs`` passed LVS (12 of 12). Its DRC did not finish: while stopping
the first run's leftover processes we killed this run's own process too, by its number, and there
was no time left in the session to start it again, so DRC is not checked on this layout. The level and goal checks, which come last, were not reached. The project checks on
this layout: flat timing passes (table above; shift mode too), crossing pairs 0.381 and
0.185 ns, clk_core insertion 3.892 ns, utilization 51.3% and 54.2%, strips' routing use at most
47.4% (Metal4, east strip), TopMetal2 spacing clean, scan flush 16 and 73 chains, clock slew
skipped. ``make handoff`` found every view consistent, the models within 8.3, 5.6 and 2.9 ps of
the routed top at slow, typical and fast, and ``make bcr-gates`` gave 15 of 15 frames.

A CI trial on a clean clone of commit 8bab91c, started with an empty environment (``env -i``
with only ``PATH``) and so an empty HOME, passed 8 of 8 steps in 24 minutes while the whole run
was going. An earlier trial on 21267d3 in the same way stopped at synthesis, since
``FLOW_HOME`` was unset; ``.ci/run`` now defaults the flow's, the kit's and Python's places to
the machine's.

Not checked
-----------

* No clean whole run was made of the current flow (commit 8ad5378); its top was signed off alone
  on the whole run's sector, without DRC and without the level and goal checks.
* On the whole run's layouts ``make handoff`` found every view consistent (models within 7.1 ps)
  and ``make bcr-gates`` gave 15 of 15 frames. The integration notes keep the figures of commit
  3f9b096 (hand-off models) and cdcabfd (budgets, reference pins).
* The top's worst setup slacks (+0.067 and +0.050 ns) each rest on one layout: the whole run
  repeated the ``s6 top 2`` layout exactly, which shows the flow is deterministic, not that the
  margin holds across layouts.
* The flat margin of +0.013 ns comes from a lead that holds on average over the top's registers,
  not at each sector's pins; the sector's own constraints still carry no budget for the skew
  between its clock pins.
* The four Metal2 spacing markers that the router leaves at sector pins (two at 3f9b096) were not
  read one by one; sign-off's DRC on the whole run's merged GDS passed.
* ``signoff run --release`` was not run, since it refuses any open item.
