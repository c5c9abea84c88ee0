Sector to GDS
=============

These runs took the sector from placement through the clock tree, global and detailed routing,
fill and GDS, on the sector RTL of commit be8d297, and ran the timing and layout checks of sign-off
on the result. They settled the clock balance, the port buffers and the placement of the SRAM
read registers.

Clock balance
-------------

The tree builder balances each clock on its own, so the two clocks with few registers came out
about 0.4 ns earlier than clk_core. The sector's three clocks must arrive together, so the tree
stage now adds buffers at the roots of the early clocks until their mean arrival at the slow
corner is within half a buffer of the latest one's. Eight sg13g2_buf_2 were added.

========== ============= ============= ============= =============
clock      registers     before (ns)   after (ns)    fast, after
========== ============= ============= ============= =============
clk_core   7,147         1.033         1.033         0.529
clk_hit    129           0.665         1.061         0.459
clk_bx     16            0.603         1.055         0.549
========== ============= ============= ============= =============

Mean register clock arrival from the sector's clock pins, placement wires, slow corner.

Setup at sign-off
-----------------

The first routed sector met setup in the flow (+0.087 ns on its own extraction) and missed it at
sign-off, which extracts the slow corner with 12% more capacitance, and failed the port buffer
check:

.. code-block:: text

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.10122 ns (at least 0),
         u_sequencer/search_bin[2] to u_writer_v/fill[252][1]; 41 of 14993 endpoints miss
   FAIL  electrical  fail port_buffers: 46 ports meet logic with no buffer or pad between

In the flow's own report the worst paths were the SRAM read registers. The data pins of an SRAM
carry a capacitance limit that no cell meets, so repair put a small buffer at each pin, and that
buffer drove a long wire to a register placed wherever the placer liked:

.. code-block:: text

   u_writer_u/u_array/u_ram/A_DOUT[9] (RM_IHPSG13_1P_256x64_c2_bm_bist)    5.439    6.374
   rebuffer7130/X (sg13g2_buf_1)                      cap 0.164 pF        0.815    7.189
   ...
   u_writer_u/u_array/read_data[9]/D                                               7.706
   slack (MET)                                                                     0.012

We now draw each SRAM read register and the enable gates in front of it to its data pin, just
outside the macro's keep-out, after the second global placement. Every port gets a buffer, the
outputs a strong one because they drive the top's long wires. The setup margin of the repairs
went from 0.05 to 0.2 ns after the tree and 0.45 ns on global routes.

===================================== ============== ==============
Sector, slow corner                   before         after
===================================== ============== ==============
flow WNS, own extraction (ns)         +0.087         +0.197
sign-off setup slack (ns)             -0.101         +0.155
sign-off hold slack (ns)              +0.038         +0.077
sign-off electrical                   fail           pass
router violations, antenna            0, 0           0, 0
===================================== ============== ==============

A whole stage list from the floorplan to the GDS takes about 2.5 minutes. The functional checks,
equivalence, DRC, LVS, power and IR drop were not part of these runs; the full sign-off run of
``make signoff`` covers them.
