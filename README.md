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
SIGNOFF_ARGS=--record` in a clean clone of commit 5b0f827 with an empty
`build/` gave SIGNOFF PASS at `sector` and SIGNOFF OPEN at `matcher`, open
only on the top's mutant check, where sign-off's own proof does not decide the
five survivors that the project's proofs show reach no output (a `tool:` row in
`tb/pending`). Every project check passed on those layouts but flat timing,
which missed by 0.145 ns inside the sectors, on paths from `clk_bx` to
`clk_core` registers (`runs/closure_pass6.rst`, `runs/signoff.csv` written by
sign-off).

Commit 8ad5378 then gave the top's divided clocks a lead of 0.2 ns at the clock
tree's root. The top alone was laid out again on the same sector and signed off
in a working tree of that commit's content, not in a clean clone and without
`--record` (run `s6 top 4`). Every check of the top that ran passed but the
mutant check (open, the same `tool:` row). LVS passed on a second run, once the
working tree held the sector's signed-off GDS (its first copy differed only in
the file header's date, so sign-off did not take the sector as signed off);
DRC was not checked on this layout: its first run was stopped for the same
reason, and the second was lost when its process was killed by mistake with
the first's leftovers; the level and goal checks, which come last, were not
reached. Every
project check passed, flat timing by +0.013 ns. The top's column below is from that run where it says `s6 top 4`,
and from the whole run elsewhere; the sector's column is from the whole run.

The RTL was frozen at commit 5ce3329; the changes since then carry their
reasons (`runs/closure_pass3.rst`, `runs/closure_pass4.rst`), and this pass
changed only the flow, the CI script and the documents
(`runs/closure_pass6.rst`). Commits after 8ad5378 change only documents, run
records and the pending list (the flat-timing row went).

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.127 ns | +0.050 ns, recovery +1.724 ns (`s6 top 4`); +0.067 ns, recovery +0.289 ns (whole run) |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.107 ns | +0.100 ns (`s6 top 4`); +0.105 ns (whole run) |
| insertion delay (project check, flat) | <= 5.9 ns | | 3.892 ns (clk_core, slow, SRAM clock pins included; `s6 top 4`) |
| skew at clk_core / divided crossing pairs (project check, flat) | <= 0.7 ns | | 0.381 ns slow, 0.185 ns fast (126,143 pairs; `s6 top 4`) |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.013 ns setup, +0.100 ns hold (`s6 top 4`); -0.145 ns on 53 endpoints inside the sectors in the whole run |
| utilization (project check) | 52% sector, 54% top | 51.3% | 54.2% |
| routing use of the top's strips (project check) | <= 85% of track length | | 47.4% (Metal4, east strip; `s6 top 4`) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean in the whole run; LVS and antennas clean in `s6 top 4`, its DRC not checked |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 (both runs) |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.025% | 0.119% (whole run) |
| power, workload run, typical corner | | 66.7 mW | 315.0 mW with the sectors (whole run) |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 45,322 | 21,626 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 100%, 99.2% | 100%, 99.3% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 17 | 25, 20 (both runs; five survivors proved to reach no output; `tool:` row) |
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
  the layouts of the whole run (models within 7.1 ps) and of `s6 top 4`
  (within 8.3 ps);
- the top's timing at sign-off: recovery from the region 9 release register
  met by placing each release register at the middle of its loads' span, and
  the sectors' scan outputs led out of their channels on the side of their
  ports (`runs/closure_pass6.rst`);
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
  setting; tried again with sign-off 1.6d, it decides none of them, so the row
  is a `tool:` row and the project's proofs stand in;
- a clean whole run of the current flow: the top with the divided clocks'
  lead (commit 8ad5378) was signed off alone, on the sector of the whole run,
  without DRC and without the level and goal checks;
- the skew between a sector's `clk_bx` and `clk_core` pins is budgeted by
  neither level's sign-off; the top now balances its divided clocks 0.2 ns
  ahead of `clk_core` on average, which left flat timing +0.013 ns, while the
  whole run without that lead missed by 0.145 ns (`runs/closure_pass6.rst`,
  `runs/flat_timing.rst`);
- the top's layout moves by tenths of a nanosecond with small changes: a 0.3 ns
  tree skew bound gave -0.140 ns on `scan_out[7]`, a placement density of 0.60
  gave -0.440 ns on `trk_ready`, moving the release registers alone gave
  -0.430 ns on `scan_out[7]` until its buffer was placed on the port's side, and
  a lead of 0.3 ns in place of 0.2 ended the ECO at -0.214 ns; the worst setup
  slacks, +0.067 and +0.050 ns, each rest on one layout;
- the flow's own timing reads recovery at reset pins well short of sign-off and
  repairs none of it; recovery now passes by placement (+0.289 and +1.724 ns);
- bench-model limits listed in `tb/pending` (filing delay, table drop victim,
  first hit edge, search drop range, search reads, search behind writes,
  capture buffer, derandomizer room, ring wait after reset, latency probe).

## Release 1.0

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check). `make signoff` and `make handoff` in a clean clone of that
commit gave the figures above and the hand-off views; `signoff run --release`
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
