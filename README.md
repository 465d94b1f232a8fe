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

![Placed engine, run T3](runs/images/top_place_t3.png)

The design is **not signed off**. Both levels are synthesized, placed and
scan-stitched. The slice is detailed-routed and streamed to GDS with its
per-corner views, and its latest whole sign-off run (P7, a route stopped
after six rounds, before any repair on routed wires) misses setup by 198.2
ps and hold by 65.6 ps, with 588 router markers. The repair stage on the
routed database has not yet run to its end. The engine's RTL now has a
broadcast centre on each side of the keep-out and merges the west banks
first, which cut the overflow of its placement's global route from 3,927
to 1,143 (T7). The engine is not routed: its global route after the trees
did not end (T6). The status of every target is in the table below.

## Targets

The targets are the specification's. Figures name the run that produced
them (records in `runs/`).

| Target                                   | Limit              | Measured            | Run |
|------------------------------------------|--------------------|---------------------|-----|
| Sustained lookup rate, one engine        | 3.99 per ns or more | 4.0 per ns          | bench test=workload (signoff bench) |
| Latency, request to result               | 14 cycles, fixed   | checked on every result | bench, every run |
| Setup and hold, flat, SS and FF          | met                | slice alone, routed, extracted, before repair: -198.2 ps setup (SS), -65.6 ps hold (FF); engine after its trees +8.5 ps setup, +14.8 ps hold (T6, placement estimate); not flat | P7, T6 |
| H-tree tap arrivals                      | within 10 ps       | 0.4 ps at SS and FF, placement estimate on the stitched T5 placement | T5 |
| Insertion delay                          | 595 ps or less     | band registers 403-586 ps at SS from the engine's pin (T8, estimate); slice registers at 275 ps mean from its own pin, routed (P7) | T8, P7 |
| Skew across the hierarchy                | 100 ps or less     | band leaves 36-173 ps each (T8, estimate); slice 144.7 ps alone, routed (P7); not measured across levels | T8, P7 |
| Hold buffers                             | under 8% of cell area | slice 2.8% after the tree, before routed-wire repair | P5 |
| SLVT cells                               | 25% or less        | 0% at both levels   | P5, T5 |
| Static IR drop per rail                  | 3% (0.5% slice, 2.5% top) | slice 0.542% VSS; engine not yet run | P7 |
| Slice utilization                        | 52%                | 49.8%               | P3, slice placement |
| Band utilization                         | 55%                | 55.2% (placed)      | T8, top placement |

## Using the repository

The landing checks, which CI runs from `.ci/run`, are:

    make test

They run the reference model's self-tests and the vector check, the
sign-off command's design, bench, mutant and coverage checks at both
levels, the four-state reset simulation, the slice's flow through placement
and scan stitching with its floorplan and scan check, and the early
constraint checks of both levels.

Other targets:

| Command                                   | What it does |
|-------------------------------------------|--------------|
| `make synth LEVEL=nhe_slice`              | synthesis of one level |
| `make place LEVEL=nhe_slice`              | floorplan, power grid, scan flops and placement |
| `make model`                              | the update-ordering models (rumur, outside CI) |
| `make bench`                              | sign-off design and bench checks of both levels |
| `make stitch LEVEL=nhe_slice`             | scan chains stitched by location |
| `make scan-flush LEVEL=nhe_slice`         | own scan shift simulation through every chain, with its self-test |
| `make cts grt route eco final gds views LEVEL=nhe_slice` | clock tree, routing, repair on the routed database, fill, GDS and per-corner views of one level |
| `make signoff`                            | every level rebuilt to GDS, `signoff run --record` at each, and the own checks |
| `make handoff`                            | hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
