Hand-off views of the top
=========================

These runs made the top's hand-off views from the routed layout of commit 10b11c6 and checked
them against each other with the new hand-off check.

Timing models on sign-off's extraction
--------------------------------------

The first timing models of the top were written as the sector's are, on the flow's own
extraction. Compared with the routed top on sign-off's slow extraction, with every port at zero
delay from its clock, they were up to 0.42 ns off:

.. code-block:: text

   scan_out[7] out max   layout 1.4262   model 1.8457 ns
   inputs, max           layout minus model from -0.243 to +0.180 ns

Sign-off extracts with its own via resistances and scales capacitance by 1.12 at slow and 0.88
at fast, so its port paths differ from the flow's. The top's views now read sign-off's
extraction of their corner, and the hand-off carries the same files as its parasitics.

======== ============================= ============================
corner   flow's extraction             sign-off's extraction
======== ============================= ============================
slow     419.5 ps (scan_out[7], max)   8.4 ps (scan_out[7], max)
typ      not measured                  4.7 ps (scan_out[9], max)
fast     not measured                  3.6 ps (scan_out[7], max)
======== ============================= ============================

The table gives the largest difference of a port's worst slack between the model and the
routed top, over all 860 port checks of a corner. The remaining differences lie on outputs,
where the model interpolates its tables at the port's load. The check allows 20 ps.

Constraints
-----------

The resolved SDC of each mode and corner, read back against the netlist, gave the same
constraints as the project's file read with sign-off's helper, at all six points. The register
nearest the mean clock arrival differs between corners, so each corner has a file of its own.
Sign-off's own timing sessions chose another register for 7 of the 15 reference pins, and the
clock reaches ours within 1.0 ps of sign-off's choice in each case.

The hand-off check failed, as it must, on a LEF pin renamed from ``trk_valid``, on an SDC line
naming a missing port and on the slow model given as the fast one (``make handoff-selftest``).
It also failed once on a real fault: sign-off's parasitics of 10b11c6 read against a later
layout gave ``net bx_frame[0] has no pin hold15509:X`` at every corner.

Not checked
-----------

* The routed databases of commit 10b11c6 were replaced by a later run while this work went on.
  The last check ran on the saved final database and flow extraction, with the netlist and DEF
  of sign-off's export and a GDS merged again from that DEF (the same size as the original,
  its content not compared).
* ``make handoff`` was not run end to end here, since its first step rebuilds the layout when
  the flow's stamps differ. Its steps ran one at a time with the commands of its rules.
* The abstract's obstructions and antenna areas were not compared with the layout.
