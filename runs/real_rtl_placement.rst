First placement of the real RTL
===============================

Both levels were taken from the RTL of the repository (top and sector, ``SEARCH_WIDTH`` 16)
through synthesis, floorplan, scan, grid, placement with setup repair and the slow-corner
report, with the flow scripts of commit 73ffca8. The sector cannot pass its scan stage with
eight chains, so this run used a scratch copy of the flow with the sector's chain limit lifted
to 1,000, and a top floorplan whose west strip was widened by hand (see below). Neither copy
is part of the flow. Clocks are ideal and wires are placement estimates.

Results
-------

=================================== ================== ==================
Figure                              sector             matcher
=================================== ================== ==================
cells after synthesis               38,238             17,397
registers                           7,289              4,013
cell area with scan flops (um2)     741,890            375,739
die (um)                            1688.64 x 1043.28  2067.36 x 4286.52
utilization, check's figure         51.1%              33.4%
clk_core WNS / TNS (ns)             +0.015 / 0         -0.016 / -0.016
clk_hit WNS (ns)                    +3.762             +1.270
clk_bx WNS (ns)                     +2.754             +1.293
clk_ring WNS (ns)                                      +44.2
hold WNS before the tree (ns)       -0.679             -0.458
scan chains (flops)                 8 of 911 or 912    7 of 557 or 558, 1 of 113
placed netlist against RTL          equal (11 s)       equal, with the stand-in
=================================== ================== ==================

What the run decided
--------------------

* The sector has 7,289 flops, so eight chains hold 911 each. Chains of at most 600 need 13
  scan ports per sector, or the sector must lose about 2,500 flops. The scan stage fails on
  the real RTL until one of the two changes:

  .. code-block:: text

     ERROR: chain 0 has 888 flops, over the limit of 600

* At 52% the sector is 1,043 um tall, not the planned 580 um, because its cell area is about
  1.8 times the estimate. The top's column is then 4,287 um tall, and at 54% the two strips
  together are only 269 um wide. The west strip would be 110 um, less than one turned offset
  table with its keep-outs (139 um), and the floorplan stage stops:

  .. code-block:: text

     ERROR: strips of 110.39999999999999 and 158.88 um leave no logic band beside their SRAMs

  With the west strip forced to 199 um the top places and nearly meets timing, but its
  utilization is 33%, against the 54% target.

* Setup at placement is met in the sector and missed by 16 ps at the top. The paths that
  repair had to work hardest on are listed in the next section.

Long paths
----------

Slack after setup repair at placement, slow corner, ideal clocks. Logic depth counts gates
other than buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Depth
     - Slack (ns)
   * - sector
     - ``frame[*]``
     - ``u_writer_{x,u,v}/fill[*][*]``, ``early_flag``, ``late_flag``, ``u_sequencer/x_count[*]``
     - 25 to 28
     - +0.02
   * - sector
     - ``u_writer_{u,v}/u_array/u_ram``
     - ``u_writer_{u,v}/u_array/read_data[*]``
     - 4
     - +0.015
   * - matcher
     - ``u_derand/u_ram``
     - ``u_derand/read_data[*]``
     - 4
     - -0.016
   * - matcher
     - ``g_plane[*].u_time_correction/stage2_strip[*]``
     - ``g_plane[*].u_time_correction/out_stamp[*]``
     - 15
     - +0.18
   * - matcher
     - ``u_derandomizer/marker_read[*]``
     - ``u_derandomizer/marker_total[*]``
     - 17
     - +0.48
   * - matcher
     - ``u_register_access/address[*]``
     - ``u_register_access/read_data[*]``
     - 14
     - +0.50
   * - matcher
     - ``trk_ready``
     - ``u_track_output/trk_data[*]``
     - 5
     - +0.30

An earlier revision of the sector RTL had a 45-gate path from ``u_writer_x/pending[*]`` to
``u_writer_x/g_plain.late_flag[*]`` and ``fill[*]``, which missed by 59 ps after repair.

The SRAM read-data registers load only when a read was issued, and the scan flops have no
enable pin, so an enable multiplexer and its decode sit between the macro's output, which
arrives 5.2 ns into the cycle, and the register.

Not checked
-----------

Hold, the clock tree, routing and shift-mode timing come in later stages. The top ran on
views of the scratch sector, whose chains exceed the limit.
