Wolfville-TM integration notes
==============================

These notes are for the owner of the chip that instantiates ``matcher``. The
block is a hard macro of 2,820.48 x 3,530.52 um in IHP SG13G2, with its four
sector partitions and 16 SRAMs inside. It runs at 136 MHz on ``clk_core`` and
10 MHz on ``clk_ring``, and makes ``clk_hit`` and ``clk_bx`` itself by passing
every second and every fourth core pulse. Behaviour and registers are given in
the Wolfville-TM plan and the Wolfville-TM interface. Unless stated otherwise,
figures below are from the whole run at commit cee5508 (run record Clock-path
slew at every pin of the clock network) or from the hand-off views of that layout, made
in the same clone by ``make handoff``, whose check passed. That run's top is
open at sign-off on its mutant check alone, and four pins of its clock network
are over the clock-path slew limit (see Clocks inside the block).

Ports and budgets
-----------------

The budget of a port is the time that the chip may take outside the block. It
counts from the mean clock arrival at the block's registers, not from the clock
pin, and the block takes the rest of the period less the clock's uncertainty. The chip must therefore launch and capture with
a clock that is balanced to that mean arrival. At the slow corner the mean is
3.018 ns after the ``clk_core`` pin (2.893 ns for ``clk_hit``, 2.819 ns for
``clk_bx``, 0.800 ns after the ``clk_ring`` pin, and 3.005 ns for the scan
clock in shift mode). The divided clocks are balanced to arrive 0.1 ns
(``clk_hit``) and 0.2 ns (``clk_bx``) before ``clk_core`` at the top's own
registers, and came 0.13 ns and 0.20 ns before it on this layout.
Each hand-off SDC states the mean of its corner above the budgets that use it.

.. list-table:: Functional mode
   :header-rows: 1

   * - edge
     - ports
     - dir
     - clock
     - outside, max / min (ns)
   * - west
     - ``hit_x_data[63:0]``, ``hit_u_data[63:0]``, ``hit_v_data[63:0]``,
       ``hit_x_valid[1:0]``, ``hit_u_valid[1:0]``, ``hit_v_valid[1:0]``
     - in
     - ``clk_hit``
     - 6.615 / 0 (45% of 14.70)
   * - west
     - ``clk_core``, ``rst_n``
     - in
     -
     - ``rst_n``: 7.35 to every clear pin, no hold
   * - east
     - ``trk_ready``
     - in
     - ``clk_core``
     - 4.7775 / 0 (65% of 7.35)
   * - east
     - ``trk_data[47:0]``, ``trk_valid``
     - out
     - ``clk_core``
     - 4.7775 / 0, load 30 fF
   * - north
     - ``bx_bcr``
     - in
     - ``clk_bx``
     - 11.76 / 11.76 (40% of 29.40), captured on the second core edge
   * - north
     - ``bx_frame[15:0]``
     - out
     - ``clk_bx``
     - 11.76 / 0
   * - south
     - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``clk_ring``
     - 50 / 0 (50% of 100)
   * - south
     - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``clk_ring``
     - 50 / 0
   * - south
     - ``clk_ring``, ``ring_rst_n``
     - in
     -
     - ``ring_rst_n``: 7.35 to every clear pin, no hold
   * - south
     - ``scan_in[72:0]``, ``scan_out[72:0]``
     - in, out
     - ``clk_core``
     - 3.675 / 0
   * - south
     - ``scan_mode``, ``scan_en``
     - in
     - ``clk_core``
     - held at 0

Inputs are timed as driven by ``sg13g2_buf_4`` and outputs with 10 fF of load
unless the table gives another. The uncertainties inside the block are 0.221 ns
(``clk_core``), 0.441 ns (``clk_hit``), 0.882 ns (``clk_bx``) and 3.0 ns
(``clk_ring``) for setup and 0.05 ns for hold, with 5% on-chip variation on
cells and wires.

The west and east pins are on Metal5, the north and south pins on Metal2. The
hit pins stand beside the offset table of their plane, ``clk_core`` and
``rst_n`` in the gap between the u and v tables, the ``trk_`` pins at
mid-height of the east edge, the ``bx_`` pins over the east strip, the ring
pins under the west strip and the scan pins under the sector column. The
abstract gives each pin's exact shape.

Clocks inside the block
-----------------------

Every pin of the block's clock network is held to 0.23 ns of slew by its
constraints. Four are over it: the inputs of the east strip's tree roots of
``clk_core``, ``clk_bx`` and ``clk_hit``, at the far end of 2.3 mm of Metal5
that crosses the sector column in the channel between sectors 1 and 2, with
no cell on the way. They read 0.276 to 0.349 ns at the slow corner, up to
0.291 ns at the typical and 0.248 ns at the fast corner. The registers and
SRAMs behind them are clocked within the skew figures of the README, and
sign-off's own timing of the block includes those slews. They are known
issues of this layout, not waived.

What the chip supplies
----------------------

* ``clk_core`` at 136 MHz from the pad, on the west pin. The block's clock root
  stands beside that pin, and its tree takes about 3.0 ns at the slow corner.
* ``clk_ring`` at 10 MHz, asynchronous to ``clk_core``. It must run during
  reset and may stop and restart at any time outside it.
* The trigger link's ``bx_bcr``, which sets the dividers' phase. It must change
  11.76 ns after the trigger link's bunch edge (40% into the bunch), so that
  the block samples its rise on the second core edge after the bunch edge.
  The path is a two-cycle setup multicycle in the hand-off SDC, which leaves
  2.94 ns of the window before uncertainty.
* Hit words from the link deframers in phase with the trigger link: ``clk_hit``
  edges fall on the even core edges counted from the trigger link's bunch
  edge, once the first ``bx_bcr`` rise has aligned the dividers.
* A supply of 1.2 V on every TopMetal2 strap (see Power).

Reset and bring-up
------------------

Both resets are asserted low, asynchronously, and released through
synchronizers inside the block. Each must be asserted for at least 300 ns
(three ``clk_ring`` periods) with both clocks running, because the ring
handshake must see the idle level of the other side. We bring the block up in
this order:

#. Assert ``rst_n`` and ``ring_rst_n`` for at least 300 ns, then release them.
   The core domain runs at once, and the ring node takes its first byte at the
   first ``clk_ring`` edge after ``ring_rst_n`` has been high for two edges.
#. Raise ``bx_bcr`` once. It must be low at the third ``clk_core`` edge after
   ``rst_n`` rises, so that its first rise is sampled at the fourth edge or
   later. A level that is already high at the third edge is taken as high
   through the reset and aligns nothing. The first rise aligns ``clk_hit``
   and ``clk_bx`` to the trigger link and takes the hit and bunch domains out
   of reset. The bunch after the rise is internal and external bunch 0. Hits
   sent before are ignored and ``bx_frame`` stays 0.
#. Program the block over the ring. An access whose last byte arrives 1 us or
   more after ``rst_n`` rises is carried out as usual. From 30 ns on it is
   carried out too, but it may wait behind an exchange that the reset cut, and
   a read may then return 0. Hits must not be sent until the last write has
   taken effect, 24 core cycles after its last byte.

   * TOLERANCE, SCALE_X and SCALE_Y;
   * EDGE_WINDOW, LATE_WINDOW and then LATENCY, which must stay between
     ``LATE_WINDOW + 5`` and 12;
   * the walk table (WALK 0 to 63);
   * the offset tables, which ``rst_n`` does not clear: write CONTROL = 1, wait
     until it reads 0 (256 core cycles), then write OFFSET_X, OFFSET_U and
     OFFSET_V of every strip, with 63 on each strip to be masked;
   * the sectors' u and v windows (U_LOW, U_HIGH, V_LOW, V_HIGH), where the
     defaults do not serve.

#. Send hits.

A full offset load is 6,144 writes of five bytes, about 3.1 ms at 10 MHz with
packets back to back. A later ``bx_bcr`` rise realigns the dividers only if
the phase has moved, and a realignment lengthens a divided period, never
shortens it.

Scan
----

The block has 73 chains, with ``scan_in[72:0]`` and ``scan_out[72:0]`` on the
south edge. Chains 0 to 63 belong to the sectors (sector ``k`` has chains
``16k`` to ``16k+15``, 513 to 514 flops each), and chains 64 to 72 to the top
(579 to 580 flops each), so a load takes 580 shift cycles. Chain lengths are
from the floorplan checks of the whole run.

Twenty-eight flops of the top are not on any chain. They make or release the
resets, and a chain through them would clear the top's regions and the sectors
while it shifts:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - data input in shift mode
   * - first and second stages of ``u_clock_root`` ``u_core_reset``,
       ``u_hit_reset``, ``u_bx_reset`` and ``u_ring_reset``
     - 8
     - 1 at the first stage, the first stage's output at the second
   * - ``u_clock_root`` ``aligned``
     - 1
     - its own output, or a ``bx_bcr`` rise
   * - ``u_clock_root`` ``hit_released`` and ``bx_released``
     - 2
     - ``aligned``
   * - ``rst_region_n[16:0]``
     - 17
     - the core reset synchronizer's output

Each of them holds 1 through the shift once the clock root is aligned, so the
tester must set the block up in functional mode before it shifts:

#. Hold ``scan_mode`` and ``scan_en`` at 0 and run ``clk_core`` (and
   ``clk_ring``).
#. Pulse ``rst_n`` and ``ring_rst_n`` low, then hold both high.
#. Raise ``bx_bcr`` once and wait for the alignment. In our simulation every
   flop of the table was 1 three core cycles after the rise was applied.
#. Raise ``scan_mode`` and ``scan_en`` and shift.

In shift mode ``scan_mode`` and ``scan_en`` are held at 1 and ``clk_core``
carries the 25 MHz scan clock (40 ns, uncertainty 1.2 ns). ``scan_mode``
opens every clock gate, so the divided branches pass every edge, and switches
the ring mux to the ``clk_core`` pin, so the ring domain's flops shift on the
scan clock through the ring clock's own tree. Those flops end chains 70 and
71. ``clk_ring`` is not used while shifting, and ``rst_n`` and ``ring_rst_n``
must stay high. A reset pulse during the shift drops the flops of the table to
0, and the set-up must then be repeated. Every port has 20 ns outside in shift
mode.

These flops are not tested by the chains. Capture mode has no constraints, and
no test patterns exist. ``make scan-flush`` shifts every chain of the final
netlists in simulation after the set-up above.

Power
-----

The supply pins VDD and VSS are 4 um straps on TopMetal2 that run east to west
across the core, 40 um apart for each net (VDD 87 shapes, VSS 88). The
sectors' own grids join them from TopMetal1. The workload run took 318.8 mW at
the typical corner with the sectors, about 266 mA at 1.2 V.

The block's static IR drop budget is 3% of the supply on each rail, counted
from its TopMetal2 pins: 1.5% for the top's own grid and 1.5% inside each
sector. With an ideal supply along every strap the top used 0.112% on its worse rail
and each sector 0.036%, so about 2.85% of the block's share is left. The chip's own drop up to the straps comes on top of that. A supply that
reaches the straps only at some points, or only at their ends, was not
analysed.

Layers and keep-outs
--------------------

The block uses every metal from Metal1 to TopMetal2. Signal routing stops at
TopMetal1, and TopMetal2 carries only the supply straps. On the hand-off views of commit 7e69908 the abstract's
obstructions covered 83% to 90% of the outline on each layer from Metal1 to
TopMetal1 and the core on TopMetal2 between the supply straps, so the chip routes
nothing over the block. No obstruction on a pin's layer overlaps the pin or comes
within that layer's spacing of it (0.21 um for the signal pins, 2 um beside the
TopMetal2 straps), so a wire that keeps its spacing to the pin keeps it to the
obstructions too. The core lies 10.08 um (east, west) and 11.34 um (north, south)
inside the outline, and the supply straps end at the core's edge. No halo is
asked beyond the outline. The abstract carries antenna areas for the pins, but
they were not compared with the layout.

Hand-off views
--------------

``make handoff`` (after ``make signoff``) writes the views to
``build/handoff`` with a manifest and checksums. The constraints are the
project's own for each mode, resolved to plain SDC at each corner, because
the register nearest the mean clock arrival differs between corners.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - modes and corners
   * - layout, sectors and SRAMs merged
     - ``matcher.gds``
     - all
   * - abstract
     - ``matcher.lef``
     - all
   * - netlist
     - ``matcher.v``, with ``sector_<corner>.lib`` for the sectors
     - all
   * - timing model
     - ``matcher_<corner>.lib``
     - slow, typ, fast; written from the flow's constraints, scan controls free
   * - parasitics
     - ``matcher_<corner>.spef``
     - slow, typ, fast
   * - constraints
     - ``matcher_<mode>_<corner>.sdc``
     - func and shift at slow, typ, fast

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C, with the SRAMs' view at -55 C). The parasitics are sign-off's
extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast.

The hand-off check (``make handoff-check``) compares the views with each
other:

* the abstract's pins with the GDS pin labels (name, layer and position) and
  with the netlist's ports and directions;
* the abstract's obstructions against its pins: none on a pin's layer overlaps
  a pin or lies within that layer's spacing of it;
* each SDC read against the netlist and parasitics with no warning, and equal,
  as written back by the timer, to the project's constraints read with
  sign-off's helper on the same layout;
* each timing model against the routed layout at its corner, with every port
  at zero delay from the clocks that the model relates it to, 5% derates on
  both sides and the false paths from ports. Every port's worst slack at both
  path delays must agree within 20 ps.

On the layout of commit 270aedc every check passed. The largest model
difference was 10.6 ps at slow, 4.8 ps at typ and 2.8 ps at fast, each on a
``scan_out`` output. ``make handoff-selftest`` shows the check failing on a
renamed LEF pin, an SDC line that names a missing port, the slow model
given as the fast one, and an obstruction drawn over a pin.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

* The models carry no exceptions. The chip's constraints must carry the
  multicycle on ``bx_bcr``, the maximum delays and hold false paths of the two
  resets, and the ring crossings, as the hand-off SDC gives them. The layout
  tool's model writer leaves out exceptions with ``-to`` or ``-through``, so a
  model can be tight on the ring crossings.
* The models relate every port to ``clk_core`` or ``clk_ring``, since
  ``clk_hit`` and ``clk_bx`` exist only inside the block.
* Shift mode is not in the models, whose ring flops stay on ``clk_ring``. Shift
  timing at the chip must use the netlist, the parasitics and the shift SDC.

Open and not checked
--------------------

* The block is not signed off. At commit 270aedc the sector is SIGNOFF PASS
  and the top is SIGNOFF FAIL on one scan buffer's capacitance (322 fF against
  300 fF), mended in the flow since but not run whole, and open on its mutant
  check, whose five survivors the project's proofs show to reach no output.
  The top has +0.260 ns of setup and +0.107 ns of hold, and +0.069 ns of flat
  setup (run record Eighth closure pass).
* The sectors' timing views are written on the flow's ECO-stage extraction,
  made as sign-off extracts but not by sign-off, and the error of that against
  sign-off's own extraction of the sectors is not measured. The top's models include the
  sectors' views on the scan paths that run straight into the sectors.
* On the layout of commit cdcabfd, sign-off's own timing session chose another
  register near the mean for 7 of the 15 reference pins, and the clock reached
  each of ours within 1.0 ps of sign-off's choice. This was not read again on
  the later layouts.
* Chip-level timing with these views, the abstract's obstructions against the
  GDS, the antenna areas of the abstract and scan capture were not checked.
  The chains of commit cdcabfd do not flush. The flush passes on the layout
  with the reset flops kept out of the chains (run record "Scan chain flush")
  and on the layouts of commits 3f9b096, 772f918 and 270aedc.
