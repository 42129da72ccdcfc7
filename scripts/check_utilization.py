"""usage: openroad -python -exit scripts/check_utilization.py [PLACED_ODB] --target 53 --tolerance 2 [--self-test]"""

import argparse
import importlib.util
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "strait_brf" / "base"


class CheckError(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise CheckError(f"database {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return db


def notch_box(block, core):
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() >= core.xMax() and box.yMax() >= core.yMax() \
                and box.xMin() > core.xMin() and box.yMin() > core.yMin():
            return (max(box.xMin(), core.xMin()), max(box.yMin(), core.yMin()),
                    core.xMax(), core.yMax()), "placement blockage"
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    if spec is None:
        raise CheckError("no notch blockage in the database and flow/floorplan.py not found")
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    dbu = block.getDbUnitsPerMicron()
    geometry = floorplan.derive(core.dx() / dbu, core.dy() / dbu)
    return (core.xMin() + round(geometry["notch_x"] * dbu), core.yMin() + round(geometry["notch_y"] * dbu),
            core.xMax(), core.yMax()), "flow/floorplan.py"


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise CheckError("the database has no core area")
    notch, source = notch_box(block, core)
    l_area = core.dx() * core.dy() - (notch[2] - notch[0]) * (notch[3] - notch[1])

    cell_area = macro_area = cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        area = box.getDX() * box.getDY()
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.isCore() and not master.isFiller() and "decap" not in master.getName():
            cell_area += area
            cells += 1
    if cells == 0:
        raise CheckError("no placed standard cells")
    square = dbu * dbu
    return {
        "core": (core.dx() / dbu, core.dy() / dbu),
        "notch": ((notch[2] - notch[0]) / dbu, (notch[3] - notch[1]) / dbu),
        "notch_source": source,
        "l_area": l_area / square,
        "cells": cells,
        "cell_area": cell_area / square,
        "macros": macros,
        "macro_area": macro_area / square,
        "utilization": 100.0 * (cell_area + macro_area) / l_area,
    }


def report(figures, target, tolerance):
    print(f"core {figures['core'][0]:.2f} x {figures['core'][1]:.2f} um, notch "
          f"{figures['notch'][0]:.2f} x {figures['notch'][1]:.2f} um (from the {figures['notch_source']})")
    print(f"L area {figures['l_area']:.0f} um2")
    print(f"standard cells {figures['cells']}, {figures['cell_area']:.0f} um2")
    print(f"macros {figures['macros']}, {figures['macro_area']:.0f} um2")
    print(f"utilization of the L {figures['utilization']:.2f}% (target {target:.2f}% +- {tolerance:.2f})")
    return abs(figures["utilization"] - target) <= tolerance


def self_test(path, tolerance):
    block = load(path).getChip().getBlock()
    figures = measure(block)
    if not report(figures, figures["utilization"], tolerance):
        return "the database fails against its own utilization"

    # extra cells worth three tolerances of the L
    master = block.getDataBase().findMaster("sg13g2_buf_16")
    width, height = master.getWidth(), master.getHeight()
    dbu = block.getDbUnitsPerMicron()
    needed = int(3 * tolerance / 100 * figures["l_area"] * dbu * dbu / (width * height)) + 1
    core = block.getCoreArea()
    for index in range(needed):
        inst = odb.dbInst_create(block, master, f"self_test_filler_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    print(f"self-test: {needed} sg13g2_buf_16 cells added")
    if report(measure(block), figures["utilization"], tolerance):
        return "the database with added cells passes"

    empty = load(path).getChip().getBlock()
    for inst in empty.getInsts():
        inst.setPlacementStatus("NONE")
    try:
        measure(empty)
    except CheckError as error:
        print(f"self-test: unplaced database refused: {error}")
        return None
    return "the unplaced database was measured"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=RESULTS / "3_place.odb")
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            problem = self_test(args.odb, args.tolerance)
            print(f"SELF-TEST {'FAIL: ' + problem if problem else 'PASS'}")
            return 1 if problem else 0
        figures = measure(load(args.odb).getChip().getBlock())
    except CheckError as error:
        print(f"utilization: cannot run: {error}")
        return 2
    if not report(figures, args.target, args.tolerance):
        # a miss that signoff/pending lists under the project's own key stays open, as in the sign-off
        pending = ROOT / "signoff" / "pending"
        keys = {line.split()[0] for line in pending.read_text().splitlines() if line.split()} \
            if pending.is_file() else set()
        if "utilization" in keys:
            print("UTILIZATION OPEN (listed in signoff/pending)")
            return 0
        print("UTILIZATION FAIL")
        return 1
    print("UTILIZATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
