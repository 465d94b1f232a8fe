#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed database against floorplan and scan targets
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # Plain Python has no OpenDB: run again inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the region less keep-outs.
TARGETS = {
    "nhe_slice": {
        "utilization": (52.0, 3.0),
        "top_layer": "M5",
        "supply_layer": "M5",
        "chains": 8,
        "chain_spread": 2,
        "south": r"(req|res)_.*",
        "keepout": None,
        "srams": {"fakeram_256x128": (4, ("MY", "R0")), "fakeram_256x64": (2, ("MY",)),
                  "fakeram7_256x32": (2, ("R0",))},
    },
    "nhe_top": {
        "utilization": (55.0, 3.0),
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": 9,
        "chain_spread": 2,
        "south": r"(req|res)\d_.*",
        "keepout": (25.0, 25.0),
        "keepout_above": "u_slice1",
        "slices": 4,
        "srams": {"fakeram_256x128": (4, ("MY",)), "fakeram_256x64": (2, ("MY",)),
                  "fakeram7_256x32": (2, ("R0",))},
    },
}
LEGAL_ORIENTS = {"R0", "R180", "MX", "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SETTINGS = ["TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "EXTRA_LEFS", "MAX_ROUTING_LAYER", "PDN_TOP_LAYER",
            "PIN_LAYER", "SCAN_ENABLE_PORT", "SCAN_CHAINS", "SLICE_MASTER"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def flow_settings(level):
    command = ["make", "--no-print-directory", "-s", "-f", "mk/flow.mk", f"LEVEL={level}", "flow-settings"]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        return None, run.stderr.strip() or run.stdout.strip()
    values = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        return None, "make printed no value for " + " ".join(missing)
    return values, ""


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
parser.add_argument("--level", required=True, choices=sorted(TARGETS))
parser.add_argument("--floorplan", action="store_true",
                    help="judge a floorplan: cells may be unplaced and count in full toward utilization")
parser.add_argument("database")
arguments = parser.parse_args()
target = TARGETS[arguments.level]

if not os.path.isfile(arguments.database):
    check("inputs", False, f"no database {arguments.database}")
    finish()
settings, error = flow_settings(arguments.level)
if settings is None:
    check("inputs", False, f"flow settings of {arguments.level} unreadable: {error}")
    finish()
lefs = [settings["TECH_LEF"]] + (settings["CELL_LEFS"] + " " + settings["MACRO_LEFS"] + " "
                                  + settings["EXTRA_LEFS"]).split()
absent = [lef for lef in lefs if not os.path.isfile(lef)]
if absent:
    check("inputs", False, "missing LEF " + " ".join(absent))
    finish()

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    check("inputs", False, f"{arguments.database} holds no design")
    finish()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
check("inputs", True, f"{arguments.database}, top {block.getName()}, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def touches_edge(box, frame):
    return box[0] <= frame[0] or box[1] <= frame[1] or box[2] >= frame[2] or box[3] >= frame[3]


def placed_box(inst, box):
    # A master's box in the instance's place, for the orientations allowed
    master = inst.getMaster()
    left, bottom = box_of(inst.getBBox())[:2]
    xs = (box[0], box[2])
    ys = (box[1], box[3])
    if inst.getOrient() in ("MY", "R180"):
        xs = (master.getWidth() - box[2], master.getWidth() - box[0])
    if inst.getOrient() in ("MX", "R180"):
        ys = (master.getHeight() - box[3], master.getHeight() - box[1])
    return (left + xs[0], bottom + ys[0], left + xs[1], bottom + ys[1])


def wire_segments(net):
    # Centre lines of a routed net's wires, as (layer, box)
    if net.getWire() is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer() if layer is None or layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer is not None:
                yield layer.getName(), (min(last[0], point[0]), min(last[1], point[1]),
                                        max(last[0], point[0]) + 1, max(last[1], point[1]) + 1)
            last = point


def footprint(inst):
    # A slice is its abstract's solid rectangles (M1 obstructions), so its
    # notch stays free for the band.
    if inst.getMaster().getName() == settings["SLICE_MASTER"]:
        solids = [placed_box(inst, box_of(obstruction)) for obstruction in inst.getMaster().getObstructions()
                  if obstruction.getTechLayer() is not None and obstruction.getTechLayer().getName() == "M1"]
        if solids:
            return solids
    return [box_of(inst.getBBox())]


die_box = box_of(die)
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
slices = [inst for inst in macros if inst.getMaster().getName() == settings["SLICE_MASTER"]]
srams = [inst for inst in macros if inst not in slices]
blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]

# ---------------------------------------------------------------------------
# Placement and macro orientation
# ---------------------------------------------------------------------------

unplaced = [inst.getName() for inst in insts if not inst.isPlaced()
            and (inst.getMaster().isBlock() or not arguments.floorplan)]
waiting = [inst for inst in insts if not inst.isPlaced() and not inst.getMaster().isBlock()]
check("placed", not unplaced, f"{len(unplaced)} of {len(insts)} instances unplaced" +
      (f" ({', '.join(unplaced[:5])})" if unplaced else "") +
      (f", {len(waiting)} cells left to the placer" if arguments.floorplan else ""))

illegal = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in LEGAL_ORIENTS]
check("macro orientation", not illegal and bool(macros),
      f"{len(macros)} macros, all in R0/R180/MX/MY" if not illegal and macros
      else ("no macros found" if not macros else "; ".join(illegal)))

# SRAM orientations of the specification's sections 10.2 and 10.3, repeated
# over each master's instances from west to east, then south to north
wrong = []
for name, (count, orients) in target["srams"].items():
    members = sorted((inst for inst in srams if inst.getMaster().getName() == name),
                     key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    if len(members) != count:
        wrong.append(f"{len(members)} {name}, not {count}")
    for order, inst in enumerate(members):
        if inst.getOrient() != orients[order % len(orients)]:
            wrong.append(f"{inst.getName()} {inst.getOrient()}, not {orients[order % len(orients)]}")
wrong += [f"{inst.getName()} of {inst.getMaster().getName()} not expected" for inst in srams
          if inst.getMaster().getName() not in target["srams"]]
check("SRAM orientation", not wrong,
      f"{len(srams)} SRAMs as in the floorplan" if not wrong else "; ".join(wrong[:4]))

if arguments.level == "nhe_top":
    row = sorted(slices, key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in row]
    orientations = sorted({inst.getOrient() for inst in row})
    bottoms = sorted({inst.getBBox().yMin() / dbu for inst in row})
    check("slice row", names == [f"u_slice{index}" for index in range(target["slices"])]
          and len(orientations) == 1 and len(bottoms) == 1,
          f"west to east {' '.join(names)}, orientation {' '.join(orientations)}, bottom at "
          + " ".join(f"{bottom:.2f}" for bottom in bottoms) + " um")

# The kit has no overlap layer, so a slice's abstract can only be its full
# outline, and sign-off's macro check reads the band SRAMs in its notch as
# overlaps. Here a slice is its solid rectangles, and no macro may overlap
# another.
shapes = [(inst.getName(), footprint(inst)) for inst in macros]
clashes = [f"{first} and {second}" for index, (first, first_boxes) in enumerate(shapes)
           for second, second_boxes in shapes[index + 1:]
           if any(overlap(one, other) for one in first_boxes for other in second_boxes)]
check("macro overlap", bool(macros) and not clashes,
      f"{len(macros)} macros, none overlapping another's solid area" if not clashes
      else f"{len(clashes)} overlaps: " + "; ".join(clashes[:4]))

# ---------------------------------------------------------------------------
# Utilization per region
# ---------------------------------------------------------------------------

goal, margin = target["utilization"]

# Filler and decap fill the free sites after routing and are not counted.
insts = [inst for inst in insts if inst.getMaster().getType() != "CORE_SPACER"]
if arguments.level == "nhe_slice":
    # The notch is the blockage that reaches the outline.
    outside = [box for box in blockages if touches_edge(box, die_box)]
    region_area = area(die_box) - sum(area(box) for box in outside)
    used = sum(area(box_of(inst.getBBox())) if inst.isPlaced() else
               inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    region = "slice"
else:
    # The band is the core north of the slices plus the slices' notches
    # (their outline less the M1 obstructions of the abstract), less the
    # keep-out. Gaps between slices and the port strip are not band.
    if not slices:
        check("utilization", False, f"no instance of {settings['SLICE_MASTER']} found")
        finish()
    slice_top = max(box_of(inst.getBBox())[3] for inst in slices)
    strip = (core.xMin(), slice_top, core.xMax(), core.yMax())
    keepouts = [box for box in blockages if overlap(box, strip)]
    outlines = [box_of(inst.getBBox()) for inst in slices]
    solids = [box for inst in slices for box in footprint(inst)]
    region_area = area(strip) + sum(area(box) for box in outlines) - sum(area(box) for box in solids) \
        - sum(area(box) for box in keepouts)

    def band_share(box):
        return overlap(box, strip) + sum(overlap(box, outline) for outline in outlines) \
            - sum(overlap(box, solid) for solid in solids) - sum(overlap(box, keepout) for keepout in keepouts)

    used = sum(band_share(box_of(inst.getBBox())) if inst.isPlaced() else
               inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts if inst not in slices)
    region = "band"
utilization = 100.0 * used / region_area if region_area > 0 else 0.0
check("utilization", abs(utilization - goal) <= margin,
      f"{region} {utilization:.1f}% (target {goal:.0f}% +-{margin:.0f}), {used / dbu**2:.0f} of {region_area / dbu**2:.0f} um2")

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

if target["keepout"]:
    width, height = (to * dbu for to in target["keepout"])
    found = [box for box in blockages
             if abs((box[2] - box[0]) - width) <= dbu // 2 and abs((box[3] - box[1]) - height) <= dbu // 2]
    if not found:
        check("keep-out", False, f"no {target['keepout'][0]:.0f} x {target['keepout'][1]:.0f} um placement blockage")
    else:
        keepout = found[0]
        host = [inst for inst in slices if inst.getName() == target["keepout_above"]]
        solids = [box for inst in slices for box in footprint(inst)]
        above = bool(host) and host[0].getBBox().xMin() <= keepout[0] and keepout[2] <= host[0].getBBox().xMax()
        check("keep-out place", above and keepout[3] >= core.yMax()
              and not any(overlap(keepout, solid) for solid in solids),
              f"x {keepout[0] / dbu:.1f} to {keepout[2] / dbu:.1f} um, top at {keepout[3] / dbu:.1f} um, "
              f"{'over' if above else 'not over'} {target['keepout_above']}, core top {core.yMax() / dbu:.1f} um")
        layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer() is not None
                  and overlap(box_of(obstruction.getBBox()), keepout) == area(keepout)}
        wanted = LAYER_ORDER[:LAYER_ORDER.index(target["top_layer"]) + 1]
        check("keep-out layers", set(wanted) <= layers,
              "routing blocked on " + " ".join(sorted(layers)) + ("" if set(wanted) <= layers else
                                                                   "; missing " + " ".join(sorted(set(wanted) - layers))))
        inside = [inst.getName() for inst in insts
                  if any(overlap(box, keepout) for box in footprint(inst))]
        wires = set()
        for net in block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() not in wanted:
                        continue
                    if overlap(box_of(wire), keepout):
                        wires.add(net.getName())
            for layer, box in wire_segments(net):
                if layer in wanted and overlap(box, keepout):
                    wires.add(net.getName())
        check("keep-out empty", not inside and not wires,
              f"({keepout[0] / dbu:.1f}, {keepout[1] / dbu:.1f}) ({keepout[2] / dbu:.1f}, {keepout[3] / dbu:.1f}) um: "
              f"{len(inside)} cells, {len(wires)} nets on {wanted[0]}-{wanted[-1]}")

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

south = re.compile(target["south"])
wrong = []
pins = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box_of(pin.getBBox()) for pin in term.getBPins()]
    if not boxes:
        wrong.append(f"{term.getName()} has no pin")
        continue
    pins += 1
    box = boxes[0]
    side = "south" if box[1] <= die_box[1] else "north" if box[3] >= die_box[3] else "west" \
        if box[0] <= die_box[0] else "east" if box[2] >= die_box[2] else "inside"
    expected = "south" if south.fullmatch(term.getName()) else "north"
    if side != expected:
        wrong.append(f"{term.getName()} on {side}")
    elif arguments.level == "nhe_top" and expected == "south":
        index = int(re.match(r"(?:req|res)(\d)_", term.getName()).group(1))
        owner = [inst for inst in slices if inst.getName() == f"u_slice{index}"]
        if not owner or not (owner[0].getBBox().xMin() <= box[0] and box[2] <= owner[0].getBBox().xMax()):
            wrong.append(f"{term.getName()} not below u_slice{index}")
    elif arguments.level == "nhe_top" and term.getName() == "clk":
        center = (die_box[0] + die_box[2]) / 2
        if abs((box[0] + box[2]) / 2 - center) > 0.02 * (die_box[2] - die_box[0]):
            wrong.append(f"clk at {(box[0] + box[2]) / 2 / dbu:.1f} um, centre {center / dbu:.1f} um")
if arguments.level == "nhe_top" and block.findBTerm("clk") is None:
    wrong.append("no clk pin")
check("pin sides", not wrong and pins > 0,
      f"{pins} signal pins, requests and results south, the rest north" if not wrong and pins
      else "; ".join(wrong[:8]) + (f" and {len(wrong) - 8} more" if len(wrong) > 8 else ""))

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

check("routing layer setting", settings["MAX_ROUTING_LAYER"] == target["top_layer"],
      f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, target {target['top_layer']}")
check("supply layer setting", settings["PDN_TOP_LAYER"] == target["supply_layer"],
      f"PDN_TOP_LAYER {settings['PDN_TOP_LAYER']}, target {target['supply_layer']}")
ceiling = LAYER_ORDER.index(target["top_layer"])
high = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > ceiling:
                high.add(f"pin {term.getName()} on {layer.getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, box in wire_segments(net):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > ceiling:
            high.add(f"net {net.getName()} on {layer}")
            break
check("signal layers", not high, f"no signal pin or wire above {target['top_layer']}" if not high
      else "; ".join(sorted(high)[:6]))

routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
if not routed:
    print("NOTE unrouted: signal wires" + (" in the keep-out and" if target["keepout"] else "")
          + f" above {target['top_layer']}, and utilization with the clock tree and the hold repair, "
          "are judged on the routed database by make signoff")

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

if arguments.floorplan:
    print("NOTE scan: not judged on a floorplan, whose flops are swapped in the next stage")
    finish()

flops = [inst for inst in insts if inst.getMaster().getName().startswith(("DFF", "ASYNC_DFF", "SDF"))]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
# Scan enable nets: the port's and those behind its buffer tree
enable = block.findBTerm(settings["SCAN_ENABLE_PORT"])
enable_nets = set()
pending = [enable.getNet()] if enable is not None and enable.getNet() is not None else []
while pending:
    net = pending.pop()
    if net.getId() in enable_nets:
        continue
    enable_nets.add(net.getId())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            output = iterm.getInst().findITerm("Y")
            if output is not None and output.getNet() is not None:
                pending.append(output.getNet())
loose = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")
         and (inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getId() not in enable_nets)]
check("scan flops", bool(flops) and not plain and not loose,
      f"{len(flops)} flops, all scan twins with SE on {settings['SCAN_ENABLE_PORT']}" if flops and not plain and not loose
      else f"{len(plain)} without scan twin, {len(loose)} with SE elsewhere" + (f" ({(plain + loose)[0]})" if plain + loose else ""))

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# nhe_sync registers each bit in capture, then in q. The capture flop is
# the synchronizer's first stage.
FIRST_STAGE = re.compile(r"(?:^|\.)u_\w*sync\.capture\b")
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")
slice_ids = {inst.getId() for inst in slices}


def is_slice(inst):
    return inst is not None and inst.getId() in slice_ids


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_root(net):
    # Port behind buffers, inverters and clock gates
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        name = driver.getInst().getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A" if name.startswith(("BUF", "HB", "INV")) else None
        if pin is None:
            return None
        net = driver.getInst().findITerm(pin).getNet()
    return None


def clocked_from(net, source):
    # Whether a net is the source net or lies below it behind buffers, as a
    # lockup latch at a slice exit does once the band's local tree is built
    for _ in range(64):
        if net is None or source is None:
            return False
        if net.getId() == source.getId():
            return True
        driver = driver_of(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def scan_sinks(net):
    # Scan inputs fed by a net, through buffers: flop SI, lockup D, slice
    # scan_in and scan_out ports
    sinks, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks += [term for term in net.getBTerms() if SCAN_PORT.fullmatch(term.getName())
                  and term.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            name = inst.getMaster().getName()
            if pin == "SI" or pin == "D" and name.startswith("DLL") or is_slice(inst) and pin.startswith("scan_in"):
                sinks.append(iterm)
            elif name.startswith(("BUF", "HB")):
                pending.append(inst.findITerm("Y").getNet())
    return sinks


def walk(term):
    # One chain from its scan_in port: flops, partitions, lockups, faults
    found = {"flops": 0, "partitions": [], "lockups": 0, "ends": [], "root": None, "end": None, "fault": None}
    net, previous, seen = term.getNet(), None, set()
    while True:
        sinks = scan_sinks(net) if net is not None else []
        if len(sinks) != 1:
            found["fault"] = f"{len(sinks)} scan inputs after {previous.getName() if previous else term.getName()}"
            return found
        sink = sinks[0]
        if isinstance(sink, odb.dbBTerm):
            found["end"] = sink.getName()
            if previous is not None and previous.getMaster().getName().startswith("SDF"):
                found["ends"].append(previous.getName())
            return found
        inst = sink.getInst()
        if inst.getId() in seen:
            found["fault"] = f"loop at {inst.getName()}"
            return found
        seen.add(inst.getId())
        if is_slice(inst):
            index = SCAN_PORT.fullmatch(sink.getMTerm().getName()).group(2)
            if previous is None or not previous.getMaster().getName().startswith("DLL"):
                found["fault"] = f"no lockup latch before {inst.getName()}"
                return found
            found["partitions"].append(inst.getName())
            exit_pin = inst.findITerm(f"scan_out[{index}]")
            net, previous = exit_pin.getNet(), inst
            continue
        name = inst.getMaster().getName()
        if name.startswith("DLL"):
            found["lockups"] += 1
            if previous is not None and previous.getMaster().getName().startswith("SDF"):
                found["ends"].append(previous.getName())
            if is_slice(previous) and not clocked_from(inst.findITerm("CLK").getNet(),
                                                      previous.findITerm("clk").getNet()):
                found["fault"] = f"{inst.getName()} is not clocked from {previous.getName()}'s clk net"
                return found
            net = inst.findITerm("Q").getNet()
        else:
            found["flops"] += 1
            found["root"] = found["root"] or clock_root(inst.findITerm("CLK").getNet())
            net = inst.findITerm("QN").getNet()
        if is_slice(previous) and not name.startswith("DLL"):
            found["fault"] = f"no lockup latch after {previous.getName()}"
            return found
        previous = inst


stitched = int(settings["SCAN_CHAINS"] or 0)
if stitched == 0:
    print(f"NOTE chains: not judged, SCAN_CHAINS is unset; target {target['chains']}")
else:
    walks = {}
    for term in block.getBTerms():
        match = SCAN_PORT.fullmatch(term.getName())
        if match and match.group(1) == "in":
            walks[int(match.group(2))] = walk(term)
    outputs = sorted(int(SCAN_PORT.fullmatch(term.getName()).group(2)) for term in block.getBTerms()
                     if SCAN_PORT.fullmatch(term.getName()) and term.getName().startswith("scan_out"))
    faults = [f"chain {index}: {found['fault']}" for index, found in sorted(walks.items()) if found["fault"]]
    faults += [f"scan_in[{index}] ends at {found['end']}" for index, found in sorted(walks.items())
               if found["end"] and found["end"] != f"scan_out[{index}]"]
    complete = [index for index, found in walks.items() if found["end"] == f"scan_out[{index}]"]
    check("scan chains", not faults and len(complete) == target["chains"] == stitched
          and sorted(walks) == outputs == list(range(target["chains"])),
          f"{len(complete)} chains from scan_in[k] to scan_out[k], SCAN_CHAINS {stitched}, target {target['chains']}"
          + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # Every flop on exactly one chain
    on_chains = sum(walks[index]["flops"] for index in complete)
    check("scan coverage", on_chains == len(flops), f"{on_chains} of {len(flops)} flops on the chains")

    # Chains of one clock through the same partitions differ by at most
    # chain_spread flops.
    groups = {}
    for index in complete:
        groups.setdefault((walks[index]["root"], len(walks[index]["partitions"])), []).append(index)
    spreads = []
    for (root, partitions), members in sorted(groups.items(), key=lambda item: str(item[0])):
        lengths = [walks[index]["flops"] for index in members]
        spreads.append((max(lengths) - min(lengths), f"{root or 'no clock'}: {len(members)} chains of "
                        f"{min(lengths)} to {max(lengths)} flops" + (f" and {partitions} partitions" if partitions else "")))
    check("scan balance", bool(spreads) and all(spread <= target["chain_spread"] for spread, _ in spreads),
          ("; ".join(text for _, text in spreads) or "no complete chain") + f" (spread at most {target['chain_spread']})")

    # At the top, every chain of the slices' clock passes each slice in
    # order, with a lockup latch at each exit.
    if slices:
        order = [inst.getName() for inst in sorted(slices, key=lambda inst: inst.getBBox().xMin())]
        slice_root = clock_root(slices[0].findITerm("clk").getNet())
        wrong = [index for index in complete if walks[index]["root"] == slice_root
                 and walks[index]["partitions"] != order]
        latches = sum(walks[index]["lockups"] for index in complete)
        exits = sum(len(walks[index]["partitions"]) + 1 for index in complete)
        check("scan partitions", not wrong and latches == exits,
              f"{latches} lockup latches for {exits} partition exits, chains on {slice_root} pass "
              + " ".join(order) + (f"; chains {wrong} do not" if wrong else ""))

    # A chain leaves a partition from a flop that is no synchronizer's
    # first stage.
    ends = [name for index in complete for name in walks[index]["ends"]]
    bad = [name for name in ends if FIRST_STAGE.search(name)]
    stages = [inst.getName() for inst in flops if FIRST_STAGE.search(inst.getName())]
    check("scan chain ends", bool(ends) and not bad,
          f"{len(ends)} exits, none on the {len(stages)} synchronizer first stages" if not bad
          else "ends on " + ", ".join(bad[:4]))

finish()
