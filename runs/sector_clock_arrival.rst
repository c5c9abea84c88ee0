Sectors' clock arrival at the top
=================================

The top's layout with the 28 reset flops kept out of the scan swap (commit 5c18ea5, built from
the release synthesis) missed functional setup at the slow corner by 0.140 ns on
``u_sector0/scan_out[7]``. The path itself was 0.065 ns faster than in the release layout of
commit cdcabfd. The loss came from the output budget, which counts from a register near the
top's mean clk_core arrival, while the sector launches at its clock pin plus the latency in its
view (1.08 to 1.24 ns at the slow corner).

Cause
-----

We read the CTS logs of both layouts and timed both 8_cts and 11_final databases at the slow
corner (flow parasitics at CTS, the flow's SPEF at the end), with each sector's registers taken
at its pin arrival plus the mean of its view's min and max clock tree path at the pin's slew.

==========================================  ==============  ==============  ==============
clk_core, slow corner                       release         5c18ea5 layout  this fix
==========================================  ==============  ==============  ==============
tree levels, clock buffers                  17, 885         16, 839         18, 931
tree skew at CTS, ps (bound, ns)            185 (0.3)       278 (0.3)       184 (0.2)
root balance buffers, all clocks            3               1               3
register mean after the builder, ns         2.766           2.612           2.765
register mean at the end of CTS, ns         2.852           2.674           2.892
sectors' registers after the mean, CTS      -0.003..+0.068  +0.058..+0.146  -0.110..-0.001
register mean, flow's final timing, ns      2.896           2.590           2.827
sectors' registers after the mean, final    +0.011..+0.041  +0.145..+0.211  -0.013..+0.038
sign-off mean arrival, ns                   3.103           2.751           2.980
==========================================  ==============  ==============  ==============

The builder balances the sectors by their views' latency, but only to within its skew bound.
With the bound at 0.3 ns it used 278 ps on the new placement and left the sectors' registers up
to 0.146 ns after the top's mean, where the release had them within 0.068 ns. The tree also came
out one level shallower, so the root balance loop added one buffer instead of three. After CTS
the top's registers lost another 0.084 ns in the flow's final timing against the tree's estimate
(the release gained 0.044 ns), while the sectors' pins held their arrival. The tree's cells did
not change after CTS, so this drift lies in its wires. Of the 0.35 ns that the sign-off mean fell,
about half came from the shallower tree and balance, and the rest came in after the tree. The
sectors' clock pins fell only 0.145 ns, so the output budget lost the difference.

Fix
---

The top's skew bound is now 0.2 ns (the sector's own is 0.15 ns). At CTS the builder used
184 ps and built 18 levels with 931 buffers. At the end of the stage the sectors' registers
stood 0.001 to 0.110 ns before the mean. We reran the top from its floorplan at commit 20d0287,
with the sector's views kept as they were, and timed it with
``signoff run signoff/matcher.toml --only slack,electrical,clocks``.

========================================  ====================  ====================
sign-off, functional mode, ns             5c18ea5 layout        this fix
========================================  ====================  ====================
setup slow, clk_core worst                -0.140                +0.069
``u_sector0/scan_out[7]``                 -0.140                +0.070
recovery slow, worst                      +0.828                -0.031
setup typical, fast                       1.140, 1.566          1.006, 1.493
hold slow, typical, fast                  0.424, 0.249, 0.150   0.346, 0.218, 0.124
clock skew                                0.577                 0.501
========================================  ====================  ====================

Clock slew at typical rose from 83.5 to 99.7 ps, within the 150 ps limit.
Shift mode follows functional mode for hold (0.124 ns at fast) and keeps over 12 ns of setup.
The electrical and clock checks pass. The five worst clk_core setup paths at the slow corner
are now ``g_plane[0].u_hit_input/lane_word[2]`` to ``stage1_walk[1]`` (+0.069),
``scan_out[7]`` (+0.070), ``lane_word[2]`` to ``stage1_walk[2]`` (+0.092),
``u_triplet_merge/capture_read[3][2]`` to ``out_bunch[9]`` (+0.103) and ``trk_ready`` (+0.157).

What still fails
----------------

Recovery at the slow corner misses by 0.031 ns, on 8 of 4,990 endpoints and by 0.202 ns in
all. The five paths in the report run from ``rst_region_n[9]`` to derandomizer flops. The clocks
on that path are as before (launch 0.27 ns after capture, against 0.25 ns), but its reset
distribution grew from 5.55 to 6.39 ns, almost all of it in the chain of slew buffers on the
long wire. The flow's own timing reads recovery at reset pins 1.9 to 5.0 ns short (at
``u_register_access/bucket_full_seen`` in the CTS stage) and sets such ends apart as out of
reach, so no stage repairs them by sign-off's figures. The ECO stage's three rounds ended
between -0.176 and -0.187 ns on its sign-off extraction.

We tried once to give that recovery a tree level by taking the clocks of the region release
registers from the net ahead of their leaf buffers (14 of 17 fitted under the fanout limit). It
was not kept. The upper nets' long wires gave those clock pins 377 ps of slew at the typical
corner (limit 150 ps), and the loaded branches cost setup from
``g_plane[0].u_hit_input/lane_word[2]`` to ``stage1_walk[2]``, -0.406 ns at the slow corner.

The whole sign-off was not run on this layout, so DRC, LVS, antenna, equivalence, gate-level
simulation and the scan flush testbench are unchecked for it.
