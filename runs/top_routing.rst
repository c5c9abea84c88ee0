Top-level routing
=================

These runs took the top from placement to GDS with the routed sector's views, on the top RTL of
commit be8d297. The first floorplan did not route, and its cause decided the top's floorplan.

Congestion
----------

With the strips that the 54% target gives (160 um each), the first global route of the top
overflowed on 11% of the die, mostly along both sides of the column at mid-height:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 653%
   near (43.2, 1512.0) um.
   [WARNING GRT-1285] 776 nets must cross the edge of the area from (0.0, 1771.2) to
   (684.0, 2599.2) um, but at these settings the router counts 296 tracks across it

Three causes were found in turn:

* The sector's abstract closed its whole area on TopMetal1, because the default bloat merged the
  sector's supply straps, so nothing could cross a sector. The abstract is now written with a
  bloat of 2, which keeps the gaps between the straps open, and the top closes Metal1 to Metal5
  over each sector with its own obstructions, so that it routes there on TopMetal1 alone.
* Each strip is a turned SRAM and a 20 um logic band. The SRAMs' pins and the buses to the
  sectors' west and east pins all run through that band. A corridor of 60 um without rows now
  lies between each strip and the column. The strips keep their rows, so the utilization stays at
  the target.
* The scan ports of the sectors' chains were placed below the column, and the lowest sector
  stood on the core's edge, so every chain of the upper sectors ran along the die's edge under
  it. Scan ports now move below their chain ends but never below a partition, and the column
  stands a 30 um channel above the core's edge.

The repairs on global routes filled the corner of the v offset table with hold and setup
buffers, and the incremental route then stopped (GRT-0232). At the top those repairs are now left
out, and the repairs after the tree stand.

======================================= ============ ============
Top, first global route                 before       after
======================================= ============ ============
overflow (gcell edges over capacity)    42,511       0
TopMetal1 capacity (resource)           29,562       156,823
utilization over rows                   52.8%        52.4%
core (um)                               2391 x 3478  2511 x 3508
======================================= ============ ============

Result
------

The routed top, on the extraction of the flow:

========== ======= ========= ========= =========
clock      corner  WNS (ns)  TNS (ns)  hold (ns)
========== ======= ========= ========= =========
clk_core   slow    -1.134    -3.408    0.000
clk_hit    slow    +0.306    0         +0.178
clk_bx     slow    +1.369    0         +0.469
clk_core   fast    +1.544    0         +0.016
========== ======= ========= ========= =========

The router left 14 Metal2 spacing violations and the antenna rounds 5 nets. The clk_core misses
are long paths across the die that global routes made longer than placement showed (the register
read multiplexer, an offset table's read register and the time correction), and the top's tree
reaches its registers between 2.29 and 2.92 ns at the slow corner. These stay open until the
top's floorplan is reworked.

Repair on routed wires
----------------------

The misses that were left came from paths that global routes made longer than placement had
shown, and the top takes no repair on global routes. The routing stage now ends with the router's
own repair on extracted wires, which routes and extracts again after each round, followed by
another round of antenna diodes. On the top RTL of commit e1aa018:

=========================== ================ ================
Top, slow corner, flow       after routing    after the repair
=========================== ================ ================
setup WNS (ns)              -0.078           -0.017
setup TNS (ns)              -0.078           -0.017
hold WNS, both corners (ns) -0.187           +0.108
router violations           4                4
antenna nets                11               9
=========================== ================ ================

Sign-off reads the same layout 0.4 ns worse at the slow corner (``runs/signoff_first.rst``), so
the top's repair on routed wires now aims at a margin of 0.35 ns. A trial with that margin ended
at +0.022 ns in the flow, where the repair stopped for too little gain, and has not been signed
off.
