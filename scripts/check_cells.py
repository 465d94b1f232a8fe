#!/usr/bin/env python3
# ===========================================================================
# check_cells.py : hold-buffer area and SLVT share of a level
# ===========================================================================

import argparse
import collections
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # Plain Python has no OpenDB: run again inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

HOLD_AREA_PCT = 8.0
SLVT_PCT = 25.0

# repair_timing -hold names the buffers it inserts hold1, hold2 and so on.
HOLD_NAME = re.compile(r"hold\d+")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Count hold buffers and SLVT cells in a level's final database.")
parser.add_argument("--level", required=True, choices=["nhe_slice", "nhe_top"])
parser.add_argument("database", nargs="?", help="default: files.odb of the level's sign-off configuration")
arguments = parser.parse_args()

path = arguments.database
if path is None:
    try:
        with open(f"signoff/{arguments.level}.toml", "rb") as config:
            settings = tomllib.load(config)
        path = settings["files"]["odb"]
        for name, value in settings.get("vars", {}).items():
            path = path.replace(f"${name}", value)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        check("inputs", False, f"no files.odb in signoff/{arguments.level}.toml: {error}")
        finish()
if not os.path.isfile(path):
    check("inputs", False, f"no database {path}")
    finish()
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None or block.getName() != arguments.level:
    check("inputs", False, f"{path} holds {block.getName() if block else 'no design'}, not {arguments.level}")
    finish()

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES
         and not inst.getMaster().getType().startswith("ENDCAP")]
dbu = block.getDbUnitsPerMicron()


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2


cell_area = sum(area(inst) for inst in cells)
check("inputs", bool(cells), f"{path}, {len(cells)} standard cells, {cell_area:.0f} um2 (no taps, fill or macros)")
if not cells:
    finish()

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

holds = [inst for inst in cells if HOLD_NAME.fullmatch(inst.getName())]
masters = collections.Counter(inst.getMaster().getName() for inst in holds)
others = [name for name in masters if not name.startswith(("BUF", "HB"))]
hold_area = sum(area(inst) for inst in holds)
share = 100.0 * hold_area / cell_area
listing = ", ".join(f"{count} {name}" for name, count in masters.most_common(4))
if not holds:
    check("hold buffers", False, "no instance named hold<N>: hold repair did not run, or names its buffers otherwise")
elif others:
    check("hold buffers", False, f"hold<N> instances that are no buffer: {', '.join(others)}")
else:
    check("hold buffers", share < HOLD_AREA_PCT,
          f"{len(holds)} cells, {hold_area:.1f} um2, {share:.2f}% of standard-cell area (limit under {HOLD_AREA_PCT:.0f}%); {listing}")

# ---------------------------------------------------------------------------
# Threshold voltage
# ---------------------------------------------------------------------------

flavours = collections.Counter()
for inst in cells:
    suffix = re.search(r"_ASAP7_75t_(SL|SRAM|R|L)$", inst.getMaster().getName())
    flavours[suffix.group(1) if suffix else "unknown"] += 1
if flavours["unknown"]:
    unknown = next(inst.getMaster().getName() for inst in cells
                   if not re.search(r"_ASAP7_75t_(SL|SRAM|R|L)$", inst.getMaster().getName()))
    check("threshold voltage", False, f"{flavours['unknown']} cells of no known flavour ({unknown})")
else:
    slvt = 100.0 * flavours["SL"] / len(cells)
    check("SLVT share", slvt <= SLVT_PCT,
          f"{flavours['SL']} of {len(cells)} cells, {slvt:.2f}% (limit {SLVT_PCT:.0f}%); "
          f"RVT {flavours['R']}, LVT {flavours['L']}, SRAM {flavours['SRAM']}")

finish()
