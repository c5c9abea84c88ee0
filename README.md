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

**The sector is signed off; the top is not.** One `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 772f918 with an empty
`build/` gave SIGNOFF PASS at `sector` and SIGNOFF OPEN at `matcher`, open
only on the top's mutant check, where sign-off's own proof does not decide the
five survivors that the project's proofs show reach no output (a `tool:` row in
`tb/pending`). Every other check of the top passed, DRC, LVS, the level and
goal checks among them, and every project check passed on the same layouts,
flat timing by +0.126 ns (`runs/closure_pass7.rst`, `runs/signoff.csv` written
by sign-off). The figures below are from that run unless a cell names another.

That commit gave the sector's constraints 0.2 ns of setup uncertainty between
its three clocks for the top's separate clock trees, which before only flat
timing saw. The RTL was frozen at commit 5ce3329; the changes since then carry
their reasons (`runs/closure_pass3.rst`, `runs/closure_pass4.rst`), and the
later passes changed only constraints, the flow, the bench and the documents.
Commits after 772f918 add a bench case for review row F9 (late hits at the
late-hit window's limit, in the ring run) and change documents; sign-off's
function checks of both levels (bench, coverage, mutants) were run again on
them (`signoff run ... --only design,bench,coverage,mutants` on commit
7967363: the same figures, with the top's mutant check open on the same five
survivors), and the gate-level runs on the whole run's netlists (`--only gatesim`: 24 of
24 at each level).

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.123 ns | +0.128 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.111 ns | +0.109 ns |
| insertion delay (project check, flat) | <= 5.9 ns | | 3.590 ns (clk_core, slow, SRAM clock pins included) |
| skew at clk_core / divided crossing pairs (project check, flat) | <= 0.7 ns | | 0.569 ns slow, 0.201 ns fast (126,143 pairs) |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.126 ns setup, +0.109 ns hold |
| utilization (project check) | 52% sector, 54% top | 51.3% | 54.2% |
| routing use of the top's strips (project check) | <= 85% of track length | | 52.2% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.036% | 0.068% |
| power, workload run, typical corner | | 73.5 mW | 341.9 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 45,149 | 21,630 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 100%, 99.2% | 100%, 99.3% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 17 | 25, 20 (five survivors proved to reach no output; `tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`, commit 033dc16); 16 from the bunch edge that may start the search, where sign-off's run allows 20 |

Closed:

- specification, interface, review table (two reviews, faults found while
  building, F1 to F13, every row naming a run or step that exists) and
  the two protocol models (`make model`);
- RTL of both levels at full size with all 16 SRAMs behind wrappers; the top's
  timing fixed at its causes (output data behind a clock gate, prepared
  correction words, a configuration copy per sector, 17 reset release
  registers, a ninth scan chain);
- the bench: all 12 runs pass, and busy and reset at seeds 1 to 10
  (`make bench-seeds`); the workload run gives 4.000 triplets a bunch; the
  four-state run passes; coverage and mutants are in CI; the bcr run's frames
  are shown on RTL and netlists (`runs/bcr_frames.rst`);
- `make handoff` (every view agrees) and `make bcr-gates` (15 of 15 frames) on
  the layouts of the whole run (models within 8.1 ps);
- the top's timing at sign-off: recovery from the region 9 release register
  met by placing each release register at the middle of its loads' span, and
  the sectors' scan outputs led out of their channels on the side of their
  ports (`runs/closure_pass6.rst`);
- flat timing: the sector's constraints budget 0.2 ns of setup between its
  clocks for the top's separate trees, and the top balances its divided clocks
  0.2 ns ahead of `clk_core` (+0.126 ns, where the run of 5b0f827 missed by
  0.145 ns; `runs/closure_pass7.rst`, `runs/flat_timing.rst`);
- review row F9 covered by a bench case with late hits at LATE_WINDOW 5
  behind backed-up write FIFOs (ring run);
- the sector signed off (SIGNOFF PASS), its mutant check at 27 of 30 with the
  pairless-cut case (`runs/mutants_pass4.rst`);
- both levels to GDS with every layout, equivalence, gate-level, power and IR
  check passing at sign-off; an ECO stage that extracts as sign-off does;
  reset trees at the top;
- scan chains that shift: the top's reset synchronizers and release registers
  are kept out of the chains, and every chain of both levels flushes after a
  functional set-up (`make scan-flush`, `runs/scan_flush.rst`,
  `doc/integration.rst`);
- the project checks (crossing pairs and insertion delay, flat timing,
  utilization, TopMetal2 spacing, strip routing use, scan flush, floorplan and
  scan targets), each with a case on which it must fail; the hand-off views
  with their check (`make handoff`) and the integration notes
  (`doc/integration.rst`); sizes by unit and search width (`runs/sizes.rst`).

Open (each miss that a check shows is a row in `tb/pending` with its figure):

- the top's mutant check, at 25 of 30 against 26. The five survivors are
  proved to reach no output on their units, which reading the RTL joins to the
  top (`make mutant-proofs`, 13 of 13 entries; `runs/mutants_pass4.rst`).
  Sign-off replaces such a mutant only when its own proof of the whole top
  decides, and each proof keeps 20 s of processor time whatever the patience
  setting; tried again with sign-off 1.6d, in the whole runs of 5b0f827 and
  772f918 among others, it decides none of them, so the row is a `tool:` row
  and the project's proofs stand in;
- the top's layout moves by tenths of a nanosecond with small changes: a 0.3 ns
  tree skew bound gave -0.140 ns on `scan_out[7]`, a placement density of 0.60
  gave -0.440 ns on `trk_ready`, moving the release registers alone gave
  -0.430 ns on `scan_out[7]` until its buffer was placed on the port's side, and
  a lead of 0.3 ns in place of 0.2 ended the ECO at -0.214 ns. Top setup has
  held on the last three layouts (+0.067, +0.050 and +0.128 ns), and the new
  sector's layout moved the top's ECO start to -0.470 ns before it repaired;
- the sector's clock tree now has skew on purpose, chosen by the tree builder
  on the new placement, with twice the buffers and 6.8 mW more power per
  sector (`runs/closure_pass7.rst`); no limit covers power;
- the flow's own timing reads recovery at reset pins well short of sign-off and
  repairs none of it; recovery passes by placement (+0.289, +1.724 and
  +2.183 ns on the last three layouts);
- bench-model limits listed in `tb/pending` (filing delay, table drop victim,
  first hit edge, search drop range, search reads, search behind writes,
  capture buffer, derandomizer room, ring wait after reset, latency probe).

## Release 1.0

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check). `make signoff` and `make handoff` in a clean clone of that
commit gave the figures and hand-off views in `runs/release_1_0.rst`; `signoff run --release`
was not run, since it refuses any open item (`runs/release_1_0.rst`). Its top's
scan chains do not flush (`runs/scan_flush.rst`); commit 3f9b096 mends that.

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
