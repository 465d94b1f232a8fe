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

![Routed engine, run T43](runs/images/top_route_t43.png)

The design is **not signed off**. Both levels are routed to GDS. The
slice (run P19) meets setup and hold at every corner (+22.1 ps, +6.9 ps)
after its ECO stage and a stage of LVT swaps on the routed database, its
static drop is 0.28%, and it passes 22 of sign-off's checks (SIGNOFF
OPEN). Its detailed route runs on global-route guides kept off the SRAMs'
M4, which cut its router markers from 129 to 48 (run P14 against P19).
Its data slew (187 pins at SS), clock skew at the ports (60.3 ps), two
clock pins' slew (62.9 ps), one LVS short group at the pins of a level-1
bank, 48 router markers and 6 DRC markers (bends) are open. `make
signoff` from a clean checkout rebuilt the slice's earlier run P14 with
exactly its figures (run M1). A repair stage after the ECO halved the slew
misses but lost setup and hold (run P15), and moving late word gates up
the tree met the clock-pin slew but cost setup and routing (runs P16 and
P17); neither was kept.

The engine (run T43, the committed flow and RTL) stands its band masters
on the floors of the slices' pockets, so the top of the band strip runs
whole over them. Hung from the core's top edge, as up to run T39, they cut
the strip into four pieces, every band net between pieces crossed a stack
on M6 at the strip's height, and the overflow there moved threefold with
small changes of the netlist. With the masters on the floors, the keep-out
placed so that its two side windows are equally wide, and each broadcast
centre beside its stack on the keep-out's side, the first global route
overflows by 1,136 against 3,742, the detailed route leaves 482 markers
against 5,674 (4,608 s on twelve threads against 8,821 s on ten), and sign-off reads 499 router markers
against 5,899 (runs T43 and T36b, record `runs/t42_top_masters.rst`).
Its keep-out is empty and its band stands at 58.0%. Timing is not better:
setup is -525.2 ps at SS from the west broadcast centre, whose gated clock
comes late, and 270.6 ns of the -380 ns total lies on the liveness vector,
reached from the register port's write data; setup misses by -32.5 ps at
FF; hold is -132.6 ps at FF on scan paths in the broadcast stage above
`u_slice1`. Flat insertion is 618.3 ps (target 595), skew 257.4 ps, and
the port-register skew 107.7 ps. The ECO stage has not been run on the
engine: its repair and second full route did not fit a session, and an ECO
route that keeps the untouched wires did not end its incremental global
route in 70 minutes (record of T34). A register copy of the band reset
for each unit, with two other cycle-neutral RTL changes, passed the bench
and met setup on the engine's tree at placement, but its first placement
swapped the liveness vector and the master tables across the keep-out
(run T44, not committed): the units' arrangement still follows the first
placement. The engine's stages run on a fixed thread count, so a run
repeats. Sign-off's LVS of the engine does not fit this machine: with 40
GB of swap behind it, it reached 70.6 GB and was stopped, and under 40
and 44 GB limits it stopped on its own memory error (runs T35 and T36b).
Its macro check reads the band SRAMs in the slices' notches as overlaps,
because the kit has no overlap layer to describe a notched partition;
`scripts/check_floorplan.py` checks the macros against each slice's solid
area instead. The engine's static drop figure is set by the node at which
the analysis lumps each slice's current (record of T9's drop). Every open
item is in `signoff/pending`.

The RTL is frozen as it stands since commit 07d0ea3, with one later change
for a report. T34's setup report led with the error collector's take path
(-430 ps at SS), which ran from the round-robin pick to hold slots 360 um
away and back in one cycle; placing the collector's registers over their
slices was tried first (runs T27 and T27b). Commit f237a6c registers the
pick and reads the taken report out of its slot a cycle later, so every
output keeps its cycle; the bench, coverage and mutants pass on it, and
the take path has left the worst paths of the routed engine (run T36b). A
later RTL change needs a reason from a report, a review or a failing
test, given in its commit and in `runs/`.

## Targets

The targets are the specification's. Figures name the run that produced
them (records in `runs/`).

| Target                                   | Limit              | Measured            | Run |
|------------------------------------------|--------------------|---------------------|-----|
| Sustained lookup rate, one engine        | 3.99 per ns or more | 4.0 per ns          | bench test=workload (signoff bench) |
| Latency, request to result               | 14 cycles, fixed   | checked on every result | bench, every run |
| Setup and hold, flat, SS and FF          | met                | flat: -525.2 ps setup at SS (broadcast centre west of the keep-out; 270.6 ns of the total on the liveness vector from the register port's write data; no repair on routed wires), -32.5 ps at FF, -132.6 ps hold (FF, scan paths in a broadcast stage; -137.1 ps at SS); slice alone +22.1 ps setup, +6.9 ps hold | T43 with P19, P19 |
| H-tree tap arrivals                      | within 10 ps       | 2.9 ps at SS, 2.7 ps at FF, flat, extracted | T43 with P19 |
| Insertion delay                          | 595 ps or less     | 618.3 ps at SS, flat, at the master write register west of the keep-out (645.4 ps in T36b) | T43 with P19, T36b |
| Skew across the hierarchy                | 100 ps or less     | 257.4 ps at SS, 172.4 ps at FF, flat, SRAMs included (a slice's level-1 SRAM against band registers west of the keep-out) | T43 with P19 |
| Hold buffers                             | under 8% of cell area | slice 4.33%, engine 0.23% | P19, T43 |
| SLVT cells                               | 25% or less        | 0% at both levels   | P19, T43 |
| Static IR drop per rail                  | 3% (0.5% slice, 2.5% top) | slice 0.27% VDD, 0.28% VSS; engine 6.27% VDD, 7.52% VSS at the node that the analysis gives each slice's supply (2.42% VSS with the slices' current entering along their straps, a diagnostic run) | P19, T43, record of T9's drop |
| Slice utilization                        | 52%                | 51.0% (routed)      | P19 |
| Band utilization                         | 55%                | 58.0% (routed, within the floorplan check's 3 points) | T43 |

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
