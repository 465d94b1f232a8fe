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

![Routed engine, run T34](runs/images/top_route_t34.png)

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
the tree stage met the clock-pin slew and brought the port skew to
55.0 ps, but cost 164 hold buffers in the tree and more in the ECO stage,
whose route then ended at 282 markers, 12 LVS shorts and -68.3 ps of
setup; it was not kept (runs P16 and P17). The global router's guides
put the slice's shorts at the SRAMs' pin edges, and the detailed route
now runs on guides kept off the SRAMs' M4: run P19 left 48 router markers
at sign-off (129 in P14) and one LVS short group (3), with setup and hold
met, and is not yet the slice's recorded run (runs P18 and P19).

The engine (run T34) is routed on a congested global route. Each band
clock gate is copied for every run of its registers along the strip, so
that no gated tree crosses a master pair, band leaf trees are cut at every
master and the keep-out, the request inputs get port buffers once the band
is placed, and the global-route stage repairs slew and setup before the
detailed route. Against run T26, the copies met sign-off's port-register
skew (83.2 ps before), cut the clock pins over the slew limit from 209 to
14 (worst 378.4 ps at TT, a lockup latch), hold from -212.8 to -152.7 ps
(FF, at the east master pair's SRAM inputs, whose clock the global route
puts late) and the router's markers from 9,050 to 7,145. Setup is
-430 ps at SS, as before on the error collector's take path. The ECO
stage has not been run on the engine: its repair and second full route do
not fit a session after the first route (3 h on ten threads), and an ECO
route that keeps the untouched wires did not end its incremental global
route in 70 minutes (record of T34). Taking the gates out of the master
vector in the RTL instead moved the band's placement and raised the
global route's overflow from 5,210 to 9,778 (run T33), so the RTL is
unchanged. Holding the error collector's registers over their slices met
setup at placement but raised the overflow (run T27b), and stitching the
band's chains by clock branch cost setup and overflow (run T28). The
band's placement is unstable under small changes (runs T13 to T33), so the
engine's stages run on a fixed five threads and its detailed route on
ten. Its cells can stand only in the strip less the master stacks and the
keep-out, and its traffic passes three narrow places, M6 over each master
pair and the keep-out's side windows (runs T21 and T22); about half of the
global route's overflow and 4,560 of the router's markers lie over the
east master pair. Sign-off's LVS of the engine does not fit this machine: with
40 GB of swap behind it, it reached 70.6 GB and was stopped. Its macro
check reads the band SRAMs in the slices' notches as overlaps, because
the kit has no overlap layer to describe a notched partition;
`scripts/check_floorplan.py` checks the macros against each slice's solid
area instead. The engine's static drop figure is set by the node at which
the analysis lumps each slice's current (record of T9's drop). Every open
item is in `signoff/pending`.

The RTL is frozen as it stands since commit 07d0ea3. The engine's
congestion was met in its floorplan. The error collector's take path now
leads the engine's setup (runs T26 and T34); its placement was tried first (runs
T27 and T27b), and no RTL change has been made for it. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit and in `runs/`.

## Targets

The targets are the specification's. Figures name the run that produced
them (records in `runs/`).

| Target                                   | Limit              | Measured            | Run |
|------------------------------------------|--------------------|---------------------|-----|
| Sustained lookup rate, one engine        | 3.99 per ns or more | 4.0 per ns          | bench test=workload (signoff bench) |
| Latency, request to result               | 14 cycles, fixed   | checked on every result | bench, every run |
| Setup and hold, flat, SS and FF          | met                | flat: -430.0 ps setup (SS, error collector take path, no repair on routed wires), -152.6 ps hold (FF, the east master pair's SRAM inputs; -130.3 ps at SS, scan paths); slice alone +21.2 ps setup, +5.9 ps hold | T34 with P14, P14 |
| H-tree tap arrivals                      | within 10 ps       | 7.1 ps at SS, 6.0 ps at FF, flat, extracted | T34 with P14 |
| Insertion delay                          | 595 ps or less     | 616.6 ps at SS, a scan lockup latch at u_slice2's exit, flat | T34 with P14 |
| Skew across the hierarchy                | 100 ps or less     | 258.6 ps at SS, 190.1 ps at FF, flat, SRAMs included | T34 with P14 |
| Hold buffers                             | under 8% of cell area | slice 4.46%, engine 0.19% | P14, T34 |
| SLVT cells                               | 25% or less        | 0% at both levels   | P14, T34 |
| Static IR drop per rail                  | 3% (0.5% slice, 2.5% top) | slice 0.27% VDD, 0.28% VSS; engine 6.27% VDD, 7.51% VSS at the node that the analysis gives each slice's supply (2.42% VSS with the slices' current entering along their straps, a diagnostic run) | P14, T34, record of T9's drop |
| Slice utilization                        | 52%                | 51.0% (routed)      | P14 |
| Band utilization                         | 55%                | 58.0% (routed)      | T34 |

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
