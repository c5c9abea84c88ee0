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
a `tool:` row.** One `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 8ff4b55 with an empty `build/` and environment gave SIGNOFF PASS at
`sector` (29 checks) and SIGNOFF OPEN at `matcher`, where every check passed
but the mutant check. The top's draw catches 24 of 30 against 26. On this
RTL the project's mutant proofs show two survivors equal to the design on
their units (a RAM read-through that no output uses, which sign-off itself
set aside in the run of 9a4c6c1, and the hit reset synchronizer held at 1).
For two more, fine-time bits that no output carries, the proofs over the
whole sector gave no answer within the prover's 1,200 s, as the proof of the
old numbering kept a bunch less has not before; the sixth survivor, in the
builder's end-marker join, has no proof or bench case (`tb/pending`). Every
project check passed. The figures are from that run (`runs/signoff.csv`,
written by sign-off) unless a cell names another.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.035 ns | +0.196 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.097 ns | +0.086 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| clock-path slew, every clock pin, both modes (project check) | <= 0.23 ns | | 0.160 ns slow, 0.100 ns typ, 0.064 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.034 ns setup, +0.086 ns hold |
| utilization (project check) | 52% sector, 54% top, 3 points either way | 54.2% | 53.2% |
| routing use of the top's strips (project check) | <= 85% of track length | | 55.5% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.043% | 0.079% |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of an earlier pass) | 68.9 mW (clock tree 16.1 mW) | 322.6 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 48,709 | 23,093 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | 99.5%, 99.0% | 99.8%, 99.2% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 17 | **24**, 19 (`tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`); within the 20 core cycles from the `clk_bx` edge that lets the search's work on `c + 1` start, and lone late x hits within 17 (8 to the first test and 9 after it), in the latency run of sign-off's bench |
| trigger frame | bunch `c` during internal bunch `c + LATENCY + 4` | | 4 bunches after LATENCY (`lone_frame` run of `make bench`) |

### Clock domains

Every clock of both modes, timed flat over the register and SRAM clock pins of
both levels (`make clock-skew`, `make crossing-skew`), in the whole run of
8ff4b55. Insertion is the latest arrival and skew the spread; the limits are
5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 37,494 (16 SRAMs) | 3.362 / 1.395 | 0.449 / 0.129 |
| func | `clk_hit` | 723 | 3.149 / 1.283 | 0.297 / 0.074 |
| func | `clk_bx` | 425 | 2.967 / 1.257 | 0.180 / 0.077 |
| func | `clk_ring` | 229 | 0.818 / 0.345 | 0.016 / 0.008 |
| shift | `clk_scan` | 38,871 (16 SRAMs) | 3.362 / 1.395 | 0.575 / 0.215 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 185,101 pairs | | 0.510 / 0.180 |

### Closed and open

- Closed: the search deadline and trigger frame as the interface states them. The search of bin `c` is cut when `n` reaches `c + LATENCY` and the frame of bunch `c` is driven during internal bunch `c + LATENCY + 4`. The hit words reach the sectors' port registers one core period after filing, with no bus register between, so a bin closes at the bunch edge where its last hits arrive; jobs of early x hits of `c + 1` read their x bucket when planned; the builder's output FIFO has 20 entries. At the busiest sector's rate `rated_default_latency`, `rated_least_latency` (LATE_WINDOW 1 to 5) and the sector bench's `rated` run pass at seeds 1 to 30, and `lone_frame` gives 4 bunches after LATENCY (`runs/stated_deadline.rst`).
- Closed: all ten RTL faults found against the specification, each with a bench case, fault 6 (the search rate) with the work above and in `runs/search_margin.rst` (`runs/rtl_faults.rst`, `runs/search_rate.rst`).
- Closed: the sector's mutant check (27 of 30), and the points of the specification that a reader had to guess, the plan's grid sentence and the sentence that said an end marker is never dropped.
- Open: the top's mutant check, 24 of 30 (`tool:` row in `tb/pending`; `make mutant-proofs` stands in for two survivors on this RTL, its whole-sector proofs of the fine-time bits give no answer within their budget, and the builder's end-marker join has no proof or bench case).
- Open: both power figures are over an earlier pass's own targets (68.9 against 67 mW, 322.6 against 316 mW); sign-off's power check passes.
- Open: the sector's setup slack is small (+0.035 ns at sign-off, +0.034 ns flat).
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits and the busy run's stimulus at seed 10, listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. No later release
is named: commit 8ff4b55 is open at the top on its mutant check, and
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
| `make bench`, `make bench-seeds`, `make bench-sim` | the twelve bench runs of sign-off's bench, `rated_default_latency`, `rated_least_latency`, `lone_frame` and `lone_first_test`, in Verilator with the pair-test and ring handshake probes, the sector bench's three runs and the check that the sector refuses `SEARCH_WIDTH` 8; the busy, reset, `rated_default_latency`, `rated_least_latency` and sector `rated` runs at seeds 1 to 10; the short four-state run, which also fails on the simulator's own error status |
| `make bench-load` | the busiest sector's load measured by a probe in the sector: the arrays' slots, the tester's steps, the builder's picks and when each search ends (`runs/stated_deadline.rst`) |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists (`runs/bcr_frames.rst`) |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make model-selftest`, `make mutant-proofs` | the protocol models, each model's wrong rules that it must catch, and proofs of the mutants that no output shows (all outside CI) |
| `make sizes`, `make pictures` | synthesis by search width and by unit; the layout pictures in `doc/` |

`build/` holds every output; it may be a link to a cache folder.
