Setup repair at placement
=========================

The first placement of the top (its own RTL, with a sector stand-in for the partitions) showed
clk_core 2.3 ns short. The worst path was a status counter of the register block, whose carry
chain had been built small because synthesis saw ideal wires:

.. code-block:: text

   u_register_access/u_derand_drop/count[0]/Q (sg13g2_sdfrbpq_2)      0.326
   _17695_/Y (sg13g2_nor2b_2)          cap 0.343 pF  slew 2.131       1.494
   load_slew1910/X (sg13g2_buf_2)                                     1.373
   ...
   u_register_access/u_derand_drop/count[1]/D                         9.040
   slack (VIOLATED)                                                  -2.320

The placement stage had only design repair, which fixes slew and capacitance but leaves long
nets on the critical path. We added setup repair on placement wires; hold waits for the clock
tree. Repair took 3 s of the stage's 6 s.

====================== =============== ===============
Top at placement       design repair   setup repair
====================== =============== ===============
clk_core WNS (ns)      -2.320          +0.431
clk_core TNS (ns)      -80.7           0
clk_bx WNS (ns)        +0.112          +1.882
clk_hit WNS (ns)       +0.273          +1.979
====================== =============== ===============

These figures rest on an ideal clock and a placeholder sector, so they only rank the two
stage settings.
