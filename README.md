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
in `doc/model.rst`, and the run records in `runs/` (table in `runs/runs.csv`).

## Status

**Not signed off.** Both levels go from RTL to routed GDS, and a whole
sign-off run of both levels has been made; neither level passes yet. The RTL is
not frozen.

Figures of the layout come from the second whole sign-off run of both levels
(`runs/signoff_first.rst`, RTL and flow of commit c359506); bench figures from
the bench of commit ed7451e on the RTL of that commit.

| target | limit | sector | matcher (top) |
|---|---|---|---|
| setup slack, func, slow 1.08 V 125 C, 5% OCV | >= 0 ns at 7.35 ns | +0.351 ns | -0.039 ns (3 endpoints, offset-table read) |
| hold, removal, every mode, fast and slow | >= 0 ns | +0.088 ns | -0.116 ns (shift removal at the reset synchronizers) |
| insertion delay (project check, flat) | <= 5.9 ns | | 3.2 ns |
| skew at clk_core / divided crossing pairs (project check, flat) | <= 0.7 ns | | 0.194 ns slow, 0.235 ns fast |
| flat timing across the hierarchy (project check) | >= 0 ns | | func hold -0.074 ns fast, shift hold -0.160 ns slow |
| utilization (project check) | 52% sector, 54% top | 51.4% | 53.0% |
| DRC, LVS (sign-off decks) | clean | clean | clean |
| antenna | clean | clean | 5 nets at the west pins |
| TopMetal2 spacing, kit rule TM2.bR (project check) | clean | | clean |
| static IR drop | 1.5% per level | not measured | not measured |
| cells after synthesis (planned 16,000 and 12,000; lock 32,000 and 24,000) | | 40,555 | 19,855 |
| triplets per bunch, workload run | >= 4.0 | | 3.961 under sign-off, 3.988 in `make bench` |
| lone-triplet latency | <= 12 core cycles after the pair test | | 16 core cycles from the bunch edge that may start the search; bench limit 20 (8 to the test, 12 after) |

Closed:

- specification, interface, review table (two reviews and the faults found
  while building) and the two protocol models (`make model`);
- RTL of both levels at full size, lint-clean, with all 16 SRAMs behind
  wrappers;
- the self-checking bench with its reference model: 12 runs, 11 of them
  passing on the current RTL, and the short four-state run;
- the flow from synthesis to GDS at both levels, with the sector's hand-off
  views used by the top, DRC and LVS clean at both levels;
- the project's own checks: crossing skew and insertion delay, flat timing
  across the hierarchy, utilization, TopMetal2 spacing, floorplan and scan
  targets, each with a case on which it must fail.

Open (each miss is a row in `tb/pending` with its figure):

- the bench's `busy` run: one x hit a bunch into one sector with every
  quadrant filled cuts searches (SEARCH_DROP 59); the plan calls that pattern
  beyond the rate (review F4), the second review expected it sustained;
- the workload figure (3.961 against 4.0): the east port carries at most 4.0
  triplets a bunch and idles in a few cycles;
- mutants and coverage: sign-off draws none while a bench run fails, so
  neither is in CI yet; the unmutated workload run on the RTL as Yosys reads
  it also fails (a same-edge race between the gated core clock and the divided
  clocks once delays are dropped), and gate-level simulation fails likewise;
- top-level timing at sign-off: setup -0.039 ns on an offset-table read,
  shift removal -0.116 ns at the reset synchronizers; flat timing shows hold
  misses inside the sectors, where the top's tree arrives later than the
  sector views assume; the top has no reset tree of its own yet;
- five antenna nets at the top's west pins; power and IR drop not measured;
- RTL freeze is not declared, and the figures above come from an RTL older
  than the current one (the RTL changed after commit c359506 in the merge,
  derandomizer, output and sector builder); open items stand in `tb/pending`.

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
| `make test` | the landing checks, as CI runs them: lock, design description and bench under sign-off, mutants; the sector through placement with its equivalence proof and floorplan and scan check; early sign-off of both levels on the placed sector and the synthesized top |
| `make bench` | the twelve bench runs in Verilator, with their times |
| `make bench-sim` | the short four-state run: no control output unknown after reset |
| `make model`, `make model-selftest` | the protocol models (outside CI), and the wrong rules they must catch |
| `make sector-place`, `make matcher-gds`, ... | one flow stage of one level; a stage is redone when its inputs' content changes |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project checks |
| `make project-checks-selftest` | each project check on the case in `tests/cases/` on which it must fail |
| `make pictures` | the layout pictures in `doc/` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of both modes of the top, in `build/handoff` |

`build/` holds every output; it may be a link to a cache folder.
