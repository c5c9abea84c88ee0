Scan port budgets
=================

With the scan controls free, the flow constraints time the chains and the scan enable on
clk_core. The first top placement put scan_en at the head of the worst path of every clock:
its input delay of half a core period left 3.4 ns for a buffer tree to about 4,000 flops
across the die.

.. code-block:: text

   clk_bx   scan_en -> u_trigger_count/bx_frame[2]          -2.808
   clk_core scan_en -> u_triplet_merge/capture[0][1][27]    -2.597

The enable is constant in functional mode and has half of a 40 ns period in shift mode, so we
gave it no outside delay in the flow (a whole core period for its tree). The chain ports keep
their budgets, since the locked limits ask half a core period at the top's scan ports in every
mode.

The next run, on the real RTL of both levels, moved the worst top path to the sectors' chains,
which cross the die from each sector to the south-edge scan ports:

.. code-block:: text

   u_sector0/scan_out[0] (sector)     cap 0.292 pF  slew 1.948    1.902
   load_slew1384/X (sg13g2_buf_8)                                 0.709
   ...
   scan_out[0] (out)                                              4.076
   slack (VIOLATED)                                              -0.622

The sector's own chain budget left a quarter of the period inside, and its chain ends drove
the port through a small buffer. We moved the sector's chain ports to a fifth of the period
inside and drive them with sg13g2_buf_4.

================================ ========== ==========
Top at placement, clk_core        before     after
================================ ========== ==========
WNS (ns)                          -0.622     -0.016
worst scan path (ns)              -0.622     +0.244
================================ ========== ==========

The remaining clk_core miss is the derandomizer's read-data register, not a scan path. Shift
mode itself is not yet timed after a clock tree.
