# Wolfville-TM

Wolfville-TM is the stereo-angle triplet matcher of a beam-tracker readout
chip. It reads the x, u and v planes of one silicon-strip station (2,048 strips
each), corrects each hit's time, files the hits into bucket SRAMs by bunch and
position in four sector partitions, tests every x hit against the u and v hits
near it, and sends the accepted triplets in bunch order to the track-fit block,
with a per-bunch triplet count to the trigger link. It is built in IHP SG13G2
at 136 MHz as a top level `matcher` with four hardened `sector` partitions and
16 SRAMs.

The specification is in `doc/plan.rst` (behaviour, clocking, memories,
floorplan) and `doc/interface.rst` (ports, formats, registers). The review
findings and their fixes are in `doc/design_review.rst`, and run records in
`runs/`.

## Status

Trial netlist in progress. Nothing is signed off.

| target | limit | measured | run |
|---|---|---|---|
| clk_core | 136 MHz (7.35 ns) | not yet measured | |
| triplets per bunch (workload run) | at least 4.0 | not yet measured | |

## Tools

The build needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, Yosys, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Everything that
names the four project tools lives in `tools/`.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design description and bench under sign-off, the sector flow through global placement with its equivalence proof and floorplan check, and early sign-off of both levels |
| `make model` | the protocol models (outside CI) |
| `make signoff` | both levels to GDS and full sign-off (outside CI) |
