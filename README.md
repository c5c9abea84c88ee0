# Wolfville-TM

Wolfville-TM is the stereo-angle triplet matcher of a beam-tracker readout
chip. It reads the x, u and v planes of one silicon-strip station (2,048 strips
each), corrects each hit's time, files the hits into bucket SRAMs by bunch and
position in four sector partitions, tests every x hit against the u and v hits
near it, and sends the accepted triplets in bunch order to the track-fit block,
with a per-bunch triplet count to the trigger link. It is built in IHP SG13G2
at 136 MHz as a top level `matcher` with four hardened `sector` partitions and
16 SRAMs.

<img src="doc/matcher.png" width="300" alt="Routed top level: four sectors in one column, offset tables in the west strip, derandomizer in the east strip">

The specification is `doc/plan.rst` (behaviour, clocking, memories,
floorplan) with `doc/interface.rst` (ports, formats, registers). The review
findings and their fixes are in `doc/design_review.rst`, the protocol models
in `doc/model.rst`, and the run records in `runs/` (table in `runs/runs.csv`).

## Status

**Not signed off. RTL frozen at commit 5ce3329.** Both levels go from RTL to
routed GDS in one `make signoff`; the freeze runs give SIGNOFF OPEN for the
sector and SIGNOFF FAIL for the top (two items, one since mended in the
configuration). Later RTL changes need a reason from a report, a review or a
failing test. The outlines at freeze are in `doc/plan.rst` (Floorplan and
sizes).

Layout and sign-off figures come from the freeze runs
(`runs/closure_pass2.rst`): the sector at commit 33fba96, the top and the
project checks at commit 85feb23 (same RTL and flow as the freeze for each
level). Bench figures are from the same runs.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.030 ns | -0.044 ns (4 endpoints, configuration registers into the sectors) |
| hold, removal, every mode, fast and slow | >= 0 ns | +0.108 ns | +0.067 ns |
| insertion delay (project check, flat) | <= 5.9 ns | | 2.98 ns (clk_core and clk_hit, slow) |
| skew at clk_core / divided crossing pairs (project check, flat) | <= 0.7 ns | | 0.403 ns slow, 0.169 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | setup -0.128 ns at slow on the same paths; all hold met |
| utilization (project check) | 52% sector, 54% top | 51.4% | 52.7% |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.033% | 0.063% |
| power, workload run, typical corner | | 73.5 mW | 336.5 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 32,000 and 24,000) | | 45,358 | 21,554 |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 99.7%, 98.8% | 99.7%, 98.4% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 21, 16 | 19, 15 (23, 19 with the bench of commit 61c4078) |
| gate-level runs | all pass | one start of four fails | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 16 core cycles from the bunch edge that may start the search; bench limit 20 (8 to the test, 12 after) |

Closed:

- specification, interface, review table (two reviews, faults found while
  building, F1 to F11) and the two protocol models (`make model`);
- RTL of both levels at full size, frozen, with all 16 SRAMs behind wrappers;
- the bench: all 12 runs pass at the seed that sign-off uses and at seeds 1 to
  10 for the busiest-sector run; the workload run gives 4.000 triplets a
  bunch; the four-state run passes; coverage and mutants are in CI;
- both levels to GDS with DRC, LVS, antennas, equivalence, power and IR drop
  clean at sign-off; the sector meets every timing check in both modes at
  every corner; the top meets every hold check and all but four setup
  endpoints;
- the project checks (crossing skew and insertion delay, flat timing,
  utilization, TopMetal2 spacing, floorplan and scan targets), each with a case
  on which it must fail.

Open (each miss is a row in `tb/pending` with its figure):

- top setup -0.044 ns (flat -0.128 ns) from the register access's scale
  constants into the sectors;
- mutants below the bar at both levels (survivors that no output shows, and
  two that still need a case);
- gate-level runs of the sector from random starts: the core reset's nine
  release registers are cleared only by a falling rst_core_n, which a
  simulation that starts with it low never sees;
- a fault found by the bench's `cut_backlog` case (outside the twelve runs): a
  search behind the builder's backlog is not cut at its deadline and its
  triplets are lost uncounted;
- the top's own scan chains hold 4,753 flops against 8 x 600;
- the sector's run is not PASS, so the top's level check is open.

## Tools

The project needs the sign-off command `signoff`, which judges every level;
only its SIGNOFF PASS counts as signed off. Synthesis, place and route, the
simulator and the equivalence check are the programs named in
`tools/README.rst`, with their versions and the step each one runs; everything
that names them lives in `tools/`. Verilator runs the bench under sign-off, and
OpenROAD, Yosys and KLayout come with the machine, as does the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` needs the Murphi checker rumur (Debian package
`rumur`).

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: lock, design description, bench, coverage and mutants under sign-off; the sector through placement with its equivalence proof and floorplan and scan check; early sign-off of both levels on the placed sector and the synthesized top |
| `make bench` | the twelve bench runs in Verilator, with their times |
| `make bench-sim` | the short four-state run: no control output unknown after reset |
| `make model`, `make model-selftest` | the protocol models (outside CI), and the wrong rules they must catch |
| `make sector-place`, `make matcher-gds`, ... | one flow stage of one level; a stage is redone when its inputs' content changes |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make project-checks-selftest` | each project check on the case in `tests/cases/` on which it must fail |
| `make pictures` | the layout pictures in `doc/` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of both modes of the top, in `build/handoff` |

`build/` holds every output; it may be a link to a cache folder.
