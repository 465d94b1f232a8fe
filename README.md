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

![Routed engine, run T19](runs/images/top_route_t19.png)

The design is **not signed off**. Both levels are routed to GDS. The
slice (run P14) meets setup and hold at every corner (+21.2 ps, +5.9 ps)
after its ECO stage and a stage of LVT swaps on the routed database, its
static drop is 0.28%, and it passes 22 of sign-off's checks (SIGNOFF
OPEN). `make signoff` from a clean checkout rebuilds it with exactly these
figures (run M1). Its data slew, clock skew at the ports, one clock pin's
slew, the shorts of its route at the SRAMs' pins (46 shorts, 3 of them
found by LVS) and 4 DRC markers (bends) are open; a repair stage after the
ECO halved the slew misses but lost setup and hold, and was not kept (run
P15). Moving late word gates up the tree and splitting slow gated leaves in
the tree stage brought every register clock pin under 55 ps on the routed
slice, but that run's ECO route did not end in time and it has no sign-off
(run P16).

The engine (run T19) is routed on a cleaner but still congested global
route. With the east master SRAM of each level-1 pair turned to face the
gap between slices, the global route after the trees leaves 5,291
overflow (run T14) where it left 17,182 (run T12), and ten rounds of
detailed route end at 4,823 markers, most of them over the east master
pair. Its sign-off gives -490.6 ps of setup and -179.5 ps of hold with no
repair on the routed wires, and the liveness master's gated clocks reach
478 ps of slew. The band's placement is unstable under small changes
(runs T13 to T22), so the engine's stages run on a fixed five threads and
its detailed route on ten. Its cells can stand only in the strip less the
master stacks and the keep-out, and its traffic passes three narrow
places, M6 over each master pair and the keep-out's side windows (runs T21
and T22). Band leaf trees are now cut at every master and the keep-out
(run T24b), and the global-route stage repairs slew and setup before the
detailed route. That repair fixed 554 slew misses and took the global
route's setup from -501.6 to -344.0 ps, but raised its overflow to 8,592,
and its detailed route was stopped in the last of eleven rounds, at
9,705 markers after ten (run T26), twice T19's. Sign-off's LVS of the engine does
not fit this machine's memory, and its macro check reads the band SRAMs
in the slices' notches as overlaps, because the kit has no overlap layer
to describe a notched partition; `scripts/check_floorplan.py` checks the
macros against each slice's solid area instead. The engine's static drop
figure is set by the node at which the analysis lumps each slice's
current (record of T9's drop). Every open item is in `signoff/pending`.

The RTL is frozen as it stands since commit 07d0ea3. The engine's
congestion was met in its floorplan, and no report calls for an RTL
change. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit and in `runs/`.

## Targets

The targets are the specification's. Figures name the run that produced
them (records in `runs/`).

| Target                                   | Limit              | Measured            | Run |
|------------------------------------------|--------------------|---------------------|-----|
| Sustained lookup rate, one engine        | 3.99 per ns or more | 4.0 per ns          | bench test=workload (signoff bench) |
| Latency, request to result               | 14 cycles, fixed   | checked on every result | bench, every run |
| Setup and hold, flat, SS and FF          | met                | flat: -490.6 ps setup (SS, liveness master update paths, no repair on routed wires), -178.6 ps hold (FF, liveness master scan paths); slice alone +21.2 ps setup, +5.9 ps hold | T19 with P14, P14 |
| H-tree tap arrivals                      | within 10 ps       | 3.1 ps at SS, 2.7 ps at FF, flat, extracted | T19 with P14 |
| Insertion delay                          | 595 ps or less     | 656.4 ps at SS, a liveness master register, flat | T19 with P14 |
| Skew across the hierarchy                | 100 ps or less     | 315.6 ps at SS, 224.2 ps at FF, flat, SRAMs included | T19 with P14 |
| Hold buffers                             | under 8% of cell area | slice 4.46%, engine 0.36% | P14, T19 |
| SLVT cells                               | 25% or less        | 0% at both levels   | P14, T19 |
| Static IR drop per rail                  | 3% (0.5% slice, 2.5% top) | slice 0.27% VDD, 0.28% VSS; engine 6.27% VDD, 7.51% VSS at the node that the analysis gives each slice's supply (2.42% VSS with the slices' current entering along their straps, a diagnostic run) | P14, T19, record of T9's drop |
| Slice utilization                        | 52%                | 51.0% (routed)      | P14 |
| Band utilization                         | 55%                | 56.4% (routed)      | T19 |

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
