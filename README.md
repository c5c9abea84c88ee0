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
in `doc/model.rst`, the notes for the chip's owner in `doc/integration.rst`,
and the run records in `runs/` (table in `runs/runs.csv`).

## Status

**Not signed off.** The RTL was frozen at commit 5ce3329; three faults that
bench cases found later were mended with their reasons (review F12 and F13,
and the core reset's release registers). The last whole runs, at commit
10b11c6, give SIGNOFF OPEN at both levels, with every miss on the pending list
(`tb/pending`) before they ran. The outlines are in `doc/plan.rst` (Floorplan
and sizes).

Layout, sign-off and project-check figures below come from those runs
(`runs/closure_pass3.rst`, `runs/signoff.csv` written by sign-off). Both levels
were built from that commit by `make signoff`.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.145 ns | -0.021 ns (7 endpoints: trk_ready into the east port's registers, one time-correction path) |
| hold, removal, every mode, fast and slow | >= 0 ns | +0.116 ns | +0.095 ns |
| insertion delay (project check, flat) | <= 5.9 ns | | 2.997 ns (clk_core, slow) |
| skew at clk_core / divided crossing pairs (project check, flat) | <= 0.7 ns | | 0.298 ns slow, 0.192 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | setup -0.013 ns at slow on one path inside the top; all hold met |
| utilization (project check) | 52% sector, 54% top | 51.3% | 52.7% |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.031% | 0.127% |
| power, workload run, typical corner | | 66.7 mW | 310.3 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 32,000 and 24,000) | | 45,322 | 21,590 |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 100%, 99.2% | 100%, 99.0% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 24, 17 | 24, 20 |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`, commit 033dc16); 16 from the bunch edge that may start the search, where sign-off's run allows 20 |

Closed:

- specification, interface, review table (two reviews, faults found while
  building, F1 to F13) and the two protocol models (`make model`);
- RTL of both levels at full size with all 16 SRAMs behind wrappers; the
  search cuts every bin at its deadline, the trigger count starts its frames
  after a lowered LATENCY, and the regions' reset registers clear in any
  simulation start;
- the bench: all 12 runs pass, with the backlog cut and the lowered LATENCY
  inside the overload and latency runs; the workload run gives 4.000 triplets
  a bunch; the four-state run passes; coverage and mutants are in CI;
- both levels to GDS with DRC, LVS, antennas, equivalence, gate-level runs,
  power and IR drop clean at sign-off; the sector meets every timing check in
  both modes at every corner; the top meets every hold check and all but
  seven setup endpoints, by 0.021 ns at most;
- the project checks (crossing skew and insertion delay, flat timing,
  utilization, TopMetal2 spacing, floorplan and scan targets), each with a case
  on which it must fail.

Open (each miss is a row in `tb/pending` with its figure):

- top setup -0.021 ns on 7 endpoints (flat -0.013 ns on one of them): not
  closed by an ECO on the routed database;
- mutants at 24 of 30 at both levels, against 26; the survivors and what they
  need are in the rows;
- the sector's run is not PASS, so the top's level check is open;
- the top's own scan chains hold 4,753 flops against 8 x 600;
- bench-model limits listed in `tb/pending` (filing delay, table drop victim,
  first hit edge, search drop range, capture buffer, derandomizer room, ring
  wait after reset).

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
| `make test` | the landing checks, as CI runs them: lock, design description, bench, coverage and mutants under sign-off; the review table's runs and steps; the sector through placement with its equivalence proof and floorplan and scan check; early sign-off of both levels on the placed sector and the synthesized top |
| `make bench` | the twelve bench runs in Verilator, with their times and figures; this build alone binds the pair-test probe that times the latency run from each lone triplet's pair test |
| `make bench-sim` | the short four-state run: no control output unknown after reset |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists of the top and the sectors (`GATE_TOP_NETLIST`, `GATE_SECTOR_NETLIST`), record in `runs/bcr_frames.rst` |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make model-selftest` | the protocol models (outside CI), and the wrong rules they must catch |
| `make mutant-proofs` | mutants that no output shows, each checked against the design on a mutated copy (outside CI, about two hours; `PROOFS=` picks some) |
| `make sector-place`, `make matcher-gds`, ... | one flow stage of one level; a stage is redone when its inputs' content changes |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make project-checks-selftest` | each project check on the case in `tests/cases/` on which it must fail |
| `make sizes` | synthesis of the sector at each search width and of both levels by unit, in `build/sizes/sizes.txt` |
| `make pictures` | the layout pictures in `doc/` |
| `make handoff` | after `make signoff`: the top's GDS, LEF and netlist, and for each corner its Liberty, sign-off's SPEF and the SDC of both modes resolved to plain SDC, in `build/handoff` with a manifest; then the hand-off check of the views against each other |
| `make handoff-selftest` | the hand-off check on three faulty copies of the views, on which it must fail |

`build/` holds every output; it may be a link to a cache folder.
