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

**The last whole run, of commit 1c0ead0, is not signed off: both levels are
SIGNOFF OPEN on their mutant checks alone, each under a `tool:` row, and the
top also on the sector's open verdict. Every project check passes but the
clock-path slew at three pins of the top's trunks. The busiest sector's load at
the least LATENCY is carried at the default seeds and in the replays of the
draws that lost triplets before, but one (draw 11 of seed 57).** One `make
signoff SIGNOFF_ARGS=--record` in a clean clone with an empty `build/` and
environment gave SIGNOFF OPEN at `sector` (28 checks passed; mutants open) and
SIGNOFF OPEN at `matcher` (28 passed; mutants and levels open). The run was
started on 16e2ed3 and, after the sector's mutant check, completed on 1c0ead0,
which adds only the sector's pending row; the layout stages were kept by their
content stamps (`runs/burst_search.rst`). The figures are from that run
(`runs/signoff.csv`, written by sign-off) unless a cell names another; the
commits after it change documents and records only.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.009 ns | +0.287 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.138 ns | +0.088 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| clock-path slew, every pin of the clock network, both modes, each level alone and flat (project check) | <= 0.23 ns | 0.183 ns slow, 0.128 ns typ, 0.100 ns fast | **0.318 ns** slow, **0.269 ns** typ, **0.232 ns** fast at three trunk ends (known issues); every other pin under 0.23 ns |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.008 ns setup, +0.088 ns hold |
| clock spread, shift clock, slow (project check) | <= 0.7 ns | | 0.629 ns (`clk_scan`) |
| utilization (project check) | 52% sector, 54% top, 3 points either way | 54.8% | 53.2% |
| routing use of the top's strips (project check) | <= 85% of track length | | 57.7% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of an earlier pass) | 67.5 mW | 317.7 mW with the sectors |
| static IR drop (ideal supplies at each level's pins) | 1.5% per level | 0.038% | 0.062% |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 50,598 | 22,932 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | pass | pass |
| mutants caught, all and control | 26 of 30, 14 of 20 | **25**, 18 (`tool:` row; 25 of 29 without the survivor that `make mutant-proofs` proves equal) | **24**, 17 (`tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`); the first pair test of a lone late x hit 5 core cycles after the edge that lets the search's work on `c + 1` start (`lone_first_test`) |
| trigger frame | bunch `c` during internal bunch `c + LATENCY + 4` | | 4 bunches after LATENCY (`lone_frame` run of `make bench`) |
| busiest sector's load at the least LATENCY, hits anywhere in their window, within four accesses a bunch and four triplets a bunch (RTL of 1d01de5) | every triplet, no search cut | `burst_least`, every draw of `spread_least` at the default seed and the cases `last_edges`, `waited_writes`, `mirrored_cases`, `spread_order`; **1 of 2,240 draws** at seeds 1 to 70 (`spread_least_seeds`, 3 triplets) and 5 of 7,360 at seeds 71 to 300 lose triplets (`tb/pending`) | every draw of `spread_rate_least_latency` at seeds 1 to 20 and of `spread_least_latency` at seeds 1 to 6; 1 of 80 draws of `spread_default_latency` at seeds 1 and 2 loses 3 (`tb/pending`) |
| busiest sector's load at EDGE_WINDOW 8 | every triplet | **lost in 8 of 16 draws** (`spread_edge`) | **lost in 29 of 36 draws** |

### Clock domains

Every clock of both modes, timed flat over the register and SRAM clock pins of
both levels (`make clock-skew`, `make crossing-skew`), in the whole run of
1c0ead0. Insertion is the latest arrival and skew the spread; the limits are
5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 36,798 (16 SRAMs) | 3.444 / 1.465 | 0.578 / 0.175 |
| func | `clk_hit` | 723 | 3.213 / 1.369 | 0.211 / 0.089 |
| func | `clk_bx` | 425 | 3.089 / 1.355 | 0.274 / 0.154 |
| func | `clk_ring` | 229 | 0.829 / 0.348 | 0.012 / 0.006 |
| shift | `clk_scan` | 38,175 (16 SRAMs) | 3.444 / 1.465 | 0.629 / 0.264 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 172,485 pairs | | 0.601 / 0.222 |

### Known issues

Clock-path slew over the 0.23 ns limit of the constraints
(`set_max_transition -clock_path`), read with the top alone under its own
constraints (`make clock-slew-levels`) and flat, with the same pins and figures,
in the whole run of 1c0ead0.

| item | pins over | worst pins |
|---|---|---|
| `matcher:electrical:slew/func/slow_1p08V_125C` | 3 | `clock_split9001/A` 0.318 ns, `clkbuf_6_2_0__00564_/A` 0.292 ns, `clkbuf_5_1_0__00565_/A` 0.292 ns |
| `matcher:electrical:slew/func/typ_1p20V_25C` | 3 | the same pins, up to 0.269 ns |
| `matcher:electrical:slew/func/fast_1p32V_m40C` | 1 | `clock_split9001/A` 0.232 ns |
| `matcher:electrical:slew/shift/*` | 3, 3, 1 | as in func |

These are the inputs of the east strip's first buffers of `clk_core`
(`clock_split9001`), `clk_hit` (`_00564_`) and `clk_bx` (`_00565_`), at the
far end of about 2.5 mm of unbuffered Metal5 in the channel between sectors 1
and 2. The plan keeps the channels plain, so no cell can split that wire, and
its resistance, not its driver, sets the slew. The flow moves each such buffer
to the rows' point nearest the driver and puts several far loads behind one
buffer, which brought the pins from six (0.350 ns, whole run of 01cd960) to
three; meeting the limit needs a change of the plan, such as repeater islands
in the channels (`runs/clock_slew.rst`, `runs/burst_search.rst`). Sign-off's
own electrical check passes on both levels.

### Closed and open

- Open: a burst of chance triplets at the least LATENCY (issue "through a burst of chance triplets the pair test waits behind the builder"). The builder takes a second pair whenever the entries committed to its output FIFO leave room (f6a8441), and a test that is ready in the cycle of its search's cut still enters with the end marker (1d01de5). `burst_least`, the replays `spread_rate_seed5`, `6`, `7` and `10` and 18 of the 19 draws of `spread_least_seeds` deliver every triplet; draw 11 of seed 57 (3.98 triplets a bunch) still loses 3, and 5 of 7,360 draws at seeds 71 to 300 lose 7 (`runs/burst_search.rst`, `tb/pending`).
- Open: the sector's sign-off, on its mutant check alone (25 of 30 under a `tool:` row: sign-off keeps survivor 30, which `make mutant-proofs` proves equal, and four survivors are a miss of the bench, `tb/pending`).
- Open: the busiest sector's load at EDGE_WINDOW 8, which needs 4.6 accesses a bunch of each u and v array against four (`tb/pending`).
- Closed: the search deadline and trigger frame as the interface states them (`runs/stated_deadline.rst`), and nine of the ten RTL faults found against the specification (`runs/rtl_faults.rst`, `runs/search_rate.rst`).
- Open: the top's mutant check, 24 of 30, the same six survivors in every whole run since 8ff4b55 (`tool:` row in `tb/pending`; `make mutant-proofs` stands in for two of them), and its check of the levels, open on the sector's verdict.
- Open: the top's clock-path slew at three trunk pins (known issues above). Closed: the shift clock's spread (0.629 ns).
- Open: power just over an earlier pass's own targets at the top (317.7 against 316 mW) and the sector (67.5 against 67 mW); sign-off's power check passes.
- Open: small setup margins (+0.009 ns sector, +0.287 ns top, +0.008 ns flat, on a path inside sector 0).
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits and the busy run's stimulus at seed 10, listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. No later release
is named: the whole run of commit 1c0ead0 is not signed off, and `signoff run --release` was
not run on it.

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
| `make bench`, `make bench-seeds`, `make bench-sim` | the twelve bench runs of sign-off's bench, `rated_default_latency`, `rated_least_latency`, `lone_frame`, `lone_first_test`, the five `spread` runs (the two at EDGE_WINDOW 8 fail, `tb/pending`) and the four `spread_rate_seed` replays, in Verilator with the pair-test and ring handshake probes, the sector bench's twelve runs (`spread_edge` and `spread_least_seeds` fail, `tb/pending`) and the check that the sector refuses `SEARCH_WIDTH` 8; the busy, reset, `rated_default_latency`, `rated_least_latency` and sector `rated` runs at seeds 1 to 10; the short four-state run, which also fails on the simulator's own error status |
| `make bench-load` | the busiest sector's load measured by a probe in the sector: the arrays' slots, the tester's steps, the builder's picks and when each search ends (`runs/hits_in_window.rst`) |
| `make bcr-gates` | the bcr run with `+frames` on the final netlists (`runs/bcr_frames.rst`) |
| `make review-check` | every bench run, case, make target and pending row that the review table names exists |
| `make model`, `make model-selftest`, `make mutant-proofs` | the protocol models, each model's wrong rules that it must catch, and proofs of the mutants that no output shows (all outside CI) |
| `make sizes`, `make pictures` | synthesis by search width and by unit; the layout pictures in `doc/` |

`build/` holds every output; it may be a link to a cache folder.
