Triplet counts after a mid-run bx_bcr
=====================================

The first case of the ``bcr`` run sends two tracks a bunch with LATE_WINDOW 4 and LATENCY 10,
raises ``bx_bcr`` in mid-run, and keeps sending hits stamped in the old numbering for several
bunches after the new bunch 0. With ``+frames`` the bench prints, after that case, the
``bx_frame`` word of each bunch around the reset beside the reference model's, the late hits of
the old numbering and where each directed case arrived on ``trk_data``. The run is otherwise
unchanged, so the model still checks every frame and triplet and the verdict is the run's own.

How to read the tables:

* The frame of internal bunch ``c`` is driven during internal bunch ``c + LATENCY + 4``. Its high
  byte is the low byte of the bunch's external number and its low byte the bunch's triplet
  count.
* "number" is the external number that the bunch carries, "old number" the old numbering as the
  design keeps it for LATE_WINDOW + 1 bunches after the new bunch 0.
* A late hit is filed by the old numbering when that numbering is still kept and the hit's age
  in it is at most LATE_WINDOW. Otherwise it is dropped and counted in OUT_OF_WINDOW.
* The RTL and gate-level runs draw different random traffic, because the two simulators seed
  ``$urandom`` differently. Strips and some counts differ between the two excerpts, and each run
  is checked against the model of its own traffic.

RTL
---

Bench and RTL of commit ee2210a (the RTL is unchanged since commit 10b11c6), in Verilator:

.. code-block:: text

   make bench-build
   build/tb/obj/Vmatcher_tb +test=bcr +frames +period_ns=7.35

.. code-block:: text

   FRAMES new bunch 0 is internal bunch 31; LATE_WINDOW 4, LATENCY 10
   FRAMES internal  number  old number  bx_frame  bunch  count  model bunch  count  verdict
   FRAMES       25      25           -      1902     25      2           25    2..2  agrees
   FRAMES       26      26           -      1a02     26      2           26    2..2  agrees
   FRAMES       27      27           -      1b03     27      3           27    3..3  agrees
   FRAMES       28      28           -      1c03     28      3           28    3..3  agrees
   FRAMES       29      29           -      1d03     29      3           29    3..3  agrees
   FRAMES       30      30           -      1e04     30      4           30    4..4  agrees
   FRAMES       31       0          31      0002      0      2            0    2..2  agrees
   FRAMES       32       1          32      0101      1      1            1    1..1  agrees
   FRAMES       33       2          33      0202      2      2            2    2..2  agrees
   FRAMES       34       3          34      0302      3      2            3    2..2  agrees
   FRAMES       35       4          35      0402      4      2            4    2..2  agrees
   FRAMES       36       5           -      0502      5      2            5    2..2  agrees
   FRAMES       37       6           -      0601      6      1            6    1..1  agrees
   FRAMES       38       7           -      0702      7      2            7    2..2  agrees
   FRAMES       39       8           -      0803      8      3            8    3..3  agrees
   FRAMES late hits of the old numbering
   FRAMES plane  strip  stamp  bunch  sent in bunch  age in old numbering  old numbering kept
   FRAMES     x     91     30     30             31                     1                 yes
   FRAMES     u     81     30     30             31                     1                 yes
   FRAMES     v     99     30     30             31                     1                 yes
   FRAMES     x    365     29     29             31                     2                 yes
   FRAMES     u    379     29     29             31                     2                 yes
   FRAMES     v    353     29     29             31                     2                 yes
   FRAMES     u    905     24     24             32                     8                 yes
   FRAMES     x   1462     30     30             32                     2                 yes
   FRAMES     u   1454     30     30             32                     2                 yes
   FRAMES     v   1469     30     30             32                     2                 yes
   FRAMES     v   1232     37     37             37                     0                  no
   FRAMES directed cases
   FRAMES internal bunch 30, number 30, trk_data bunch 30: old track sent late
   FRAMES internal bunch 31, number 0, trk_data bunch 0: late x of the old bunch with new u and v
   FRAMES internal bunch 30, number 30, trk_data bunch 30: early x of new bunch 0 with old u and v
   FRAMES internal bunch 30, number 30, trk_data bunch 30: late old x, new u, old v
   FRAMES internal bunch 29, number 29, trk_data bunch 29: old track two bunches late
   FRAMES internal bunch 31, number 0, trk_data bunch 0: new track
   FRAMES internal bunch 30, number 30, trk_data bunch 30: old track sent after new bunch 0
   FRAMES internal bunch 32, number 1, trk_data bunch 1: new track sent late
   FRAMES OUT_OF_WINDOW 2, model 2 to 2
   FRAMES 15 of 15 frames agree with the model; errors in this scenario 0
   ...
   BENCH PASS

The two dropped hits are the u hit of bunch 24 (age 8 in the old numbering) and the v hit
stamped 37 in the old numbering, sent after the old numbering was let go.

Gate level
----------

The same case on the final netlists of the whole runs at commit 10b11c6 (the top's and the
sector's, as sign-off exported them), with the kit's cell and SRAM models, from X and with no
delays, bench of commit ee2210a. The netlists were copied into ``build/netlists-10b11c6``:

.. code-block:: text

   make bcr-gates GATE_TOP_NETLIST=build/netlists-10b11c6/matcher.v \
       GATE_SECTOR_NETLIST=build/netlists-10b11c6/sector.v

Without the two variables the target takes ``build/matcher/11_final.v`` and
``build/sector/11_final.v``, so that it can be run again on the final layout.

.. code-block:: text

   FRAMES new bunch 0 is internal bunch 31; LATE_WINDOW 4, LATENCY 10
   FRAMES internal  number  old number  bx_frame  bunch  count  model bunch  count  verdict
   FRAMES       25      25           -      1902     25      2           25    2..2  agrees
   FRAMES       26      26           -      1a02     26      2           26    2..2  agrees
   FRAMES       27      27           -      1b02     27      2           27    2..2  agrees
   FRAMES       28      28           -      1c02     28      2           28    2..2  agrees
   FRAMES       29      29           -      1d03     29      3           29    3..3  agrees
   FRAMES       30      30           -      1e04     30      4           30    4..4  agrees
   FRAMES       31       0          31      0002      0      2            0    2..2  agrees
   FRAMES       32       1          32      0101      1      1            1    1..1  agrees
   FRAMES       33       2          33      0202      2      2            2    2..2  agrees
   FRAMES       34       3          34      0302      3      2            3    2..2  agrees
   FRAMES       35       4          35      0402      4      2            4    2..2  agrees
   FRAMES       36       5           -      0502      5      2            5    2..2  agrees
   FRAMES       37       6           -      0601      6      1            6    1..1  agrees
   FRAMES       38       7           -      0702      7      2            7    2..2  agrees
   FRAMES       39       8           -      0802      8      2            8    2..2  agrees
   FRAMES late hits of the old numbering
   FRAMES plane  strip  stamp  bunch  sent in bunch  age in old numbering  old numbering kept
   FRAMES     x     76     30     30             31                     1                 yes
   FRAMES     u     80     30     30             31                     1                 yes
   FRAMES     v     72     30     30             31                     1                 yes
   FRAMES     x    375     29     29             31                     2                 yes
   FRAMES     u    361     29     29             31                     2                 yes
   FRAMES     v    391     29     29             31                     2                 yes
   FRAMES     u    908     24     24             32                     8                 yes
   FRAMES     x   1449     30     30             32                     2                 yes
   FRAMES     u   1454     30     30             32                     2                 yes
   FRAMES     v   1443     30     30             32                     2                 yes
   FRAMES     v   1224     37     37             37                     0                  no
   FRAMES directed cases
   FRAMES internal bunch 30, number 30, trk_data bunch 30: old track sent late
   FRAMES internal bunch 31, number 0, trk_data bunch 0: late x of the old bunch with new u and v
   FRAMES internal bunch 30, number 30, trk_data bunch 30: early x of new bunch 0 with old u and v
   FRAMES internal bunch 30, number 30, trk_data bunch 30: late old x, new u, old v
   FRAMES internal bunch 29, number 29, trk_data bunch 29: old track two bunches late
   FRAMES internal bunch 31, number 0, trk_data bunch 0: new track
   FRAMES internal bunch 30, number 30, trk_data bunch 30: old track sent after new bunch 0
   FRAMES internal bunch 32, number 1, trk_data bunch 1: new track sent late
   FRAMES OUT_OF_WINDOW 2, model 2 to 2
   FRAMES 15 of 15 frames agree with the model; errors in this scenario 0
   BENCH PASS

We also ran the target on a copy of the top's netlist whose output buffers of ``bx_frame[8]``
and ``bx_frame[9]`` had their inputs swapped. It failed, as it must:

.. code-block:: text

   BENCH FAIL model: bx_frame 0200 during internal bunch 15 carries bunch 2, expected 1
   FRAMES       25      25           -      1a02     26      2           25    2..2  differs
   BENCH FAIL (740 errors)

Results
-------

========================== ================ =============== ============== ==========
run                        frames agree     OUT_OF_WINDOW   triplets       verdict
========================== ================ =============== ============== ==========
RTL, Verilator             15 of 15         2 (model 2)     125 of 125     BENCH PASS
final netlists, from X     15 of 15         2 (model 2)     124 of 124     BENCH PASS
========================== ================ =============== ============== ==========

Both runs also passed the bcr run's second case, the external number wrapping from 1023 to 0
without ``bx_bcr``, which is not excerpted here.

Not checked:

* The gate-level run starts from X only. Sign-off's gate-level runs also start from three random
  states and from all ones. Two random starts in the simulator's two-state mode were run by
  mistake on the copy with swapped bits (both failed on those bits), took about 13 minutes each,
  and none was run on the good netlists.
* The netlists are zero-delay, so the run says nothing about timing.
* The netlists are those of commit 10b11c6, not of a later layout.
