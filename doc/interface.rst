Wolfville-TM interface
======================

This document gives everything that is seen at the ports and registers of
``matcher`` and ``sector``. The behaviour behind it is described in the plan
(``doc/plan.rst``); where the two documents disagree, this one governs what a
testbench checks.

Conventions
-----------

* Every clock is active on its rising edge. A transfer on a valid/ready pair
  happens at a rising edge where both are 1.
* Bit 0 is the least significant bit. Signed fields are two's complement.
* "Core cycle" means one period of ``clk_core`` (7.35 ns). A bunch is one
  period of ``clk_bx`` (29.40 ns, four core cycles).
* Core edges are numbered from the trigger link's bunch edge as edge 0 where a
  rule needs it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 136 MHz core clock. In scan shift it carries the 25 MHz scan clock.
   * - ``rst_n``
     - in
     - Reset of the synchronous family (core, hit and bunch domains, the four
       sectors and the configuration registers). Asserted low, asynchronously.
       Minimum assertion 300 ns.
   * - ``clk_ring``
     - in
     - 10 MHz register ring clock, asynchronous to ``clk_core``.
   * - ``ring_rst_n``
     - in
     - Reset of the ring node only. Asserted low, asynchronously. Minimum
       assertion 300 ns.

``clk_hit`` (68 MHz) and ``clk_bx`` (34 MHz) are made inside the block by
passing single pulses of ``clk_core``. Each divided edge is a core edge, and the
high time of a divided clock is one half core period.

Reset behaviour
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_n``
     - every register of the core, hit and bunch domains and of the sectors:
       configuration registers to their defaults, the walk table to 0, status
       counters to 0, bucket fill counts, FIFOs, the derandomizer pointers,
       the bunch counters; ``trk_valid`` is 0 and ``bx_frame`` is 0.
     - the contents of the offset tables and of every SRAM; the ring node.
       Ring accesses that meet the reset are described below.
   * - ``ring_rst_n``
     - the ring node: its packet buffers, byte counters and handshake state.
       ``ring_out_valid`` is 0.
     - every core register and table. A write in flight is applied in full
       or not at all, a read in flight gets no answer, and the packet is not
       forwarded.

After ``rst_n`` is released, the core domain runs at once, but the hit and
bunch domains (hit input, dispatch, the sectors' hit capture and counting,
the bunch counters and ``bx_frame``) stay in reset until the first rise of
``bx_bcr`` has aligned the divided clocks. Until then ``hit_*_valid`` is
ignored and ``bx_frame`` is 0. The first bunch after that alignment is
internal bunch 0 and external bunch 0.

A ring access meets ``rst_n`` when its last byte arrives while ``rst_n`` is
low, or when ``rst_n`` asserts before the core's answer has reached the ring
node. Such a write is applied in full or not at all. Such a read still leaves
at the usual time, with data 0, or with the register's value from before the
reset if the answer had already reached the node. Its data bytes are never
those of the request and never a mix of two values.

An access whose last byte arrives more than 30 ns after ``rst_n`` rises is
carried out. The node fills its two packet buffers in turn, and an access that
lands in a buffer whose previous exchange met the reset waits until that
exchange has closed, which takes up to 1 us from the rise. A write delayed in
this way is still applied, and a read may leave with data 0. Every access whose
last byte arrives 1 us or more after the rise is carried out as usual.

No port accepts a transfer while the logic behind it is in reset:
``hit_*_valid`` is ignored while the hit domain is in reset, ``ring_in_valid``
while the ring node is in reset, and ``trk_valid`` is 0 while the core domain
is in reset. The hit domain leaves reset at the ``clk_hit`` edge that starts
internal bunch 0. A word sampled at that edge is ignored, and the first word
taken is the one sampled at the next ``clk_hit`` edge. The first ring byte
accepted is the one at the first ``clk_ring`` edge after ``ring_rst_n`` has
been high for two ``clk_ring`` edges.

Ports of ``matcher``
--------------------

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - clock
     - description
   * - west
     - ``hit_x_data[63:0]``, ``hit_u_data[63:0]``, ``hit_v_data[63:0]``
     - in
     - ``clk_hit``
     - two hit words per plane per cycle, word 0 in bits 31:0, word 1 in 63:32
   * - west
     - ``hit_x_valid[1:0]``, ``hit_u_valid[1:0]``, ``hit_v_valid[1:0]``
     - in
     - ``clk_hit``
     - bit ``i`` marks word ``i`` valid. There is no ready: every valid word is
       taken.
   * - east
     - ``trk_data[47:0]``, ``trk_valid``
     - out
     - ``clk_core``
     - triplet stream to track fit, both straight from flops
   * - east
     - ``trk_ready``
     - in
     - ``clk_core``
     - track fit takes ``trk_data`` at an edge where ``trk_valid`` and
       ``trk_ready`` are both 1
   * - north
     - ``bx_bcr``
     - in
     - ``clk_bx``
     - bunch-counter reset from the trigger link, changes 40% into a bunch
   * - north
     - ``bx_frame[15:0]``
     - out
     - ``clk_bx``
     - per-bunch triplet count frame to the trigger link
   * - south
     - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``clk_ring``
     - register ring input bytes
   * - south
     - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``clk_ring``
     - register ring output bytes
   * - south
     - ``scan_mode``, ``scan_en``
     - in
     - static
     - 0 in functional mode. ``scan_mode`` opens every clock gate and clocks
       the ring domain from ``clk_core``; ``scan_en`` selects the scan path.
   * - south
     - ``scan_in[72:0]``, ``scan_out[72:0]``
     - in, out
     - ``clk_core``
     - scan chains: 0 to 63 are the sectors' (sector ``k`` has chains
       ``16k`` to ``16k+15``), 64 to 72 the top's own. In the RTL the outputs
       are 0; chains are stitched in the layout.

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:21
     - strip
     - strip number 0 to 2047
   * - 20:11
     - stamp
     - bunch number of the hit in the trigger link's numbering, modulo 1024.
       A word whose stamp is later than the trigger link's bunch in which the
       word is presented is not allowed.
   * - 10:6
     - fine
     - fine time in 1/32 of a bunch
   * - 5:0
     - tot
     - time over threshold, index of the walk table

Word 0 of a cycle is taken before word 1 of the same plane and cycle. The
order between planes is free.

Triplet word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:38
     - bunch
     - external bunch number of the triplet's bunch, as recorded for its bin
   * - 37:32
     - index
     - position of the triplet among its bunch's triplets on ``trk_data``,
       from 0, saturated at 63
   * - 31:21
     - x
     - strip of the x hit
   * - 20:11
     - y
     - ``(scale_y * (u - v)) >>> 4``, signed, saturated to 10 bits
   * - 10:6
     - fine
     - corrected fine time of the x hit
   * - 5:0
     - residual
     - ``u + v - ((scale_x * x) >> 8)``, signed, saturated to 6 bits

``u`` and ``v`` are the strips of the accepted u and v hits. The low 32 bits
are the payload that a sector produces and the derandomizer stores.

Output order and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Triplets leave in bunch order: every triplet of internal bunch ``b`` leaves
  before any of bunch ``b+1``. Within a bunch, the order is free.
* ``trk_valid`` follows the usual rule: once 1, it stays 1 and ``trk_data``
  is held until the transfer. ``trk_ready`` may change in any cycle and is
  used in the same cycle, so one triplet is transferred at every edge where
  both are 1, with no gap.
* Latency. Take a lone triplet of internal bunch ``c`` (no other hits within
  two bunches in any sector, derandomizer empty, ``trk_ready`` 1). Its
  search's work on bunch ``c + 1`` may start at the ``clk_bx`` edge that
  begins internal bunch ``c + LATE_WINDOW + 4``, and the triplet is on
  ``trk_data`` no later than 20 core cycles after that edge: at most 8 to the
  pair test that accepts it and at most 12 from there
  to the east pins. A triplet whose x hit is early and whose u and v hits lie
  in ``c - 1`` and ``c`` may be tested and leave a bunch sooner.
* The derandomizer holds 512 triplets and 32 bunch markers, and the output
  flops and their two-entry skid buffer hold up to three triplets more. A
  bunch takes a marker with its first stored triplet. The marker is freed
  when the bunch's last triplet enters the output flops or the skid buffer,
  or when the bunch closes if that comes later. When a triplet finds the
  derandomizer full (either limit), the triplet is dropped and counted in
  ``DERAND_DROP``. A bunch whose first triplet finds the marker FIFO full is
  dropped whole.

Bunch frame
~~~~~~~~~~~

``bx_frame`` changes once per bunch, at a ``clk_bx`` edge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:8
     - low 8 bits of the external bunch number recorded for the counted bunch
   * - 7:0
     - number of triplets accepted in that bunch by the four sectors, saturated
       at 255

The frame that is driven during internal bunch ``i`` counts internal bunch
``i - (LATENCY + 4)``. Frames for bunches before the hit domain left reset are
0. The count includes triplets that were later dropped on the way to the east
pins, because sectors count at acceptance. A search cut at its deadline adds
nothing to its bunch's count after the cut, whatever is still waiting in the
sector.

``bx_bcr``
~~~~~~~~~~

``bx_bcr`` is a level that the trigger link raises 40% into one bunch and
lowers 40% into a later bunch. Only its rise matters. The bunch that starts at
the first bunch edge after the rise is external bunch 0 of the new numbering.

* The rise is sampled on the second core edge after the trigger link's bunch
  edge (edge 2). The divided clocks are then aligned to the trigger link:
  ``clk_bx`` edges fall on edges ``4k`` and ``clk_hit`` edges on edges
  ``2k``. A pulse that would come less than one full divided period after the
  previous pulse of the same clock is skipped, so a divided period is
  lengthened and never shortened.
* A rise seen with the phase already aligned changes no clock edge.
* ``bx_bcr`` must be low at the third ``clk_core`` edge after ``rst_n``
  rises, which is the first edge that samples it. A level that is already
  high there is taken as high through the reset and aligns nothing, so the
  first rise must be sampled at the fourth edge or later.
* When our previous ``clk_bx`` pulse came on edge 1, 2 or 3, edge 4 is skipped
  and our next pulse falls on edge 8. Our bunch that runs through edge 4 is
  then external bunch 0 of the new numbering, and the bunch from edge 8 is
  bunch 1.
* The internal bunch index is never moved by ``bx_bcr``. Hits are filed by the
  rule in the plan (Bunch numbering).
* Two rises are at least ``LATE_WINDOW + 2`` bunches apart, and the old
  numbering's number of the bunch after a rise lies more than LATE_WINDOW from
  a multiple of 1024. Otherwise an old stamp can equal a new one within the
  window, and such a hit is filed as new.

Register ring
-------------

A packet is five bytes, each on a ``clk_ring`` edge with ``ring_in_valid`` 1,
with no gap inside the packet. A cycle with ``ring_in_valid`` 0 inside a packet
discards the partial packet. Gaps between packets are free.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - command: bits 7:6 type (00 idle, 01 write, 10 read, 11 read response),
       bits 5:0 hop count
   * - 1, 2
     - register address, high byte first
   * - 3, 4
     - data, high byte first

Every received packet is sent on ``ring_out_*`` as five consecutive bytes.
The first byte is launched by the fourth ``clk_ring`` edge after the edge that
took the last input byte, so the next node takes it at the fifth. Packets keep
their order. A write or read with hop count 0 is for this node: a write is
applied to the register, a read is answered by placing the register's value in
bytes 3 and 4 and changing the type to 11, and in both cases the packet leaves
with hop count 63. A write or read with a non-zero hop count leaves with the
hop count less one. Idle packets and read responses pass unchanged.

An access to an unused address is ignored by a write and reads 0. Unused
register bits are ignored by a write and read as 0.

Registers
---------

All registers are in the core domain and are reset by ``rst_n``. Writes take
effect within 24 core cycles after the last byte of the packet arrives. The
configuration registers must be written while no hits are sent; their effect
on hits in flight is not defined.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x0000
     - CONTROL
     - 0
     - 0
     - write 1 to clear the three offset tables to 0; reads 1 while the clear
       runs. The clear takes 256 core cycles plus one for each offset-table
       access that meets it. A write of 1 while it runs restarts it from the
       first word, and a write of 0 has no effect. Hits that reach time
       correction during the clear are dropped and counted in TABLE_DROP.
   * - 0x0001
     - TOLERANCE
     - 5:0
     - 8
     - accepted when ``|u + v - ((scale_x * x) >> 8)| <= TOLERANCE``
   * - 0x0002
     - SCALE_X
     - 9:0
     - 512
     - unsigned, 8 fraction bits (512 is 2.0)
   * - 0x0003
     - SCALE_Y
     - 7:0
     - 16
     - signed, 4 fraction bits (16 is 1.0)
   * - 0x0004
     - EDGE_WINDOW
     - 4:0
     - 8
     - a u or v hit is written into every position bin that it lies within
       this many strips of
   * - 0x0005
     - LATE_WINDOW
     - 3:0
     - 2
     - late-hit window in bunches, 0 to 5. A hit's age is counted from the
       trigger link's bunch in which its word is presented at the pins. A
       word is presented in bunch ``b`` when it is on the pins in one of the
       two ``clk_hit`` cycles that begin within ``b``, so it is taken at the
       second core edge of ``b`` or at the edge that starts ``b + 1``. The
       hit is filed when its stamp is at most LATE_WINDOW bunches before that
       bunch and dropped otherwise, for both words and both cycles.
   * - 0x0006
     - LATENCY
     - 3:0
     - 8
     - search deadline in bunches; from ``LATE_WINDOW + 5`` to 12. The trigger
       frame latency is ``LATENCY + 4`` bunches.
   * - 0x0010 + 2k
     - U_LOW k
     - 10:0
     - ``max(0, 512k - 8)``
     - lowest u strip sent to sector ``k``
   * - 0x0011 + 2k
     - U_HIGH k
     - 10:0
     - ``min(2047, 512k + 519)``
     - highest u strip sent to sector ``k``
   * - 0x0018 + 2k
     - V_LOW k
     - 10:0
     - as U_LOW
     - lowest v strip sent to sector ``k``
   * - 0x0019 + 2k
     - V_HIGH k
     - 10:0
     - as U_HIGH
     - highest v strip sent to sector ``k``
   * - 0x0020
     - MASKED
     - 15:0
     - 0
     - hits dropped because their strip's offset is 63 (read only)
   * - 0x0021
     - OUT_OF_WINDOW
     - 15:0
     - 0
     - hits dropped because no numbering puts them in the late-hit window
   * - 0x0022
     - TABLE_DROP
     - 15:0
     - 0
     - hits dropped because a table access took their table cycle
   * - 0x0023
     - WRITE_DROP
     - 15:0
     - 0
     - hits dropped at a full sector write FIFO
   * - 0x0024
     - BUCKET_FULL
     - 15:0
     - 0
     - bucket writes dropped because the bucket held four hits
   * - 0x0025
     - SEARCH_DROP
     - 15:0
     - 0
     - x hits of a bin that no finished job of its search had taken when the
       search was cut at the deadline, x hits at inactive positions included
   * - 0x0026
     - TRIPLET_DROP
     - 15:0
     - 0
     - triplets dropped at a full sector output FIFO
   * - 0x0027
     - DERAND_DROP
     - 15:0
     - 0
     - triplets dropped at a full derandomizer or by a lagging merge (plan,
       Merge and derandomizer)
   * - 0x0100 + t
     - WALK t
     - 5:0
     - 0
     - walk correction for time over threshold ``t`` (0 to 63), in fine-time
       units, shared by the three planes
   * - 0x1000 + s
     - OFFSET_X s
     - 5:0
     - none
     - time offset of x strip ``s`` in fine-time units; 63 masks the strip
   * - 0x1800 + s
     - OFFSET_U s
     - 5:0
     - none
     - the same for u
   * - 0x2000 + s
     - OFFSET_V s
     - 5:0
     - none
     - the same for v

Status counters are read only, saturate at 65535 and are cleared by
``rst_n``. A counter that several events reach in one cycle adds them all.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write or read of an offset table, and a hit of the same plane
       reaching its table read
     - the ring access takes the plane's next table cycle. The hit that would
       have read the table in that cycle is dropped and counted in TABLE_DROP.
       The access never waits for traffic.
   * - ring write of an offset and a later hit on that strip
     - a hit whose table read comes after the write's table cycle sees the new
       offset; one whose read came before sees the old one.
   * - CONTROL clear and hits
     - every table cycle of the 256 is taken; hits are dropped as above.
   * - ring write or read of an offset table while CONTROL's clear runs
     - the access takes its table cycle and the clear waits one cycle. A
       write keeps its value if the clear has already passed the word (eight
       strips) and is cleared to 0 if not. A read returns 0 if the clear has
       passed the word and the old value if not.
   * - ring write of WALK t and a hit with ``tot = t``
     - hits corrected after the write's core cycle use the new value.
   * - bucket write and search read of one bucket
     - may meet while hits of the bin are still queued: the search reads a
       bucket as soon as a job needs it, and every later write into it is
       copied into the search's copy, so the pair is tested with every hit of
       its bin once none is queued. The array takes one of the two per cycle.
   * - bin reuse and a late write of the old bunch
     - cannot meet: a hit older than the late-hit window is dropped at the top
       (OUT_OF_WINDOW). One inside it reaches the sector's write FIFO by
       edge 2 of internal bunch ``b + LATE_WINDOW + 3``, ``b`` being its
       bunch. From internal bunch ``b + LATENCY`` its writes go ahead of every
       read, so it is written by internal bunch ``b + LATENCY + 4``, and the
       bin is cleared for reuse at edge 1 of internal bunch ``b + 18``, for
       every LATENCY up to 12.
   * - two events of one status counter in one cycle
     - both are counted.

Ports of ``sector``
-------------------

Every port has a register next to it. Budgets are the project's own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk_core``, ``clk_hit``, ``clk_bx``
     - in
     -
     - the three clocks of the synchronous family
   * - ``rst_core_n``, ``rst_hit_n``, ``rst_bx_n``
     - in
     - own clock
     - synchronized resets, asserted low. ``rst_bx_n`` rises at the
       ``clk_bx`` edge that starts internal bunch 0.
   * - ``in_x_data[39:0]``, ``in_u_data[39:0]``, ``in_v_data[39:0]``
     - in
     - ``clk_hit``
     - two corrected hits per plane: word 0 in bits 19:0, word 1 in 39:20.
       The top drives them from ``clk_core`` registers one core period before
       the ``clk_hit`` edge that takes them, and uses 4.6 ns of that period.
       The port register takes the last hit of bin ``b`` by the edge that
       starts internal bunch ``b + LATE_WINDOW + 3``.
   * - ``in_x_valid[1:0]``, ``in_u_valid[1:0]``, ``in_v_valid[1:0]``
     - in
     - ``clk_hit``
     - word valid for this sector, timed as the words
   * - ``bx_number[3:0]``
     - in
     - ``clk_bx``
     - ``(I - 1) mod 16`` during internal bunch ``I``
   * - ``cfg_tolerance[5:0]``, ``cfg_scale_x[9:0]``, ``cfg_scale_y[7:0]``,
       ``cfg_edge_window[4:0]``, ``cfg_late_window[3:0]``,
       ``cfg_latency[3:0]``, ``cfg_sector[1:0]``
     - in
     - ``clk_core``
     - configuration, static while hits flow
   * - ``trip_data[31:0]``, ``trip_valid``, ``trip_done``
     - out
     - ``clk_core``
     - triplet payload stream, one entry a cycle. ``trip_valid`` sends a
       triplet and ``trip_done`` ends one search. Both together are the last
       triplet of its search. ``trip_done`` alone is an end marker whose data
       is the bin in bits 3:0
   * - ``trip_ready``
     - in
     - ``clk_core``
     - permission to send. The sector registers it at its port and sends one
       entry in each cycle in which that register is 1; every entry sent with
       ``trip_valid`` or ``trip_done`` is taken. The top holds ``trip_ready``
       at 1 only while its capture buffer can take every entry that may
       already be on its way. While it is 0 the sector keeps up to 1,023
       end markers (one a bunch) and sends them in order once it is 1
       again.
   * - ``count_value[7:0]``, ``count_bin[3:0]``
     - out
     - ``clk_bx``
     - accepted triplets of bin ``count_bin``, saturated at 255, from the
       edge after the bin's search deadline. The count is cleared when the
       bin is reused.
   * - ``stat_write_drop[2:0]``, ``stat_bucket_full[2:0]``
     - out
     - ``clk_core``
     - one bit per plane (x, u, v), one event per cycle
   * - ``stat_search_drop[2:0]``
     - out
     - ``clk_core``
     - number of x hits dropped in this cycle by a search deadline
   * - ``stat_trip_drop``
     - out
     - ``clk_core``
     - one triplet dropped at the output FIFO
   * - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan; outputs are 0 in the RTL

Corrected hit word on the sector buses:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:9
     - strip
   * - 8:5
     - internal bunch bin
   * - 4:0
     - corrected fine time
