Clock-path slew at every pin of the clock network
=================================================

This record covers the issue that reported slew over the constraints' 0.23 ns clock-path limit
(``set_max_transition -clock_path``) on commit cd48fe3, read with each level alone under its own
constraints:

* ``matcher:electrical:slew/func/slow_1p08V_125C``: 12 pins over, the worst
  ``clkbuf_8_1__f__00563_/A`` at 0.4591 ns; 6 at ``typ_1p20V_25C`` and 6 at ``fast_1p32V_m40C``
  in func, 12 in shift at the slow corner, and two more items;
* ``sector:electrical:slew/func/slow_1p08V_125C`` and ``.../shift/...``: 8 pins over, the worst
  ``clkbuf_0_clk_core/A`` at 0.3019 ns.

Sign-off's electrical check passed on both levels, and the project's own ``make clock-slew``
passed with 0.131 ns (whole run of 7e69908).

Why the project's check missed them
-----------------------------------

``scripts/clock_slew.tcl`` took the pins whose ``is_clock`` property was set. The timer sets it
only on the clock pins of registers and macros, so no pin of a tree buffer, gate or mux was read,
and the figure was the slowest register clock pin. It also read the design only flat, where the
top's tree drives the sectors' clock ports; the sector alone has the driver that its constraints
give the port. The check now takes every pin that the timer carries a clock to (the ``clocks``
property), fails where it finds no such pin beyond the sinks, and reads each level alone as well
as flat (``make clock-slew-levels``, commit d2ab925).

Rebuilt from cd48fe3 here and read on the flow's sign-off-style extraction
(``eco/final_CORNER.spef``), the new check fails where the report says:

=================== ========= ======== ================================= ==========
level               mode      corner   slowest pin                       pins over
=================== ========= ======== ================================= ==========
sector              func      slow     ``clkbuf_0_clk_core/A`` 0.302 ns  7
sector              shift     slow     ``clkbuf_0_clk_core/A`` 0.302 ns  7
matcher             func      slow     ``clkbuf_8_1__f__00563_/A`` 0.459 12
matcher             func      typ      0.383 ns                          6
matcher             func      fast     0.328 ns                          6
=================== ========= ======== ================================= ==========

The report's eighth sector pin is one of the three ``clkbuf_5_*_0_clk_core/A`` pins that read
0.234 to 0.235 ns here; the flow's extraction differs a little from sign-off's. The top's shift
rows were not read on the old layout.

Causes
------

* Sector: ``clk_core``'s balance buffer, a ``sg13g2_buf_2`` at the port, drove 560 um of wire to
  the tree's root in the middle of the sector (0.302 ns at the root's input); the
  ``sg13g2_buf_8`` drivers of six loads spread over 840 um read 0.234 to 0.236 ns at the loads.
* Top: the trees of the west and east strips are joined across the sector column, 2.3 mm of
  Metal5 in a channel between two sectors, with no row on the way. A ``sg13g2_buf_16`` drove
  each such trunk; its own output switched in 0.085 ns, and the far end read 0.40 to 0.46 ns. The
  wire's resistance (1,339 ohm, 0.28 pF on ``clknet_3_0_0__00563_``) sets that slew.

Experiments
-----------

Each a run of the flow from the clock tree stage to the final layout in the working tree,
judged on the flow's sign-off-style extraction at the slow corner: the ECO stage's last setup and
hold figures, the check on each level alone and, in the later rows, the flat project checks read
on the same extraction (flat setup, and the shift clock's spread over the whole chip against its
0.7 ns limit). A blank cell was not read.

================================================= ======== ======== ========= ======== ========
change                                            setup    hold     slowest   flat     shift
                                                  ns       ns       clock     setup    spread
                                                                    pin ns    ns       ns
================================================= ======== ======== ========= ======== ========
sector: drivers over 0.19 ns made larger, after   -0.091   +0.149
the balance
sector: the same before the balance, balance      -0.216   +0.108
buffer buf_4
and ``clk_hit`` 0.08 ns, ``clk_bx`` 0.2 ns        -0.017   +0.132
before ``clk_core``, target 0.20 ns
and a driver's siblings made larger with it       -0.014   +0.130
and ``clk_hit`` lead 0.12 ns, port drivers kept   -0.024   +0.130
in the shift stage
and the last balance buffer sized to its clock's  +0.040   +0.131   0.213
aim
top (sector of cd48fe3): trunks on a rule of six  +0.167   +0.099   0.524
times the width on Metal4 and Metal5
top: one ``sg13g2_buf_16`` in an island at        +0.249   +0.091   0.244
mid-column
top: two islands a channel, two repeaters a       -0.664   +0.104   0.216
trunk, islands open to the repairs
top: the same with the islands closed to all but  +0.175   +0.112   0.203
the repeaters
top: no islands, trunks on six times the kit's    +0.010   +0.141   0.320
spacing, the kit's width
top: ``clk_bx`` 0.3 ns before ``clk_core``, last  -0.154   +0.140   0.328     -0.154
balance buffer trimmed
top: ``clk_bx`` lead 0.2 ns again; each sector's  +0.213   +0.100   0.332     +0.026   0.904
``clk_core`` pin delayed until no divided pin
arrives after it
sector: ``clk_bx`` lead 0.1 ns                    -0.036   +0.130
top: the pin step, tree bound 0.1 ns              +0.121   +0.074   0.372     +0.040   0.878
and ``clk_hit`` 0.1 ns before ``clk_core``        +0.044   +0.121   0.349     +0.040   0.639
================================================= ======== ======== ========= ======== ========

What the rows showed:

* Sizing the tree after the balance undid it: the root lost its slow buffer and ``clk_core``
  arrived with the divided clocks, where the sector's paths from ``clk_hit`` registers into
  ``clk_core`` registers had been met with ``clk_hit`` 0.07 ns and ``clk_bx`` 0.23 ns early
  (7e69908). Sizing moved before the balance, and the divided clocks are now balanced to arrive
  early on purpose. A whole balance buffer is a step of about 0.11 ns, so a lead of 0.08 or
  0.12 ns gave the same 0.056 ns; sizing the last buffer to its aim gave 0.075 ns.
* In the first four sector runs functional setup before the ECO was -1.13 to -1.29 ns. In the
  two whose paths were read, the shift stage's hold repair had made the ``scan_out[6]`` driver,
  which carries 0.32 pF, a delay cell. The shift stage now keeps the output ports' drivers, and
  the ECO started from -0.035 and +0.031 ns in the last two runs.
* A rule of six times the width changed nothing that sign-off sees: its extraction rules hold
  one width a layer, and the trunk kept its resistance (1,355 ohm). The far end read 0.524 ns.
  With the kit's width and six times its spacing the far end read 0.320 ns; sign-off's
  extraction gives that net 1,297 ohm and 0.25 pF, nearly all of it to ground.
* Half the trunk, 1.2 mm from a ``sg13g2_buf_16``, still read 0.244 ns, so each channel had two
  islands and each crossing trunk two repeaters. Open islands took the repairs' buffers: the core
  reset from ``u_core_reset/rst_sync_n`` in the east strip ran through both islands and back,
  4.6 ns of buffers, and the clock gates' enables missed by 0.664 ns. Kept closed, the top's
  setup was +0.175 ns, and every clock pin was under the limit (0.203 ns). The whole run of that
  layout (07a2ebb, below) failed the floorplan check: the islands are rows in the channels,
  which the plan keeps plain, so they were taken out again.
* Flat timing of the whole run of 1be46c0 missed by 0.011 ns on a path from ``clk_bx`` into
  ``clk_core`` inside sector 3, whose ``clk_bx`` pin came 0.336 ns after its ``clk_core`` pin
  on that path, late launch against early capture, more than the 0.2 ns that the sector's
  constraints allow for the top's trees. A larger ``clk_bx`` lead at the top moved the whole
  tree and left other paths short, so each sector's pins are now brought together instead.
* That step alone widened the shift clock's spread: read flat by group on the same layout, the
  top's ``clk_hit`` port registers came at 2.73 ns and sector 2's delayed ``clk_core``
  registers at 3.63 ns, and the sectors' registers came up to 0.2 ns after the top's registers
  of the same clock, which the builder's 0.2 ns bound allowed. A lower ``clk_bx`` lead inside
  the sector would have narrowed it, but that run left the sector's ``clk_hit`` paths short.
  With a bound of 0.1 ns and ``clk_hit`` 0.1 ns ahead at the top the spread was 0.639 ns.

What stays open
---------------

The trunks' far ends, the east-strip roots of ``clk_core``, ``clk_bx`` and ``clk_hit`` at the
end of 2.3 mm of unbuffered Metal5 in the channel between sectors 1 and 2, are over the limit
at all three corners. With the channels plain, no cell can split the wire, and a wider wire has
the same resistance in sign-off's extraction. Islands of rows in the channels met the limit
(0.203 ns) but break the plan's plain channels; that is a change of the plan, not of the flow.
The pins are listed as known issues in the README.

Whole runs
----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty ``build/`` and environment.

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty ``build/`` and environment;
cee5508 took 95 minutes.

====================================== ================== ================== ==================
figure                                 07a2ebb            1be46c0            cee5508
====================================== ================== ================== ==================
sector verdict                         SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
sector setup / hold slack              +0.039 / +0.131 ns +0.039 / +0.131 ns +0.039 / +0.131 ns
sector power, clock tree               67.8, 15.7 mW      67.8, 15.7 mW      67.8, 15.7 mW
top verdict                            OPEN (mutants)     OPEN (mutants)     OPEN (mutants)
top setup / hold slack                 +0.178 / +0.112 ns +0.011 / +0.142 ns +0.044 / +0.120 ns
top power with the sectors             317.9 mW           318.0 mW           318.8 mW
slowest clock pin, sector alone        0.213 ns           0.213 ns           0.213 ns
slowest clock pin, top alone           0.203 ns           0.320 ns (3 over)  0.349 ns (4 over)
flat setup / hold (project check)      -0.080 / +0.112 ns -0.011 / +0.141 ns +0.040 / +0.121 ns
shift clock's spread, slow                                0.768 ns           0.639 ns
crossing pairs, slow / fast                               0.560 / 0.245 ns   0.448 / 0.180 ns
floorplan check                        failed (rows in    passed             passed
                                       the channels)
====================================== ================== ================== ==================

The sector's layout is the same in all three runs. Of the project checks, only ``make
clock-slew`` fails on cee5508, on the top's four trunk pins of the known issues; the others
passed, the scan flush of all 89 chains included. ``make pictures``, ``make handoff`` and ``make
project-checks-selftest`` ran in the same clone afterwards: the hand-off check passed (largest model
difference 2.6 ps), and every project check failed on its bad case, as it must.
