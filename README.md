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

**The sector is signed off; the top is open on its mutant check alone, under
a `tool:` row. The busiest sector's load is carried at EDGE_WINDOW 0 and not
at EDGE_WINDOW 8.** One `make signoff SIGNOFF_ARGS=--record` in a clean clone
of commit 7e69908 with an empty `build/` and environment gave SIGNOFF PASS at
`sector` (29 checks) and SIGNOFF OPEN at `matcher`, where every check passed
but the mutant check. The top's draw catches 24 of 30 against 26, with the
same six survivors as before (`tb/pending`). Every project check passed. The
figures are from that run (`runs/signoff.csv`, written by sign-off) unless a
cell names another.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.052 ns | +0.256 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.105 ns | +0.094 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| clock-path slew, every clock pin, both modes (project check) | <= 0.23 ns | | 0.131 ns slow, 0.085 ns typ, 0.056 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.017 ns setup, +0.094 ns hold |
| utilization (project check) | 52% sector, 54% top, 3 points either way | 54.3% | 53.1% |
| routing use of the top's strips (project check) | <= 85% of track length | | 55.3% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.037% | 0.121% |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of an earlier pass) | 67.5 mW (clock tree 15.4 mW) | 317.5 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 49,740 | 22,938 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 99.5%, 99.0% | 99.8%, 99.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 16 | **24**, 17 (`tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`); within the 20 core cycles from the `clk_bx` edge that lets the search's work on `c + 1` start, and lone late x hits within 17, in the latency run of sign-off's bench; the first pair test of a lone late x hit 5 core cycles after that edge (`lone_first_test` in `make bench`) |
| trigger frame | bunch `c` during internal bunch `c + LATENCY + 4` | | 4 bunches after LATENCY (`lone_frame` run of `make bench`) |
| busiest sector's load, hits anywhere in their window (commit 7e69908) | every triplet, no search cut | every draw at EDGE_WINDOW 0 (`spread`); **most triplets lost** at EDGE_WINDOW 8 (`spread_edge`) | every draw at EDGE_WINDOW 0 at the default seed (`spread_default_latency`, `spread_least_latency`); **most lost** at EDGE_WINDOW 8 |

### Clock domains

Every clock of both modes, timed flat over the register and SRAM clock pins of
both levels (`make clock-skew`, `make crossing-skew`), in the whole run of
7e69908. Insertion is the latest arrival and skew the spread; the limits are
5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 36,766 (16 SRAMs) | 3.421 / 1.559 | 0.420 / 0.264 |
| func | `clk_hit` | 723 | 3.196 / 1.300 | 0.359 / 0.139 |
| func | `clk_bx` | 425 | 3.173 / 1.327 | 0.240 / 0.126 |
| func | `clk_ring` | 229 | 0.821 / 0.345 | 0.017 / 0.006 |
| shift | `clk_scan` | 38,143 (16 SRAMs) | 3.421 / 1.559 | 0.583 / 0.397 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 172,245 pairs | | 0.489 / 0.377 |

### Closed and open

- Open: the busiest sector's load with hits anywhere in their window (one x hit a bunch, a u and v pair in each of its two bunches, strips anywhere in two position bins). At EDGE_WINDOW 0 it is carried: cache entries copy later writes, pairs are read when their job is planned, the search plans without waiting for u and v hits, and reads go ahead of the writes that nothing waits for; `spread_default_latency`, `spread_least_latency` and the sector bench's `spread` deliver every triplet at the default seed. At EDGE_WINDOW 8 the load needs 4.6 accesses a bunch of each u and v array against four, and the `spread_edge` runs lose most triplets. At other seeds 3 of 288 least-LATENCY draws lose 1 to 4 triplets, and draws within 2% of the east port's rate at the default LATENCY lose some (`runs/hits_in_window.rst`, `tb/pending`).
- Closed: the search deadline and trigger frame as the interface states them. The search of bin `c` is cut when `n` reaches `c + LATENCY` and the frame of bunch `c` is driven during internal bunch `c + LATENCY + 4`; `lone_frame` gives 4 bunches after LATENCY, and the rated runs pass (`runs/stated_deadline.rst`).
- Closed: nine of the ten RTL faults found against the specification, each with a bench case. Fault 6, the search rate, is met with hits in the first hit cycle of their bunch (the rated runs) and at EDGE_WINDOW 0 with hits anywhere in their window, and not at EDGE_WINDOW 8 (above) (`runs/rtl_faults.rst`, `runs/search_rate.rst`).
- Closed: the sector's mutant check (27 of 30), and the points of the specification that a reader had to guess, the plan's grid sentence and the sentence that said an end marker is never dropped.
- Open: the top's mutant check, 24 of 30 (`tool:` row in `tb/pending`; `make mutant-proofs` stands in for two survivors, its whole-sector proofs of the fine-time bits give no answer within their budget, and the builder's end-marker join has no proof or bench case).
- Open: both power figures are just over an earlier pass's own targets (67.5 against 67 mW, 317.5 against 316 mW); sign-off's power check passes.
- Open: the flat setup slack is small (+0.017 ns).
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits and the busy run's stimulus at seed 10, listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. No later release
is named: commit 7e69908 is open at the top on its mutant check, and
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
| `make bench`, `make bench-seeds`, `make bench-sim` | the twelve bench runs of sign-off's bench, `rated_default_latency`, `rated_least_latency`, `lone_frame`, `lone_first_test` and the four `spread` runs (the two at EDGE_WINDOW 8 fail, `tb/pending`), in Verilator with the pair-test and ring handshake probes, the sector bench's five runs and the check that the sector refuses `SEARCH_WIDTH` 8; the busy, reset, `rated_default_latency`, `rated_least_latency` and sector `rated` runs at seeds 1 to 10; the short four-state run, which also fails on the simulator's own error status |
| `make bench-load` | the busiest sector's load measured by a probe in the sector: the arrays' slots, the tester's steps, the builder's picks and when each search ends (`runs/hits_in_window.rst`) |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists (`runs/bcr_frames.rst`) |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make model-selftest`, `make mutant-proofs` | the protocol models, each model's wrong rules that it must catch, and proofs of the mutants that no output shows (all outside CI) |
| `make sizes`, `make pictures` | synthesis by search width and by unit; the layout pictures in `doc/` |

`build/` holds every output; it may be a link to a cache folder.
