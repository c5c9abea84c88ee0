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

**The sector is signed off; the top is not, on its mutant check alone, under
a `tool:` row.** One `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit afae3c0 with an empty `build/` and environment gave SIGNOFF PASS at
`sector` and SIGNOFF OPEN at `matcher`, where every check passed but the
mutant check: 25 of the draw's 30 are caught and 26 are needed. Sign-off's own
analysis had set the write-through survivor (writes that read through in a v
array, which no output uses) aside on earlier RTL, but on this RTL it stops
unfinished at its time limit, and the project's mutant proofs stand in
(`tb/pending`). Every project check passed, the top's utilization included
(54.1%), since the east corridor gave 38 sites to the east strip's rows. The
figures are from that run (`runs/signoff.csv`, written by sign-off) unless a
cell names another.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.085 ns | +0.164 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.105 ns | +0.112 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| clock-path slew, every clock pin, both modes (project check) | <= 0.23 ns | | 0.157 ns slow, 0.121 ns typ, 0.098 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.164 ns setup, +0.112 ns hold |
| utilization (project check) | 52% sector, 54% top, 3 points either way | 53.3% | 54.1% |
| routing use of the top's strips (project check) | <= 85% of track length | | 54.1% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.028% | 0.091% |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of an earlier pass) | 68.0 mW (clock tree 15.8 mW) | 319.0 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 47,130 | 23,059 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 100%, 99.3% | 100%, 99.4% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 17 | **25**, 19 (`tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`); within the 20 core cycles from the core edge that may start the search that sign-off's run allows |

### Clock domains

Every clock of both modes, timed flat over the register and SRAM clock pins of
both levels (`make clock-skew`, `make crossing-skew`), in the whole run of
afae3c0. Insertion is the latest arrival and skew the spread; the limits are
5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 37,598 (16 SRAMs) | 3.288 / 1.446 | 0.469 / 0.243 |
| func | `clk_hit` | 867 | 2.927 / 1.225 | 0.269 / 0.121 |
| func | `clk_bx` | 425 | 2.830 / 1.252 | 0.192 / 0.157 |
| func | `clk_ring` | 229 | 0.816 / 0.346 | 0.027 / 0.017 |
| shift | `clk_scan` | 39,119 (16 SRAMs) | 3.288 / 1.446 | 0.650 / 0.350 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 182,125 pairs | | 0.520 / 0.210 |

### Closed and open

- Closed: nine of the ten RTL faults found against the specification (late-hit window at the pins, lagging merge, bunch numbers of a lagging merge, DERAND_DROP count, waiting end markers, width 8, realignment numbering, ring access after `rst_n`, held access and read data under a reset), each with a bench case (`runs/rtl_faults.rst`, `runs/search_rate.rst`); the figures that moved stand in `doc/interface.rst` and `doc/plan.rst`.
- Closed: the top's utilization (54.1%), with the east corridor at 41.76 um (`runs/search_deadline.rst`).
- Closed: the points of the specification that a reader had to guess, and the plan's grid sentence.
- Open: fault 6, the search rate, in part. The deadline now comes at `LATENCY + 2` and the frame latency is `LATENCY + 6`, so the least LATENCY leaves every search 18 core cycles, and a search opens before the u and v hits of `c + 1` are written, so a lone search is first tested within 8 core cycles (`lone_first_test` in `make bench`). At the least LATENCY the busiest sector's rate still cuts a search in a few draws at other seeds (`rated_least_latency` in `make bench-seeds`, `tb/pending`; `runs/search_deadline.rst`).
- Open: the top's mutant check, 25 of 30 (`tool:` row in `tb/pending`, with `make mutant-proofs` standing in).
- Open: both power figures are just over an earlier pass's own targets (68.0 against 67 mW, 319.0 against 316 mW); sign-off's power check passes.
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits and the busy run's stimulus at seed 7, listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. No later release
is named: commit afae3c0 is open at the top on its mutant check, and
`signoff run --release` was not run on it.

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
| `make bench`, `make bench-seeds`, `make bench-sim` | the twelve bench runs of sign-off's bench, `rated_least_latency` and `lone_first_test`, in Verilator with the pair-test and ring handshake probes, the sector bench's two runs and the check that the sector refuses `SEARCH_WIDTH` 8; the busy, reset and `rated_least_latency` runs at seeds 1 to 10; the short four-state run, which also fails on the simulator's own error status |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists (`runs/bcr_frames.rst`) |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make mutant-proofs` | the protocol models, and proofs of the mutants that no output shows (both outside CI) |
| `make sizes`, `make pictures` | synthesis by search width and by unit; the layout pictures in `doc/` |

`build/` holds every output; it may be a link to a cache folder.
