Fourth closure pass
===================

This pass took the top from SIGNOFF OPEN at commit 10b11c6 (setup -0.021 ns on seven endpoints)
to timing with margin, and gave the flow an ECO stage whose extraction agrees with sign-off's.
Quick runs are ``signoff run --only slack,electrical`` on a routed top built by
``make matcher-gds`` from committed files; the ECO stage's own figures come from
``build/LEVEL/reports/eco.txt``.

Outlines
--------

Both outlines are numbers in the floorplan scripts now (sector 4,809 sites by 222 rows, top
strips of 424 and 331 sites), equal to the outlines of commit 10b11c6 and to the lock's die-area
goals. The stage fails where the cells outgrow them (60% of the sector's rows, 62% of the top's
strips). The top's new registers (configuration copies, prepared correction words) moved its
standard-cell utilization from 52.7% to 53.9% in the same outline.

Setup at the top, by class
--------------------------

* **trk_ready into the east port.** The pin drove the selects of the 48 data flops, the valid
  flop and the skid pointers. At 10b11c6 its path was a hold delay cell, the kept strong buffer,
  an inverter and four levels of slew buffers (fan-out 8, 6, 6, 8) to an a22oi at each flop:
  1.87 ns of the 2.57 ns that the 35% budget leaves, slack -0.021 ns. The data flops now load
  through a clock gate whose enable is ``trk_ready | ~trk_valid``, so the pin reaches the gate's
  enable and five flops. The path left the list of the worst hundred.
* **Time correction, stage 2 to the stamp.** At 10b11c6 ``stage2_strip[2]`` decoded the 8:1
  offset select (two inverters, nor3, a22oi, and4), and a 15-bit ripple subtraction of 16 gates
  followed, -0.0135 ns. A first change (one-hot select, upper bits prepared for one borrow) still
  read -0.39 ns at global route, starting at the offset table's read register (clocked 0.48 ns
  after the capture flop) and running through the select and a subtraction of eleven gates. The
  lane now takes the walk off the low six bits in stage 1 and keeps the upper nine bits less 0, 1
  and 2, so only the one-hot select, a 6-bit subtraction and a 3:1 select follow the table.
* **Configuration into the sectors.** Each sector takes the six configuration fields from a copy
  of its own, one core cycle behind the register access; the interface's 24 cycles for a write to
  take effect still hold. The copies stand among their loads (below).
* **Reset release registers.** The placer had left all nine release registers in the west strip,
  next to their driver (region 7, the merge, derandomizer and output, at x = 171 um with its loads
  at x = 2,662 to 2,794 um). The flow now puts each release register, and each configuration copy,
  at the median of its loads after the timing-driven placement; the merge region's register is
  split three ways (merge, derandomizer, output).
* **Scan ports in the flow's constraints.** With half a core period, sector 0's chain outputs,
  which cross the die to the south edge, were the top's worst paths in the flow (-1.36 ns after
  the tree) and drew its repair. The flow now gives the scan ports a whole core period; shift
  mode gives them 20 ns at sign-off.
* **Scan chains.** The top's flops rose from 4,753 to 4,954, over eight chains of 600, so the top
  has a ninth chain (ports of 73 bits).

Extraction and the ECO stage
----------------------------

Sign-off extracts with OpenROAD and the kit's rules, and scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one (``*C_UNIT`` of its SPEF files). The layout tool's extraction read
the top's nets of commit 10b11c6 with a median of 0.98 times sign-off's capacitance but 3.39 times
less resistance (``trk_ready``: 18.7 against 90.5 ohm). The cause is the platform's RC settings,
which give each via a tenth of the technology LEF's resistance (Via1 2 ohm against 20); the layout
tool takes them for its extraction. With the LEF's values set in every session, its resistance is
1.004 times sign-off's (median over 29,585 nets).

The ECO stage (``flow/eco.tcl``, between the shift-mode repair and fill) extracts the routed
database as sign-off does (``flow/extract.tcl``, run by OpenROAD), reads both corners, and
repairs with the router's own routed repair only where that leaves less than 0.05 ns of setup or
0.03 ns of hold, aiming past the difference between the two extractions. Its last extraction of
each corner then times the sector's views for the top.

============================================================ ========== ========== ========== ==========
Layout                                                       ECO setup  ECO hold   sign-off   sign-off
                                                             ns         ns         setup ns   hold ns
============================================================ ========== ========== ========== ==========
sector, commit 10b11c6 flow, before the via values           +0.158     +0.112     +0.145     +0.116
top, new RTL, platform vias                                  +0.273     +0.093     +0.344     +0.093
top, sector views on correlated extraction, after ECO repair -0.341     +0.079     -0.340     +0.079
top, LEF vias (commit 1bc1ef3)                               +0.123     +0.108     +0.124     +0.108
============================================================ ========== ========== ========== ==========

The sector's sign-off figure in the first row is the whole run of commit 10b11c6, on the same
layout. The third row shows why the via values mattered: the routed repair, reading a third of the
resistance, took the correlated slack from -0.173 to -0.341 ns, through a recovery path from the
x lane's release register that ran through 38 buffers in series.

East strip
----------

``make strip-usage`` reads the routed top's DEF and gives each layer's wire length against its
track length in the east corridor, four bands of the east strip and the middle of the west strip.
On the layout of commit c455f06 the busiest was Metal4 in the strip's middle-south band at 52.1%
(TopMetal1 36.9%, Metal2 36.7%), under the 85% above which logic would have moved. This is routed
wire against tracks, not the global router's count by gcell, and SRAM and partition obstructions
are not taken off the track length.

Reset distribution and slew limit
---------------------------------

Layouts of nearly the same netlist kept missing recovery by very different amounts, always on a
release register's net. Repair had strung each such net, several hundred reset pins over 2 to
3 mm, into one chain of small buffers: 25 in series from the x lane's register (-0.432 ns,
commit 44e8d27 in a second worktree), 55 from the derandomizer's (-5.68 ns, once the plane
registers had been split). Three changes followed:

* each plane has three release registers (lane with its offset table, filing, dispatch bus),
  17 in all (commit 90259bd);
* the placement stage builds a tree from each release register: loads split by place into groups
  of eight, a buffer at each group's centre, level by level, and a strong buffer beside the
  register; the tree's nets are kept from repair until global routing. Recovery then read
  +1.4 ns or better;
* the release and copy registers move among their loads already after the first placement, so
  that the scan chains stitched there stay local (a release register's scan neighbour had been
  2 mm away, -0.065 ns at sign-off).

The 0.8 ns slew limit at the top dates from the extraction gap above: small drivers on long wires
read up to 0.55 ns slower at sign-off than in the flow. With the LEF's via resistance the gap is
gone, and the tighter limit made repair chain long nets. With the reset trees and the limit kept,
the ECO stage read -1.036 ns on sector 0's chain output ``scan_out[7]``; with the kit's limits the
same netlist met every check of ``--only slack,electrical,sdc``.

Top layouts of this pass
------------------------

All figures are sign-off's (``--only slack``, or ``slack,electrical,sdc``) unless marked ECO, in
which case they are the ECO stage's correlated figures. Each row is a layout built by make from
committed files, or from the named commit with one setting changed.

============================================================ ========== ========== ==============================================
Layout                                                       setup ns   hold ns    worst path
============================================================ ========== ========== ==============================================
commit 10b11c6 (whole run)                                   -0.021     +0.095     trk_ready to trk_data[34]
RTL changes, ECO stage, platform vias (c455f06)              +0.344     +0.093     met
same, sector views on correlated extraction (not committed)  -0.340     +0.079     recovery into the x lane, after ECO repair
LEF vias (1bc1ef3)                                           +0.124     +0.108     met
scan ports back to half a period (44e8d27)                   -0.432     n/a        recovery into the x lane, 25 buffers
17 registers, kept reset trees, 0.8 ns limit (not committed) -1.036 ECO +0.133 ECO scan_out[7] from sector 0
same, kit's slew limits (2e3eda0)                            +0.145     +0.103     met
same, placement density 0.60 in place of 0.62                -0.440     +0.127     trk_ready to skid_count[0]; scan_out[4] -0.199
============================================================ ========== ========== ==============================================

The margin held on two layouts of different flows (1bc1ef3 and 2e3eda0), and not on the third,
made with a lower placement density. There ``trk_ready`` reaches the skid pointers through 1.6 ns
of hold delay cells (its minimum input delay is 0 against registers clocked near the mean), and
sector 0's chain outputs cross 2.7 mm to the south scan ports within half a period. The ECO stage
raises its hold aim with its setup aim on every round, which adds hold cells on exactly such
paths; its rounds changed nothing there. Neither was mended in this pass.

Whole runs
----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit cdcabfd with an empty
``build/`` (19:36 to 21:30): both levels from synthesis to GDS, sign-off of each, then the
project checks. The layouts equal those of the quick runs above (the flow repeats exactly). The
lock, outline goals and every layout, timing, equivalence, gate-level, power and IR check passed
at both levels; each level is SIGNOFF OPEN on its mutant check alone, and the top also on its
level check, which waits for the sector's PASS.

.. code-block:: text

   SIGNOFF OPEN sector (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN matcher (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)    [sector]
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)    [matcher]

================================== ============== ============== ==============
Figure                             limit          sector         top
================================== ============== ============== ==============
setup slack, func, slow            >= 0           +0.127 ns      +0.145 ns
hold slack, every mode and corner  >= 0           +0.107 ns      +0.103 ns
flat timing, func slow setup       >= 0                          +0.012 ns
crossing pairs, slow and fast      <= 0.7 ns                     0.249, -0.159 ns
insertion delay, clk_core slow     <= 5.9 ns                     3.320 ns
utilization                        52%, 54%       51.3%          54.2%
routing use, east strip            <= 85%                        49.7% (Metal4)
static IR drop                     <= 1.5%        0.025%         0.088%
power, workload run, typical                      66.7 mW        312.2 mW
cells after synthesis              90,000, 44,000 45,322         21,626
mutants, all and control           26/30, 14/20   25, 17         25, 20
coverage, lines and branches       >= 90%         100%, 99.2%    100%, 99.3%
================================== ============== ============== ==============

The flat timing passes at +0.012 ns, so the ``flat_timing`` row that the pending list carried
since the freeze is gone. It reads both levels with sign-off's parasitics, where the top's own
sign-off times the sectors by their views, and its worst path was not read in this pass; the
margin there is small. It has been read since (Flat timing at commit cdcabfd): the path lies inside
sector 0, from a ``clk_bx`` register to a ``clk_core`` one, and loses 0.195 ns against the sector's
own sign-off in its clocks, 0.168 ns of it to the skew between the top's two trees at the
sector's clock pins. ``make handoff`` and ``make bcr-gates`` ran in the same clone afterwards. The hand-off check
found every view consistent (each corner's model within 10.1 ps of the routed top at slow, 5.3 at
typical and 3.8 at fast), and the bcr case on the final netlists of both levels gave 15 of 15
frames equal to the model's. The layout pictures in ``doc/`` are those of this run.

Not checked in this pass: a scan flush through every
chain, the mutant proofs as one whole run (they ran in groups, ``runs/mutants_pass4.rst``), and a
third layout with margin.

ECO hold aim
------------

The ECO stage raised its setup and hold aims by one common step of 0.05 ns after every round that
missed either margin. On the top of commit cdcabfd only setup missed, yet round 3 aimed at
0.139 ns of hold against a margin of 0.03 ns and added 188 hold cells. Each side now has its own
step, taken only after a round that leaves that side short of its margin.

We ran the top's ECO and fill stages and then ``signoff run signoff/matcher.toml --only slack`` on
copies of the release build's databases, once with the flow of commit cdcabfd and once with this
change, each at 6 threads. The unchanged flow gave the release build's ECO report and final DEF
exactly (same SHA-256). The same pair was run on the layout with a placement density of 0.60
(the last row of the layouts above), rebuilt here from the release build's grid database, which
gave the earlier figures again.

============== ============ ========== ========= =============== ========== ========== ========
Layout         ECO steps    Round 3    ECO hold  ECO last round  Sign-off   Sign-off   Cells
                            hold aim   cells     setup, hold ns  setup ns   hold ns
============== ============ ========== ========= =============== ========== ========== ========
cdcabfd        common       0.139      189       +0.039, +0.102  +0.1454    +0.1032    30,524
cdcabfd        own          0.039      0         +0.035, +0.099  +0.1455    +0.1003    30,334
density 0.60   common       0.140      461       -0.439, +0.127  -0.4397    +0.1268    31,508
density 0.60   own          0.040      0         -0.439, +0.102  -0.4392    +0.1014    31,035
============== ============ ========== ========= =============== ========== ========== ========

The change does what it should, and the hold aim now stays at the margin plus the extraction gap.
It gains nothing at sign-off, though. Setup moves by under 1 ps on both layouts, and hold is 3 ps
worse on the release layout and 25 ps worse at density 0.60, since the extra hold cells of the old
round 3 had added hold margin without costing setup. The density 0.60 layout's setup miss
(``trk_ready`` into the skid pointers) is not touched by any round with either aim. Its seven
missing endpoints sum to -0.962 ns with the change and -0.988 ns without, and ``scan_out[4]``
from sector 0 reads -0.200 ns against -0.199 ns. On these two layouts the change is no improvement at
sign-off, and we do not put it forward as one. It saves 190 and 473 cells. The flow keeps the
common step, and the change stays on its branch (commit 66b8ee2 there).

Not checked: the change on the sector, whose ECO stage made no repair at commit cdcabfd; the
electrical, clock and layout checks on the rerun layouts (only ``--only slack`` ran); where the
old round 3 placed its hold cells; a layout where hold misses its ECO margin.
