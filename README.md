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

The specification is `doc/plan.rst` with `doc/interface.rst`, the notes for
the chip's owner are `doc/integration.rst`, and the run records are in `runs/`
(their history in `runs/history.rst`).

## Status

**The sector is signed off; the top is not, and release 1.1 is not named yet.**
One `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 270aedc with
an empty `build/` gave SIGNOFF PASS at `sector` and SIGNOFF FAIL at `matcher`:
one scan buffer drove 322 fF against its 300 fF limit, and the mutant check
stayed open on its `tool:` row. Every other check of the top passed, DRC, LVS,
levels and goals among them, and every project check passed on the same
layouts. Commit 580e993 mends the capacitance miss in the ECO stage (a trial
passed sign-off's electrical check), but no whole run includes it. The figures
are from the run of 270aedc (`runs/closure_pass8.rst`, `runs/signoff.csv`
written by sign-off) unless a cell names another.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.069 ns | +0.260 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.101 ns | +0.107 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | 1 pin at 322 fF of 300 (mended in 580e993, not rerun) |
| clock-path slew, every clock pin, both modes (project check) | <= 0.23 ns | | 0.165 ns slow, 0.103 ns typ, 0.075 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.069 ns setup, +0.107 ns hold |
| utilization (project check) | 52% sector, 54% top | 51.3% | 54.2% |
| routing use of the top's strips (project check) | <= 85% of track length | | 49.4% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.032% | 0.087% |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of this pass) | 65.9 mW (clock tree 15.5 mW, 1,232 buffers) | 308.1 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 45,149 | 21,557 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 100%, 99.2% | 100%, 99.3% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 17 | 25, 20 (five survivors proved to reach no output; `tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`, commit 033dc16); 16 from the bunch edge that may start the search, where sign-off's run allows 20 |

### Clock domains

Every clock of both modes, timed flat over the register and SRAM clock pins of
both levels (`make clock-skew`, `make crossing-skew`), in the whole run of 270aedc. Insertion is the
latest arrival and skew the spread; the limits are 5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 36,094 (16 SRAMs) | 3.371 / 1.456 | 0.307 / 0.180 |
| func | `clk_hit` | 861 | 3.011 / 1.269 | 0.188 / 0.076 |
| func | `clk_bx` | 438 | 3.011 / 1.329 | 0.218 / 0.159 |
| func | `clk_ring` | 117 | 0.782 / 0.331 | 0.013 / 0.007 |
| shift | `clk_scan` | 37,510 (16 SRAMs) | 3.371 / 1.456 | 0.577 / 0.285 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 126,143 pairs | | 0.455 / 0.213 |

### Closed and open

- Closed: the clock trees of both levels follow a written plan (`doc/plan.rst`, `flow/*/cts.tcl`), with a clock-path slew limit and every domain of both modes checked (`runs/closure_pass8.rst`).
- Closed: the sector's clock power is back (15.5 mW against 22.8 mW in the run of 772f918), and both power targets are met (`runs/clock_power.rst`).
- Closed: the abstracts keep their obstructions a spacing clear of the pins, the hand-off check tests it, and the top routes on them with no router marker and a clean DRC (`runs/abstract_pins.rst`).
- Closed: the ECO stage's slack follows sign-off's (`runs/eco_correlation.rst`), and the flow bounds the scan enable as shift mode does.
- Open: the top's capacitance miss is mended in the flow but has no whole run; release 1.1 waits for one.
- Open: the top's mutant check at 25 of 30 against 26; the five survivors are proved to reach no output (`make mutant-proofs`), but sign-off's own proof decides none, so `tb/pending` holds a `tool:` row.
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. Its top's scan
chains do not flush, which commit 3f9b096 mends. Release 1.1 is not named: the
whole run of 270aedc failed the top's electrical check on one pin, and
`signoff run --release` was not run. `make handoff` passed on that run's
layouts with the hand-off constraint writer of commit 9171010.

## Tools

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS
counts as signed off. Synthesis, place and route, the simulator and the
equivalence checker are the programs in `tools/README.rst`, with their versions
and steps. Verilator runs the bench under sign-off, OpenROAD, Yosys, KLayout
and the IHP SG13G2 kit (`$PDK_ROOT`) come with the machine, and `make model`
needs rumur (Debian package `rumur`). CI runs `make test`.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks, as CI runs them: lock, design description, bench, coverage and mutants under sign-off; the review table's runs and steps; the sector through placement with its equivalence proof and floorplan and scan check; early sign-off of both levels on the placed sector and the synthesized top |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make sector-place`, `make matcher-gds`, ... | one flow stage of one level; a stage is redone when its inputs' content changes |
| `make clock-skew`, `make crossing-skew`, `make clock-slew`, `make flat-timing`, `make strip-usage` | project checks on the final layouts, the first four flat across the hierarchy |
| `make project-checks-selftest` | each project check on the case in `tests/cases/` on which it must fail |
| `make handoff`, `make handoff-selftest` | after `make signoff`: the top's views in `build/handoff` with a manifest and their check; the check on faulty copies |
| `make scan-flush`, `make scan-flush-selftest` | every scan chain of both final netlists shifted in the simulator; the flush on faulty netlist copies |
| `make bench`, `make bench-seeds`, `make bench-sim` | the twelve bench runs of sign-off's bench and `rated_least_latency`, in Verilator with the pair-test and ring handshake probes, the sector bench's two runs and the check that the sector refuses `SEARCH_WIDTH` 8; the busy and reset runs at seeds 1 to 10; the short four-state run |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists (`runs/bcr_frames.rst`) |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make mutant-proofs` | the protocol models, and proofs of the mutants that no output shows (both outside CI) |
| `make sizes`, `make pictures` | synthesis by search width and by unit; the layout pictures in `doc/` |

`build/` holds every output; it may be a link to a cache folder.
