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

**The last whole run, of commit 01cd960, is not signed off. The sector's layout
meets every check of sign-off but its mutant check as that commit configured
it (25 of 30 against 26); the top fails only through that sector verdict and is
open on its own mutant check under a `tool:` row. The shift clock's spread
(0.759 ns) and six clock pins of the top's trunks are over their project limits.
The busiest sector's load at the least LATENCY is carried at the default seeds
of the runs that hold it; a few draws at other seeds still lose triplets.** One
`make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 01cd960 with an
empty `build/` and environment gave SIGNOFF FAIL at `sector` (28 checks passed,
mutants failed) and SIGNOFF FAIL at `matcher` (28 passed; `levels` failed on the
sector's verdict; mutants open). The later commit 301edb3 adds the sector bench
to the sector's sign-off as an extra bench: `signoff run signoff/sector.toml
--only bench,coverage,mutants` on the same RTL then passes its mutant check
(26 of 30, 18 of 20). No whole sign-off of that configuration was run, so the
sector is not signed off. The figures are from the whole run of 01cd960
(`runs/signoff.csv`, written by sign-off) unless a cell names another; the
commits after it change the bench, the sign-off configuration, the bin model
and documents, not the RTL, the constraints or the flow (`runs/least_latency_search.rst`).

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.076 ns | +0.125 ns |
| hold and removal, every mode, fast and slow | >= 0 ns | +0.124 ns | +0.097 ns |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| clock-path slew, every pin of the clock network, both modes, each level alone and flat (project check) | <= 0.23 ns | 0.213 ns slow, 0.142 ns typ, 0.109 ns fast | **0.350 ns** slow, **0.291 ns** typ, **0.246 ns** fast at the trunks' far ends (known issues); every other pin under 0.23 ns |
| flat timing across the hierarchy (project check) | >= 0 ns | | +0.042 ns setup, +0.097 ns hold |
| clock spread, shift clock, slow (project check) | <= 0.7 ns | | **0.759 ns** (`clk_scan`, from the top's `u_bunch_counter` to a sector's registers) |
| utilization (project check) | 52% sector, 54% top, 3 points either way | 54.9% | 53.1% |
| routing use of the top's strips (project check) | <= 85% of track length | | 52.1% (Metal4, east strip) |
| DRC, LVS, antennas (sign-off decks) | clean | clean | clean |
| scan chains flushed in simulation (project check) | every chain | 16 of 16 | 73 of 73 |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| power, workload run, typical corner | sector 67 mW, top 316 mW (targets of an earlier pass) | 67.3 mW | 316.8 mW with the sectors |
| cells after synthesis (planned 16,000 and 12,000; lock 90,000 and 44,000) | | 50,744 | 22,983 |
| outline (lock goal on die area) | 1.9627 and 9.9578 mm2 | 2,317.92 x 846.72 um | 2,820.48 x 3,530.52 um |
| triplets per bunch, workload run | >= 4.0 | | 4.000 |
| coverage, lines and branches | >= 90% | pass | pass |
| mutants caught, all and control | 26 of 30, 14 of 20 | **25**, 18 in the whole run; 26, 18 with the extra bench of 301edb3 (`--only` run) | **24** (`tool:` row) |
| gate-level runs | all pass | 24 of 24 | 24 of 24 |
| lone-triplet latency | <= 12 core cycles after the pair test | | 9 core cycles after the pair test (latency run of `make bench`); the first pair test of a lone late x hit 5 core cycles after the edge that lets the search's work on `c + 1` start (`lone_first_test`) |
| trigger frame | bunch `c` during internal bunch `c + LATENCY + 4` | | 4 bunches after LATENCY (`lone_frame` run of `make bench`) |
| busiest sector's load at the least LATENCY, hits anywhere in their window, within four accesses a bunch (RTL of 5c433e3) | every triplet, no search cut | every draw of `spread_least` at the default seed, and the cases `last_edges`, `waited_writes`, `mirrored_cases`, `spread_order`; 19 of 2,240 draws at seeds 1 to 70 lose 1 to 6 triplets (`tb/pending`) | every draw of `spread_rate_least_latency` and `spread_least_latency` at the default seed; 3 of 432 draws at seeds 1 to 6 lose 1 to 4 (`tb/pending`) |
| busiest sector's load at EDGE_WINDOW 8 | every triplet | **lost in 8 of 16 draws** (`spread_edge`) | **lost in 29 of 36 draws** |

### Clock domains

Every clock of both modes, timed flat over the register and SRAM clock pins of
both levels (`make clock-skew`, `make crossing-skew`), in the whole run of
01cd960. Insertion is the latest arrival and skew the spread; the limits are
5.9 ns and 0.7 ns.

| mode | clock | sinks | insertion slow / fast (ns) | skew slow / fast (ns) |
|---|---|---|---|---|
| func | `clk_core` | 36,798 (16 SRAMs) | 3.639 / 1.477 | 0.611 / 0.173 |
| func | `clk_hit` | 723 | 3.367 / 1.468 | 0.383 / 0.183 |
| func | `clk_bx` | 425 | 3.268 / 1.390 | 0.388 / 0.174 |
| func | `clk_ring` | 229 | 0.856 / 0.358 | 0.013 / 0.008 |
| shift | `clk_scan` | 38,175 (16 SRAMs) | 3.639 / 1.477 | **0.759** / 0.261 |
| func | crossing pairs, `clk_core` against `clk_hit` and `clk_bx` | 171,757 pairs | | 0.476 / 0.164 |

### Known issues

Clock-path slew over the 0.23 ns limit of the constraints
(`set_max_transition -clock_path`), read with the top alone under its own
constraints (`make clock-slew-levels`) and flat, with the same pins and figures,
in the whole run of 01cd960.

| item | pins over | worst pins |
|---|---|---|
| `matcher:electrical:slew/func/slow_1p08V_125C` | 6 | `clkbuf_4_1_0__00565_/A` 0.350 ns, `clkbuf_leaf_7__00565_/A` 0.322 ns, `clkbuf_leaf_8__00565_/A` 0.321 ns, `clkbuf_5_0_0__00564_/A` 0.302 ns, `clkbuf_6_3_0__00564_/A` 0.298 ns, `clkbuf_3_2_0__00563_/A` 0.283 ns |
| `matcher:electrical:slew/func/typ_1p20V_25C` | 6 | the same pins, 0.234 to 0.291 ns |
| `matcher:electrical:slew/func/fast_1p32V_m40C` | 1 | `clkbuf_4_1_0__00565_/A` 0.246 ns |
| `matcher:electrical:slew/shift/*` | 6, 6, 1 | as in func |

These are the inputs of the east strip's tree buffers for `clk_bx` (`_00565_`),
`clk_hit` (`_00564_`) and `clk_core` (`_00563_`), at the far end of about 2.3 mm
of unbuffered Metal5 in the channel between sectors 1 and 2. The plan keeps the
channels plain, so no cell can split that wire, and its resistance, not its
driver, sets the slew. Islands of rows in the channels with repeaters met the
limit (0.203 ns) in the whole run of 07a2ebb, but broke the plan's plain
channels, so they were taken out: meeting the limit needs a change of the plan,
such as repeater islands in the channels (`runs/clock_slew.rst`). Sign-off's
own electrical check passes on both levels.

The shift clock's spread over the whole chip, 0.759 ns at the slow corner
against 0.7 ns, runs from the top's `u_bunch_counter` registers (2.880 ns) to
registers inside sector 0 (3.639 ns). It was 0.639 ns in the run of cee5508 and
0.772 ns in that of be57bc2; the top's tree places the sectors' clock pins
within its skew bound of their views' latency, and the sectors' views changed
with each sector layout. It was not worked on.

### Closed and open

- Open: the least-LATENCY search cut (issue "a search is cut while the writes that its job waits for queue behind work for the next search"). The tester takes any ready job of its search (97def49); a bucket that is empty at its lookup is not read, and a read for a later search waits behind the writes of `c + 1` (be57bc2, 5c433e3). The sector bench's cases `last_edges`, `waited_writes`, `mirrored_cases` and `spread_order`, `spread_least` at its default seed and the top's `spread_rate_least_latency` and `spread_least_latency` at theirs deliver every triplet. At other seeds a few draws still lose triplets: 19 of 2,240 sector draws and 3 of 432 top draws, most behind a builder that holds the tester while it turns the pairs of earlier tests into triplets, the rest where the arrays have no slot to spare near four accesses a bunch (`runs/least_latency_search.rst`, `tb/pending`).
- Open: the sector's sign-off. The whole run of 01cd960 failed its mutant check (25 of 30); with the sector bench as an extra bench (301edb3) the check passes in an `--only` run, but no whole run of that configuration was made.
- Open: the busiest sector's load at EDGE_WINDOW 8, which needs 4.6 accesses a bunch of each u and v array against four (`tb/pending`).
- Closed: the search deadline and trigger frame as the interface states them (`runs/stated_deadline.rst`), and nine of the ten RTL faults found against the specification (`runs/rtl_faults.rst`, `runs/search_rate.rst`).
- Open: the top's mutant check, 24 of 30, the same six survivors in every whole run since 8ff4b55 (`tool:` row in `tb/pending`; `make mutant-proofs` stands in for two of them).
- Open: the top's clock-path slew at the six trunk pins and the shift clock's spread (known issues above).
- Open: power just over an earlier pass's own targets at the top (316.8 against 316 mW) and the sector (67.3 against 67 mW); sign-off's power check passes.
- Open: small setup margins (+0.076 ns sector, +0.125 ns top, +0.042 ns flat).
- Open: the 28 flops kept out of the scan chains, and scan capture, which has no constraints; the bench-model limits and the busy run's stimulus at seed 10, listed in `tb/pending`.

## Release

Release 1.0 is commit cdcabfd, **not signed off** (SIGNOFF OPEN at both levels,
on the mutant check), with its figures and hand-off views in
`runs/release_1_0.rst`; it stays buildable from that commit. No later release
is named: the whole run of commit 01cd960 is not signed off, and `signoff run --release` was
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
