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

**Not signed off.** Both levels are SIGNOFF OPEN at commit cdcabfd, each on
its mutant check alone (25 of 30 caught against 26), and the top also on its
level check, which waits for the sector's PASS. Every layout, timing,
equivalence, gate-level, power and IR check passes at both levels, and every
project check passes on the same layouts. The RTL was frozen at commit 5ce3329;
the changes since then carry their reasons (`runs/closure_pass3.rst`,
`runs/closure_pass4.rst`). The outlines are fixed in the floorplan scripts and
in `doc/plan.rst`.

The figures below come from one `make signoff SIGNOFF_ARGS=--record` in a clean
clone of commit cdcabfd with an empty `build/` (`runs/closure_pass4.rst`,
`runs/signoff.csv` written by sign-off).

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.127 ns | +0.145 ns |
| hold, recovery and removal, every mode, fast and slow | >= 0 ns | +0.107 ns | +0.103 ns |
| insertion delay (project check, flat) | <= 5.9 ns | | 3.320 ns (clk_core, slow, SRAM clock pins included) |
| skew at clk_core / divided crossing pairs (project check, flat) | <= 0.7 ns | | 0.249 ns slow, -0.159 ns fast (126,143 pairs) |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.012 ns setup at slow; all hold met |
| utilization (project check) | 52% sector, 54% top | 51.3% | 54.2% |
| routing use of the top's strips (project check) | <= 85% of track length | | 49.7% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.025% | 0.088% |
| power, workload run, typical corner | | 66.7 mW | 312.2 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 45,322 | 21,626 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 100%, 99.2% | 100%, 99.3% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 25, 17 | 25, 20 |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`, commit 033dc16); 16 from the bunch edge that may start the search, where sign-off's run allows 20 |

Closed:

- specification, interface, review table (two reviews, faults found while
  building, F1 to F13, every row naming a run or step that exists) and the two
  protocol models (`make model`);
- RTL of both levels at full size with all 16 SRAMs behind wrappers; the top's
  timing fixed at its causes (output data behind a clock gate, prepared
  correction words, a configuration copy per sector, 17 reset release
  registers, a ninth scan chain);
- the bench: all 12 runs pass; the workload run gives 4.000 triplets a bunch;
  the four-state run passes; coverage and mutants are in CI; the bcr run's
  frames are shown on RTL and netlists (`runs/bcr_frames.rst`);
- both levels to GDS with every layout, timing, equivalence, gate-level, power
  and IR check passing at sign-off; an ECO stage that extracts as sign-off does
  and agreed with it within 1 ps on the top; reset trees at the top;
- the project checks (crossing pairs and insertion delay, flat timing,
  utilization, TopMetal2 spacing, strip routing use, floorplan and scan
  targets), each with a case on which it must fail; the hand-off views with
  their check (`make handoff`) and the integration notes
  (`doc/integration.rst`); sizes by unit and search width (`runs/sizes.rst`).

Open (each miss is a row in `tb/pending` with its figure):

- mutants at 25 of 30 at both levels, against 26. No output shows the top's
  five survivors (`make mutant-proofs`, `runs/mutants_pass4.rst`). The v fine
  bit is proved whole. The u fine bit, the old numbering's bunch (LATE_WINDOW
  0 to 5), the hit reset synchronizer and the v array's write-through read are
  proved on their units, which reading the RTL joins to the top. Sign-off
  still counts them as survivors, since its own proof of the whole top does
  not decide. Of the sector's five, the epoch bit is proved and the rest have
  timing arguments;
- the sector's run is not PASS, so the top's level check is open;
- the top's margin held on two layouts but not on a third made with a lower
  placement density (-0.440 ns: hold delay cells on `trk_ready` into the skid
  pointers, and sector 0's chain outputs to the south scan ports);
- bench-model limits listed in `tb/pending` (filing delay, table drop victim,
  first hit edge, search drop range, search reads, capture buffer,
  derandomizer room, ring wait after reset, latency probe).

## Release 1.0

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check). `make signoff` and `make handoff` in a clean clone of that
commit gave the figures above and the hand-off views; `signoff run --release`
was not run, since it refuses any open item (`runs/release_1_0.rst`).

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
| `make bench-seeds` | the busy and reset runs at seeds 1 to 10 |
| `make bench-sim` | the short four-state run: no control output unknown after reset |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists of the top and the sectors (`GATE_TOP_NETLIST`, `GATE_SECTOR_NETLIST`), record in `runs/bcr_frames.rst` |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make model-selftest` | the protocol models (outside CI), and the wrong rules they must catch |
| `make mutant-proofs` | mutants that no output shows, each checked against the design on a mutated copy (outside CI, about two hours; `PROOFS=` picks some) |
| `make sector-place`, `make matcher-gds`, ... | one flow stage of one level; a stage is redone when its inputs' content changes |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project checks, the scan flush among them (`SIGNOFF_ARGS=--record` records the figures) |
| `make scan-flush`, `make scan-flush-selftest` | the functional set-up, then every scan chain of both final netlists shifted in the simulator, one line per chain (`SCAN_FLUSH_BUILD=` reads another build folder); the flush on faulty netlist copies, on which it must fail |
| `make strip-usage` | the top's routed wire against track length by layer in its strips and corridor (a project check) |
| `make project-checks-selftest` | each project check on the case in `tests/cases/` on which it must fail |
| `make sizes` | synthesis of the sector at each search width and of both levels by unit, in `build/sizes/sizes.txt` |
| `make pictures` | the layout pictures in `doc/` |
| `make handoff` | after `make signoff`: the top's GDS, LEF and netlist, and for each corner its Liberty, sign-off's SPEF and the SDC of both modes resolved to plain SDC, in `build/handoff` with a manifest; then the hand-off check of the views against each other |
| `make handoff-selftest` | the hand-off check on three faulty copies of the views, on which it must fail |

`build/` holds every output; it may be a link to a cache folder.
