# Kazachok-NHE next-hop engine

Kazachok-NHE is the prefix-independent-convergence next-hop engine of a
service-provider router ASIC. It resolves one lookup request per slice per
cycle through two levels of shared path lists (level-1 path lists with
primary and backup members filtered by a liveness vector, level-2 ECMP
lists, adjacencies) into a 26-bit adjacency, with a fixed latency of 14
cycles. Four identical slice partitions each hold a full SEC-DED protected
copy of the tables; the top holds the register port, the update
sequencer, the liveness master, the master copies and the broadcast bus.
The target is ASAP7 at 1.0 GHz, about 110,000 placed cells and 40 SRAMs.

![Routed engine, run T58](runs/images/top_route_t58.png)

The design is **not signed off**. Commit 467ee84 mended two RTL faults
(the master readback of an uncorrectable word, and `reqN_ready` in the
slices' first reset cycle), so both levels were laid out again from
synthesis with the committed flow: the slice as run P22 and the engine as
run T54 (record `runs/t54_top_mended_rtl.rst`). The slices gate
`req_ready` with their `rst_n`. The engine's placement and repair read
the slices without timing views, so the engine's reset stage
(`flow/eco_reset.tcl`) sizes the band's drivers of the four slice reset
pins against the slices' views on the routed database (run T54t, record
`runs/t54t_top_reset_stage.rst`). The engine's threshold stage
(`flow/eco_vt_top.tcl`) then changes only cell flavours, which share
outline and pins, so no wire is routed again. It balances the H-tree taps,
gives the band's clock delay cells SLVT as one group, closes setup and
slew by faster flavours and the last setup miss by a slower capture clock
(run T58, record `runs/t58_top_vt_stage.rst`).

P22 and T58 are the recorded runs. P22 meets setup and hold at every
corner in sign-off (+22.3 ps at SS, +9.7 ps at FF) with a static drop of
0.31%, and it is SIGNOFF OPEN on its 114 router markers, 5 LVS short
groups at those markers, 2 DRC markers, 148 slew pins at SS and its
port-register skew (53.3 ps against 50). T58 meets setup and hold at every
corner and mode in sign-off and flat with P22, its H-tree taps arrive
within 7.9 ps at SS and 2.5 ps at FF, and its static drop is 2.00% on VDD
and 1.96% on VSS against 2.5%. Its skew across the hierarchy is 125.7 ps
against 100, because the slices' SRAM clocks arrive about 100 ps ahead of
their registers. T58 keeps T54t's wires and with them 218 router markers
(82 shorts, most where the east level-1 master rises into the band beside
`u_slice2`), the 45 LVS shorts at them and 432 DRC markers (397 of them
V6 spacing). It is also open on 245 slew pins at SS, the band's 58.2%
utilization and the macro check's tool fault.

The recorded slice was built at commit 7755d5e and the recorded engine at
commit 93d7cd1 with the threshold stage of commit dfdf1fe. The committed
flow differs from both. It holds the band's clock-chain and placement
changes of run T55d (record `runs/t55_top_band_grt.rst`), a band strip one
2.16 um row taller, sized from the routed band's growth, and routers that
run their whole schedule of 64 rounds at both levels. A rebuild from this
commit therefore lays both levels out anew. Runs P23 and T59 are that
rebuild (records `runs/p23_slice_full_schedule.rst` and
`runs/t59_top_taller_strip.rst`). In sign-off P23 has 23 router markers
and 2 LVS short groups, against P22's 114 and 5, but misses hold at FF by
9.7 ps on 55 SRAM write-data inputs and has 63.2 ps of port-register
skew, so P22 stays the slice's record. T59 had 15 router markers after
round 53 of its detailed route (T54: 180 after round 10) and has not
reached sign-off. Their figures are not in the table below.

Sign-off's LVS of the engine runs in about 8 GB and finds 45 shorts, at
the router's shorts. Sign-off's macro check reads the band SRAMs in the
slices' notches as overlaps, because the kit has no overlap layer to
describe a notched partition; `scripts/check_floorplan.py` checks the
macros against each slice's solid area instead. The deck's V6 spacing
markers are same-net jogs between neighbouring M6 tracks, and M6 tracks
wide enough to clear them overflowed the global route (T49). Every open
item is in `signoff/pending`.

The RTL changes after its freeze at commit 07d0ea3 are f237a6c and
ade0e14, which register report and read paths for timing and keep every
output's cycle (records of T36b and T46), and 467ee84, which mends the two
faults above and changes the cycle in which `reqN_ready` falls in a core
reset (interface chapter, section 7.1). A later RTL change needs a reason
from a report, a review or a failing test, given in its commit and in
`runs/`.

## Targets

The targets are the specification's. Figures name the run that produced
them (records in `runs/`).

| Target                                   | Limit              | Measured            | Run |
|------------------------------------------|--------------------|---------------------|-----|
| Sustained lookup rate, one engine        | 3.99 per ns or more | 4.0 per ns          | bench test=workload (signoff bench) |
| Latency, request to result               | 14 cycles, fixed   | checked on every result | bench, every run |
| Setup and hold, flat, SS and FF          | met                | setup +3.7 ps at SS and +211.2 ps at FF; hold +13.4 ps at SS and +9.6 ps at FF; sign-off setup 0.0 ps at SS, hold +9.6 ps at FF; slice alone +22.3 ps setup, +9.7 ps hold | T58 with P22, P22 |
| H-tree tap arrivals                      | within 10 ps       | 7.9 ps at SS and 2.5 ps at FF, flat, extracted | T58 with P22 |
| Insertion delay                          | 595 ps or less     | 488.5 ps at SS, flat | T58 with P22 |
| Skew across the hierarchy                | 100 ps or less     | 125.7 ps at SS, 69.3 ps at FF, flat, SRAMs included (a slice's level-2 SRAM against the register decoder's injection registers) | T58 with P22 |
| Hold buffers                             | under 8% of cell area | slice 4.42%, engine 3.82% | P22, T58 |
| SLVT cells                               | 25% or less        | slice 0%, engine 3.45% (843 of 24,436) | P22, T58 |
| Static IR drop per rail                  | 3% (0.5% slice, 2.5% top) | slice 0.31%; engine 2.00% VDD, 1.96% VSS | P22, T58 |
| Slice utilization                        | 52%                | 51.0% (routed)      | P22 |
| Band utilization                         | 55%                | 58.2% routed with the ECO stage's hold buffers, above the floorplan check's 3 points | T58 |

## Using the repository

The landing checks, which CI runs from `.ci/run`, are:

    make test

They run the reference model's self-tests and the vector check, the
sign-off command's design, bench, mutant and coverage checks at both
levels, the four-state reset simulation, the flow of both levels through
placement and scan stitching, each held to its floorplan and scan targets,
and the early constraint checks of both levels.

Other targets:

| Command                                   | What it does |
|-------------------------------------------|--------------|
| `make synth LEVEL=nhe_slice`              | synthesis of one level |
| `make place LEVEL=nhe_slice`              | floorplan, power grid, scan flops and placement |
| `make model`                              | the update-ordering models (rumur, outside CI) |
| `make bench`                              | sign-off design and bench checks of both levels |
| `make stitch LEVEL=nhe_slice`             | scan chains stitched by location |
| `make scan-flush LEVEL=nhe_slice`         | own scan shift simulation through every chain, and a functional-mode run showing that no register takes a scan input while `scan_en` is low, each with its self-test |
| `make cts grt route eco vt final gds views LEVEL=nhe_slice` | clock tree, routing, repair on the routed database, LVT swaps on the last setup misses, fill, GDS and per-corner views of the slice |
| `make cts grt route eco reset vt final gds views LEVEL=nhe_top` | the same for the engine, whose reset stage sizes the drivers of the slice reset pins against the slices' views and whose threshold stage balances the H-tree taps and closes setup by flavour swaps |
| `make signoff`                            | every level rebuilt to GDS, `signoff run --record` at each, and the own checks |
| `make handoff`                            | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) |
| `make flat-estimate`                      | flat timing of both placed levels, marked as an estimate |

## Tools

The flow needs OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, Python 3.11 and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. The update-ordering
models need the Debian package rumur. The only process kit used is ASAP7
with its fakeram SRAMs, from the OpenROAD flow scripts' platform folder.

## Layout of the repository

| Folder         | Contents |
|----------------|----------|
| `doc/`         | specification, interface, integration notes, design review, models |
| `rtl/`         | SystemVerilog: `common/`, `slice/`, `top/`, and simulation models in `models/` |
| `tb/`          | self-checking top-level testbench |
| `model/`       | Python reference model, vector generator, Murphi models |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC by level, both modes |
| `flow/`        | OpenROAD and Yosys stages, settings by level |
| `signoff/`     | sign-off configurations, locked limits, pending items |
| `scripts/`     | own checks: floorplan and scan targets, four-state reset simulation, scan flush, flat timing, hold-buffer and SLVT shares, tap arrivals |
| `runs/`        | run table, run records and layout pictures |
