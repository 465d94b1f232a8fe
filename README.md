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

The design is **not signed off**. Both levels are routed to GDS. The
slice, routed again with clock routing rules that sped its detailed route
several times, and repaired on its routed database, meets setup and hold
at every corner (+2.2 ps, +6.8 ps, run P9) and passes 20 of sign-off's
checks. Its clock skew at the ports, clock-pin and data slew, IR drop and
the markers of its routing, LVS and DRC are open. The engine (T9) is a
first, dirty pass: its global route after the trees left 17,182 overflow
and its detailed route stopped after two rounds with 27,755 markers, so its
sign-off and flat timing figures mostly measure that route. Sign-off's LVS
of the engine was stopped by the kernel at 44.8 GB of memory and has no
figure, and its macro check reads the band SRAMs in the slices' notches as
overlaps, because the kit has no overlap layer to describe a notched
partition; `scripts/check_floorplan.py` checks the macros against each
slice's solid area instead. Every open item is in `signoff/pending`.

## Targets

The targets are the specification's. Figures name the run that produced
them (records in `runs/`).

| Target                                   | Limit              | Measured            | Run |
|------------------------------------------|--------------------|---------------------|-----|
| Sustained lookup rate, one engine        | 3.99 per ns or more | 4.0 per ns          | bench test=workload (signoff bench) |
| Latency, request to result               | 14 cycles, fixed   | checked on every result | bench, every run |
| Setup and hold, flat, SS and FF          | met                | flat: -893.1 ps setup (SS, a scan path from a band lockup latch into a slice, timed in the functional mode), -249.9 ps hold (FF, liveness master words); slice alone +2.2 ps setup, +6.8 ps hold | T9 with P9, P9 |
| H-tree tap arrivals                      | within 10 ps       | 3.0 ps at SS, 2.8 ps at FF, flat, extracted | T9 with P9 |
| Insertion delay                          | 595 ps or less     | 685.2 ps at SS, a liveness master register, flat | T9 with P9 |
| Skew across the hierarchy                | 100 ps or less     | 324.7 ps at SS, 264.8 ps at FF, flat, SRAMs included | T9 with P9 |
| Hold buffers                             | under 8% of cell area | slice 4.15%, engine 0.47% | P9, T9 |
| SLVT cells                               | 25% or less        | 0% at both levels   | P9, T9 |
| Static IR drop per rail                  | 3% (0.5% slice, 2.5% top) | slice 0.540% VSS; engine 6.27% VDD, 7.51% VSS at the slice pins | P9, T9 |
| Slice utilization                        | 52%                | 50.8% (routed)      | P9 |
| Band utilization                         | 55%                | 57.1% (routed)      | T9 |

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
| `make scan-flush LEVEL=nhe_slice`         | own scan shift simulation through every chain, and a functional-mode run showing that no register takes a scan input while `scan_en` is low, each with its self-test |
| `make cts grt route eco vt final gds views LEVEL=nhe_slice` | clock tree, routing, repair on the routed database, LVT swaps on the last setup misses, fill, GDS and per-corner views of one level |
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
