Flat timing at commit cdcabfd
=============================

The flat timing check (``make flat-timing``, a project check of ``make signoff``) reads the top's
and the sector's final netlists with sign-off's parasitics of each level, a sector's under its
instance path, and times every path between registers and SRAMs, the partitions' inner paths
included. The whole runs of commit cdcabfd passed it by +0.012 ns of setup at the slow corner, and
that path had not been read. The check now prints the worst path of each path group in its log, met or
not. The figures below come from the release build of commit cdcabfd, read with::

   make flat-timing FLAT_BUILD=<release build folder> THREADS=6

and from sign-off's own reports of that build. A flat session with ``report_arrival`` on the
sectors' clock pins gave the pin arrivals.

Worst paths
-----------

===== ===== ============================================================ ========== ===============
Mode  Check Worst path (flat)                                            Flat ns    Level sign-off
===== ===== ============================================================ ========== ===============
func  slow  ``u_sector0/bunch[1]`` (clk_bx) to                           +0.012     +0.207 (sector)
      setup ``u_sector0/u_scheduler/last[2]`` (clk_core)
func  slow  ``g_plane[0].u_hit_input/pin_data[14]`` to ``lane_word[14]`` +0.275     +0.275 (top)
      hold
func  fast  recovery, core reset synchronizer to                         +4.169
      setup ``u_sector0/u_count/count_value[7]``
func  fast  ``u_derandomizer/write_pointer[4]`` to                       +0.102     +0.103 (top)
      hold  ``u_derand/u_ram/A_ADDR[4]``
===== ===== ============================================================ ========== ===============

Shift mode gives the same worst hold figures and at least 29 ns of setup. Both hold paths lie in the
top, and flat timing and the top's sign-off agree on them within 1 ps. The slow setup path lies
inside sector 0, and the next four flat setup endpoints do as well (``last[0]`` +0.015 ns, ``epoch[15]``
+0.040 ns, ``side[2]`` +0.045 ns and ``empty[2]`` +0.046 ns of the pair scheduler). The same
endpoint reads +0.088 ns in sector 2 and +0.099 ns in sector 1.

The slow setup path
-------------------

The data path is the same at both levels, 6.303 ns through 23 cells, of which 0.083 ns is wire.
Four cells carry nearly half of it:

* a delay cell of the sector's hold repair on ``bunch[1]`` (``sg13g2_dlygate4sd3_1``, 0.664 ns)
* an ``xnor2_1`` that drives 92 fF at a 1.19 ns slew (1.007 ns)
* the ``a21oi_2`` after it (0.766 ns) and an ``or4_1`` (0.538 ns)

The whole difference between the two figures lies in the clocks. Launch and capture part at the
``clk_core`` port, one through the ``clk_bx`` gate and the top's ``clk_bx`` tree, the other through
the core gate and the top's core tree, so the 5% derates act on two separate trees of about
1.7 ns each, and the report gives no reconvergence credit. The sector's constraints see both clocks at
their ports with aligned edges and a setup uncertainty of 0.221 ns between them, the same as
``clk_core`` alone.

============================================ ============= ============= ==========
Slow corner, ns                              Sector alone  Flat          Change
============================================ ============= ============= ==========
``clk_bx`` at the sector pin (late)          0.005         1.879
``clk_core`` at the sector pin (early)       0.065         1.770
launch after capture at the pins             -0.059        +0.109        0.168
``clk_bx`` insertion, pin to ``bunch[1]``    1.477         1.500         0.023
``clk_core`` insertion, pin to ``last[2]``   1.133         1.129         0.004
data path                                    6.303         6.303         0
slack                                        +0.207        +0.012        0.195
============================================ ============= ============= ==========

The sector's sign-off gives the path +0.2069 ns in its table of endpoint slacks. The clock rows of
the first column come from a session of the sector alone with sign-off's netlist and parasitics
and the sector's functional constraints, which gave +0.2073 ns. Its port arrivals are those of the
driving cell that the constraints put on every input. The insertion differs because the top's
tree gives the pins other slews than that driving cell.

At the nominal delays the top's ``clk_bx`` reaches sector 0 0.073 ns before ``clk_core`` does,
which helps this path. The derates on the two separate trees (0.089 ns late on ``clk_bx``,
0.093 ns early on ``clk_core``) turn that into 0.109 ns against it. The other sectors' pins are
closer, and the same late-minus-early difference is 0.027 ns at sector 1, 0.024 ns at sector 2
and -0.090 ns at sector 3.

What the top's sign-off sees
----------------------------

The top's sign-off times each sector by its Liberty view, which holds only the sector's port arcs,
so this path cannot appear there. Its worst setup at the slow corner is +0.145 ns
(``u_sector1/scan_out[5]`` to ``scan_out[21]``), and +0.166 ns between registers, so the top's
figure is 0.133 ns above the flat one. On the path itself, the sector's sign-off is 0.195 ns above
the flat figure. Neither level's sign-off accounts for the skew between two of a partition's clock
pins, which only the flat check times. The crossing pairs check does not catch it either, since it
compares mean arrivals against a 0.7 ns limit, and the sector's constraints take the pins as
aligned.

For hold the skew runs the other way. At sector 0, ``clk_core`` late is 0.256 ns after ``clk_bx``
early. The sector's 0.3 ns hold uncertainty between its clocks covers this, and flat hold passes
everywhere with its worst paths in the top.

Not done
--------

* No change was made here, since the constraints and the top's tree were outside this work. The
  sector's setup uncertainty from ``clk_bx`` and ``clk_hit`` to ``clk_core`` could carry the
  top's pin spread (about 0.2 ns more, as measured here), or the top could bound the ``clk_bx``
  arrival against the ``clk_core`` one at each sector. Both were done later (commits 8ad5378 and
  772f918, run records Sixth and Seventh closure pass).
* Only the worst path of each path group was read in full. Of the next endpoints, only their slack
  was read, not their startpoints or clocks.
* The fast corner's setup and shift mode were read only as figures.
