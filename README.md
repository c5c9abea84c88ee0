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
a `tool:` row. Four clock pins of the top, at the far ends of its clock trunks
across the sector column, are over the clock-path slew limit (known issues
below). The busiest sector's load is carried at EDGE_WINDOW 0 and not at
EDGE_WINDOW 8.** One `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit cee5508 with an empty `build/` and environment gave SIGNOFF PASS at
`sector` (29 checks) and SIGNOFF OPEN at `matcher`, where every check passed
but the mutant check. The top's draw catches 24 of 30 against 26, with the
same six survivors as before (`tb/pending`). Every project check passed but
`make clock-slew`, which fails on those four pins, so `make signoff` ends with
an error. The figures are from that run (`runs/signoff.csv`, written by
sign-off) unless a cell names another; later commits change documents only.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.039 ns | +0.044 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.131 ns | +0.120 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| clock-path slew, every pin of the clock network, both modes, each level alone and flat (project check) | <= 0.23 ns | 0.213 ns slow, 0.138 ns typ, 0.109 ns fast | **0.349 ns** slow, **0.291 ns** typ, **0.248 ns** fast at the trunks' far ends (known issues); every other pin under 0.23 ns |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.040 ns setup, +0.121 ns hold |
| utilization (project check) | 52% sector, 54% top, 3 points either way | 54.3% | 53.1% |
| routing use of the top's strips (project check) | <= 85% of track length | | 58.1% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.036% | 0.112% |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of an earlier pass) | 67.8 mW (clock tree 15.7 mW) | 318.8 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 49,740 | 22,986 |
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
cee5508. Insertion is the latest arrival and skew the spread; the limits are
5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 36,766 (16 SRAMs) | 3.285 / 1.367 | 0.582 / 0.169 |
| func | `clk_hit` | 723 | 2.993 / 1.255 | 0.346 / 0.112 |
| func | `clk_bx` | 425 | 3.120 / 1.275 | 0.380 / 0.116 |
| func | `clk_ring` | 229 | 0.809 / 0.342 | 0.023 / 0.011 |
| shift | `clk_scan` | 38,143 (16 SRAMs) | 3.285 / 1.367 | 0.639 / 0.224 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 172,245 pairs | | 0.448 / 0.180 |

### Known issues

Clock-path slew over the 0.23 ns limit of the constraints
(`set_max_transition -clock_path`), read with the top alone under its own
constraints (`make clock-slew-levels`) in the whole run of cee5508. Flat, the
same four pins read the same figures.

| item | pins over | worst pins |
|---|---|---|
| `matcher:electrical:slew/func/slow_1p08V_125C` | 4 | `clkbuf_4_0_0__00563_/A` 0.349 ns, `clkbuf_4_1__f__00563_/A` 0.348 ns, `clkbuf_3_0_0__00565_/A` 0.280 ns, `clkbuf_6_0_0__00564_/A` 0.276 ns |
| `matcher:electrical:slew/func/typ_1p20V_25C` | 3 | `clkbuf_4_0_0__00563_/A` 0.291 ns, `clkbuf_4_1__f__00563_/A` 0.291 ns, `clkbuf_3_0_0__00565_/A` 0.232 ns |
| `matcher:electrical:slew/func/fast_1p32V_m40C` | 2 | `clkbuf_4_0_0__00563_/A` 0.248 ns, `clkbuf_4_1__f__00563_/A` 0.248 ns |
| `matcher:electrical:slew/shift/slow_1p08V_125C` | 4 | as in func |
| `matcher:electrical:slew/shift/typ_1p20V_25C` | 3 | as in func |
| `matcher:electrical:slew/shift/fast_1p32V_m40C` | 2 | as in func |

These are the inputs of the east strip's tree roots for `clk_core` (`_00563_`),
`clk_bx` (`_00565_`) and `clk_hit` (`_00564_`), at the far end of 2.3 mm of
unbuffered Metal5 in the channel between sectors 1 and 2. The plan keeps the
channels plain, so no cell can split that wire, and its resistance (about
1,300 ohm in sign-off's extraction), not its driver, sets the slew. A wider
wire gets the same resistance in sign-off's extraction, so the trunks keep the
kit's width with six times its spacing. Islands of rows in the channels with
repeaters met the limit (0.203 ns) in the whole run of 07a2ebb, but broke the
plan's plain channels, so they were taken out: meeting the limit needs a
change of the plan, such as repeater islands in the channels (`runs/clock_slew.rst`).
Sign-off's own electrical check passes on both levels.

### Closed and open

- Open: the busiest sector's load with hits anywhere in their window (one x hit a bunch, a u and v pair in each of its two bunches, strips anywhere in two position bins). At EDGE_WINDOW 0 it is carried: cache entries copy later writes, pairs are read when their job is planned, the search plans without waiting for u and v hits, and reads go ahead of the writes that nothing waits for; `spread_default_latency`, `spread_least_latency` and the sector bench's `spread` deliver every triplet at the default seed. At EDGE_WINDOW 8 the load needs 4.6 accesses a bunch of each u and v array against four, and the `spread_edge` runs lose most triplets. At other seeds 3 of 288 least-LATENCY draws lose 1 to 4 triplets, and draws within 2% of the east port's rate at the default LATENCY lose some (`runs/hits_in_window.rst`, `tb/pending`).
- Closed: the search deadline and trigger frame as the interface states them. The search of bin `c` is cut when `n` reaches `c + LATENCY` and the frame of bunch `c` is driven during internal bunch `c + LATENCY + 4`; `lone_frame` gives 4 bunches after LATENCY, and the rated runs pass (`runs/stated_deadline.rst`).
- Closed: nine of the ten RTL faults found against the specification, each with a bench case. Fault 6, the search rate, is met with hits in the first hit cycle of their bunch (the rated runs) and at EDGE_WINDOW 0 with hits anywhere in their window, and not at EDGE_WINDOW 8 (above) (`runs/rtl_faults.rst`, `runs/search_rate.rst`).
- Closed: the sector's mutant check (27 of 30), and the points of the specification that a reader had to guess, the plan's grid sentence and the sentence that said an end marker is never dropped.
- Open: the top's mutant check, 24 of 30 (`tool:` row in `tb/pending`; `make mutant-proofs` stands in for two survivors, its whole-sector proofs of the fine-time bits give no answer within their budget, and the builder's end-marker join has no proof or bench case).
- Open: both power figures are just over an earlier pass's own targets (67.5 against 67 mW, 317.5 against 316 mW); sign-off's power check passes.
- Open: the top's clock-path slew at the four trunk pins above. Closed: the sector's (`sector:electrical:slew/func/slow_1p08V_125C` and `sector:electrical:slew/shift/slow_1p08V_125C`), now 0.213 ns at its slowest pin; the project's check reads every pin of the clock network, each level alone and flat (`runs/clock_slew.rst`).
- Open: the setup margins are small at both levels (+0.039 ns sector, +0.044 ns top, +0.040 ns flat).
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits and the busy run's stimulus at seed 10, listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. No later release
is named: commit cee5508 is open at the top on its mutant check and its clock-path slew, and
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
| `make clock-skew`, `make crossing-skew`, `make clock-slew`, `make flat-timing`, `make strip-usage` | project checks on the final layouts, the first four flat across the hierarchy; `make clock-slew` also reads each level alone under its own constraints (`make clock-slew-levels`) |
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
