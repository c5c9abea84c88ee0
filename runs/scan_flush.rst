Scan chain flush
================

We shifted every scan chain of the release netlists (commit cdcabfd, the final netlists and stitch
logs of the release build) in simulation for the first time, since sign-off does not trace chains.
The sector's 16 chains flush correctly. None of the top's 73 chains does, because the top's reset
synchronizers and reset release registers sit in the chains and clear most of the design while the
chains shift.

.. code-block:: text

   make scan-flush SCAN_FLUSH_BUILD=/var/cache/wolfville/release       # flush scripts of commit 5581988
   make scan-flush-selftest SCAN_FLUSH_BUILD=/var/cache/wolfville/release

How the flush runs
------------------

``make scan-flush`` traces each chain in the final netlist, from its ``scan_in`` port through the
scan data pin of each flop to its ``scan_out`` port. Buffers, delay cells and inverters on the way
are followed, and at the top the trace passes through each sector along the sector's own traced
chain. A branch, a dead end, a loop, an inversion or a flop on no chain fails the level. The traced
length of each chain must equal the stitch log's count.

The simulator runs the netlist in four states on cell models that Yosys writes from the kit's
Liberty. read_liberty leaves out the two clock gates, whose models are in
``scripts/scan_flush_cells.v``. The SRAMs are shells with open outputs, since no chain passes
through them. At the top the sector's own final netlist stands inside each of the four sector
instances.

The scan controls are the ports that sign-off holds for its functional check, and their shift
values and the shift clock ports come from the shift mode's constraints. So ``scan_mode`` and
``scan_en`` are held at 1, the shift clock drives ``clk_core`` (and ``clk_hit`` and ``clk_bx`` at
the sector), every reset port is held inactive at 1, and every other input is 0. ``clk_ring`` is
held low.

Each scan input receives, in order, zeros to flush the start state, a walking one, a walking zero,
alternating bits, a pseudo-random run of its own chain and zeros again. Each part is 16 cycles
longer than the longest chain. The scan outputs are sampled before each rising edge, and at every
edge after the first n a chain of n flops must give back what went in n edges before. Any
difference, an unknown bit, a missing or unparsed line in the response or a simulator error fails
the level.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops on chains
     - traced lengths (equal to the stitch logs)
     - result
     - shift run
   * - sector
     - 16
     - 8,126 of 8,126
     - 507 to 509
     - PASS on all 16
     - 0.9 s, 3,150 cycles
   * - matcher with four sectors
     - 73 (0 to 63 through the sectors)
     - 37,494 of 37,494
     - 507 to 509 (0 to 63), 554 to 555 (64 to 72)
     - FAIL on all 73
     - 4.6 s, 3,426 cycles

At the top every scan output stays at 0 once the start state has left. Two lines of the report:

.. code-block:: text

   matcher  chain 65  length  555  FAIL  (1140 of 2871 bits differ; walking one after none; 7 of its flops drive clear pins)
   matcher  chain 69  length  555  FAIL  (1151 of 2871 bits differ; walking one after none)

Cause
-----

The zeros at the start reach the flops of the clock root's reset synchronizers and of the 17
reset release registers (``rst_region_n``), which are ordinary members of chains 65 to 68 and 70
to 72. Their outputs clear the regions of the top and the four sectors, so the flops behind them
are held at 0 and no pattern reaches a scan output. A chain without such flops (64, 69 and those
of the sectors) fails too, because its flops sit in a cleared region. The same happens whatever the
pattern, since every bit of a load passes through these flops.

.. list-table::
   :header-rows: 1

   * - chain
     - flops that drive clear pins
   * - 65
     - ``rst_region_n`` 2, 8 and 13, ``u_clock_root`` ``hit_released``, ``bx_released`` and the
       second stages of ``u_hit_reset`` and ``u_bx_reset``
   * - 66
     - ``rst_region_n`` 12
   * - 67
     - ``rst_region_n`` 0, 1, 11, 14, 15 and 16
   * - 68
     - ``rst_region_n`` 3 to 6, second stage of ``u_core_reset``
   * - 70
     - ``rst_region_n`` 7 and 9
   * - 71
     - second stage of ``u_ring_reset``
   * - 72
     - ``rst_region_n`` 10

To show that this is the only fault, we ran the top again on copies of both netlists with every
flop's ``RESET_B`` tied high. All 73 chains then passed with their traced lengths, chains 70 and 71
included, whose ring flops shift through the clock mux.

.. code-block:: text

   # in build/scan_flush/no_clears_build, for sector and matcher: the stitch logs linked, and
   sed -E "s/\.RESET_B\([^)]*\)/.RESET_B(1'b1)/g" RELEASE/LEVEL/11_final.v > LEVEL/11_final.v
   make scan-flush-matcher SCAN_FLUSH_BUILD=build/scan_flush/no_clears_build SCAN_FLUSH_OUT=build/scan_flush/no_clears
   SCAN FLUSH matcher PASS

The RTL is frozen, so the design was not changed. The usual repair is in the RTL. While
``scan_mode`` is 1, the synchronizers' outputs, ``hit_released``, ``bx_released`` and the release
registers' outputs must follow ``rst_n`` (``ring_rst_n`` for the ring) and not the flops. Keeping
these flops off the chains would change only the scan steps, but it holds only where a flop's data
input is still in shift. That is true of the synchronizers (constant 1 and their own first stage,
which would have to leave the chains too) and of the release registers (``rst_core_n``). It is not
true of ``hit_released`` and ``bx_released``, whose data input ``aligned`` is a chain flop. The
flush was listed as a miss in ``tb/pending``. The repair in the flow, with
``aligned`` off the chains as well, is described below, and the row was removed
once the top flushed on that layout.

Verilator as a second simulator
-------------------------------

Verilator, in two states from a random start (``+verilator+rand+reset+2``), gave the same
verdicts on the same models and testbenches. It built the sector in 42 s and the top in 252 s
(four build threads), against a few seconds for the whole run in the simulator above. This run is
not part of the make target.

The check on faulty netlists
----------------------------

``make scan-flush-selftest`` runs the sector's flush on three copies of its netlist, each with one
fault, and passes only if every copy fails on the chains that the fault touches.

.. code-block:: text

   rewired_scan_data: sector   chain  5  length  507  FAIL  (no scan loads after 507 flops; stitched 508; 1314 of 2643 bits differ; walking one after 1)
   rewired_scan_data: sector   chain  6  length    0  FAIL  (2 scan loads after 0 flops; stitched 508; 1778 of 3150 bits differ; walking one after 508)
   scan_enable_low: sector   chain  9  length  508  FAIL  (2589 of 2642 bits differ; walking one after 2501)
   unparsed_statement: SCAN FLUSH sector FAIL: .../selftest/unparsed_statement/build/sector/11_final.v:260284: unparsed text '@(posedge clk_core) trip_valid_copy <= t'

The scan enable case traces correctly, so only the shift run can find it.

What was not checked
--------------------

* The flush from a clean build through make. ``make -n scan-flush`` shows the flow stages of both
  levels ahead of it, but only the release build's netlists were flushed.
* Capture mode, which has no constraints and no patterns, and the values that functional paths
  leave in the flops after a capture.
* Shift timing. The run has no delays, so hold and setup in shift mode rest on sign-off's shift
  mode alone.
* The SRAMs, which are shells here, and any scan access to them.
* A shift with ``clk_ring`` running, or with a reset port pulsed during the shift.

Reset flops kept out of the chains
----------------------------------

The RTL is frozen, so we repaired the flush in the flow. The scan swap now
leaves 28 flops of the top as plain flops, off every chain. They are both stages
of the four reset synchronizers, ``aligned``, ``hit_released``, ``bx_released``
and the 17 ``rst_region_n`` release registers. The list is ``scan_exclude`` in
the top's scan settings, and the sector's list is empty. ``aligned`` leaves the
chains too, because it is the data input of ``hit_released`` and
``bx_released``. It only ever rises, so once the clock root is aligned every
one of the 28 flops loads 1 while the chains shift.

The flush testbench now sets the block up in functional mode before it
shifts. With ``scan_mode`` and ``scan_en`` at 0 and every clock running, it
holds the reset ports low for 8 cycles and high for 8, then raises ``bx_bcr``
(at the top) and waits, for at most 64 cycles, until all 28 flops are 1. Only
then do ``scan_mode`` and ``scan_en`` rise and ``clk_ring`` stop. Each of the
28 flops must be 1 at the start and at the end of the shift, or the level
fails.

We ran the top's layout again from the floorplan on a copy of the release
build, with the sector of the release build. The floorplan was redone
because the top's scan settings changed, and it is the same floorplan.

.. code-block:: text

   cp -a /var/cache/wolfville/release/{sector,matcher} build/
   make -o build/sector/views/sector.lef -o build/sector/views/sector_slow.lib \
        -o build/sector/views/sector_typ.lib -o build/sector/views/sector_fast.lib \
        -o build/sector/11_final.gds -o build/sector/11_final.odb matcher-final matcher-gds
   make scan-flush                # flush scripts of commit 736ad12
   make scan-flush-selftest
   signoff run signoff/matcher.toml --only slack,crossings,structure,equiv,electrical,clocks,constrained --out build/so-dft -j 4

``make scan-flush`` redid the sector's stages as well, since ``-o`` does not
reach the sub-make and the scan scripts had changed. Its netlist, DEF, GDS and
views came out byte for byte equal to those of the release build, so the
sector was not changed.

.. list-table::
   :header-rows: 1

   * - layout
     - top's chains 64 to 72
     - flops kept out
     - flush of the top
     - flush of the sector
   * - release build (commit cdcabfd), with the new set-up
     - 554 to 555
     - none, so all 28 fail as scan flops
     - FAIL on all 73
     - PASS on all 16 (the same netlist as below)
   * - flow of commit 5c18ea5 on the release synthesis
     - 551 to 552
     - 28, all 1 three cycles after the ``bx_bcr`` rise
     - PASS on all 73, 3,408 cycles
     - PASS on all 16

.. code-block:: text

   matcher: 73 chains traced, 37466 of 37494 flops on them, 28 kept out, 3408 shift cycles
   matcher  chain 65  length  552  PASS
   matcher  28 flops kept out of the chains, 1 at the start and end of the shift (set-up wait 3 cycles)
   SCAN FLUSH matcher PASS

The new checks were each seen to fail. The swap stops with ``no flop matches
the scan exclusion u_clock_root/aligned_now$_DFF*`` when one pattern is
misspelt. The floorplan and scan check gives ``28 flops are not scan flops``
when the list is empty. The selftest adds a case with the top's set-up run
without the ``bx_bcr`` rise. In it all 73 chains still flush, and only the new
check fails the level:

.. code-block:: text

   no_alignment: matcher  u_clock_root/aligned$_DFF_PN0_ is 0 at the start of the shift, not 1
   no_alignment: matcher  u_clock_root/bx_released$_DFF_PN0_ is 0 at the start of the shift, not 1
   no_alignment: matcher  u_clock_root/hit_released$_DFF_PN0_ is 0 at the start of the shift, not 1

Sign-off on the new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Eleven checks ran on the new top, in two runs (``--out build/so-dft`` with
slack, crossings, structure, equiv, electrical, clocks and constrained, and
``--out build/so-dft2`` with rtl, gatesim, sdc and exceptions). All of them
pass except slack, which fails on one functional output. The gate-level runs
pass 24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - new layout
   * - setup slack, func, slow
     - +0.145 ns
     - -0.140 ns
   * - setup slack, func, typ and fast
     - +1.027 and +1.511 ns
     - +1.140 and +1.566 ns
   * - hold slack, func, worst corner (fast)
     - +0.103 ns
     - +0.150 ns
   * - setup slack, shift, slow
     - +12.172 ns
     - +11.891 ns
   * - mean ``clk_core`` arrival, func, slow
     - 3.103 ns
     - 2.751 ns

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.13976 ns (at least 0), u_sector0/scan_out[7] to scan_out[7]; 1 of 147 endpoints miss, by 0.1398 ns in all

The failing path is sector 0's chain 7 output through the top to ``scan_out[7]``
in functional mode. The path itself is 0.065 ns faster than in the release
build. It misses because sign-off times the ports against a register near the
mean clock arrival, and with the rebuilt clock tree that register's clock came
0.37 ns earlier. The
next worst functional paths at slow are ``scan_out[8]`` (+0.048 ns) and
``u_offset_u/read_data[42]`` to ``g_plane[1].u_time_correction/out_stamp[6]``
(+0.029 ns). We did not tune the flow for them.

Not checked on the new layout: the other sign-off checks (among them DRC,
LVS, routing, power and IR), the project checks except
the floorplan and scan check, and the hand-off views. The 28 flops are not
tested by the chains.
