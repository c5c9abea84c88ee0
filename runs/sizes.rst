Sizes by search width and by unit
=================================

``make sizes`` synthesizes the RTL of the checkout with the flow's settings and constraints and
writes the tables below to ``build/sizes/sizes.txt``. The tables here were copied from that file.
The RTL was that of commit 10b11c6, which is unchanged since then. The top's synthesis read the
sector's slow timing view from another build folder (``SIZES_VIEWS``). That view only sets the
timing of the black box, and the top's flat count equals that of the whole run at 10b11c6::

   make sizes SIZES_VIEWS=<build folder with sector/views>

Cells are standard cells without the SRAMs and the sectors. Area is their area from the slow
Liberty, in um2, without the SRAMs (93,180 um2 for each 256x64 array).

Search width
------------

The sector's ``SEARCH_WIDTH`` is set as a parameter of synthesis, with every other setting of the
flow's build left as it is.

===============  =========  =========  ========
build            cells      registers  area um2
===============  =========  =========  ========
SEARCH_WIDTH 8      44,201      8,016   714,330
SEARCH_WIDTH 16     45,322      8,126   729,264
SEARCH_WIDTH 32  not built
===============  =========  =========  ========

Width 16 is the flow's build and gives the counts of the whole runs at 10b11c6 (45,322 cells,
8,126 registers). Width 8 saves only 1,121 cells (2.5%) and 110 registers. The pair-test array is
1,657 cells of the sector at width 16, and the other large parts (fill counts, job buffers, FIFOs)
do not depend on the width. The 110 registers are the u strips and pair bits of the scheduler's
test register and of the builder's held test and two-entry queue, which halve, less 12 task flags
that width 8 adds for its second step.

Width 32 was not built because the RTL does not elaborate there. The sector instantiates the
missing module ``sector_search_width_must_be_8_or_16`` for any width other than 8 and 16, and the
pair scheduler's step count (``4 / U_SLOTS``) would be zero at eight u slots. So no figure exists
for it, and none was estimated.

The specification chose 16 because of the access frame. Each array gives the search two reads in
every four-cycle frame, and the writers keep the other two. An x hit with every quadrant occupied
needs at most two x, two u and two v reads and, at width 16, three or four test cycles. Reads and
tests therefore both allow one x hit per four core cycles, which is the rate of the busiest
sector at one x hit a bunch. At width 8 a quadrant takes two cycles and such an x hit up to
eight, so the array falls behind at that rate. Width 32 would need four reads per array per
frame, which leaves no write slot for the writers (design review R7), so it is not offered.

Units
-----

For counts by unit the modules are built apart, each within its own borders. The totals are
3.2% (sector) and 0.9% (top) above the flat builds, because no logic is shared across the
borders.

Sector at width 16:

================  ==================  ======  =========  ========  ======
unit              module              cells   registers  area um2  macros
================  ==================  ======  =========  ========  ======
u_scheduler       pair_scheduler      12,050      1,803   181,796
u_writer_x        bucket_writer        6,903      1,464   118,042  1 SRAM
u_builder         triplet_builder      5,665      1,180    97,378
u_writer_v        bucket_writer        5,034        937    81,271  1 SRAM
u_writer_u        bucket_writer        5,006        937    81,064  1 SRAM
u_sequencer       search_sequencer     3,531         72    36,142
u_cache           bucket_cache         2,595        768    52,881
u_pair_test       pair_test            1,657          0    16,806
u_capture_v       sector_hit_capture   1,164        278    21,195
u_capture_u       sector_hit_capture   1,160        278    21,155
u_capture_x       sector_hit_capture     827        214    15,837
u_count           sector_count           778        140    12,580
sector own logic                         398         55     4,924
sector total                          46,768      8,126   741,072  3 SRAM
================  ==================  ======  =========  ========  ======

Top (copies of a plane's unit are summed on one row):

=================================  ===============  ======  =========  ========  ===============
unit                               module           cells   registers  area um2  macros
=================================  ===============  ======  =========  ========  ===============
u_register_access                  register_access   5,091        869    79,297
u_derandomizer                     derandomizer      4,920      1,038    85,254
u_triplet_merge                    triplet_merge     3,847        783    65,379
g_plane[*].u_time_correction (x3)  time_correction   2,167        312    33,250
u_bunch_counter                    bunch_counter     1,311        355    25,275
u_track_output                     track_output        928        169    14,775
g_plane[*].u_hit_filing (x3)       hit_filing          859        339    21,724
u_ring_node                        ring_node           611        115     9,847
g_plane[*].u_hit_input (x3)        hit_input           442        303    16,811
g_plane[*].u_dispatch_bus (x3)     dispatch_bus        397        216    12,127
u_trigger_count                    trigger_count       382         17     4,417
u_window_v                         window_match        196          0     1,799
u_window_u                         window_match        196          0     1,810
u_derand                           sram_256x64          96         64     3,366  1 SRAM
u_offset_v                         sram_256x48          66         48     2,480  1 SRAM
u_offset_u                         sram_256x48          66         48     2,480  1 SRAM
u_offset_x                         sram_256x48          66         48     2,480  1 SRAM
u_clock_root                       clock_root           49         20     1,303
u_sector0                          sector                0          0         0  1 block
u_sector1                          sector                0          0         0  1 block
u_sector2                          sector                0          0         0  1 block
u_sector3                          sector                0          0         0  1 block
matcher own logic                                       90          9     1,080
matcher total                                       21,780      4,753   384,954  4 SRAM, 4 block
=================================  ===============  ======  =========  ========  ===============

The derivation of the large units is in the specification (Floorplan and sizes, Cells by unit).

Not checked
-----------

* Timing at width 8. Only the sizes were compared, and no layout was made.
* The per-unit counts of a build with shared logic across the borders. The flat build names its
  registers by unit but not its other cells.
