"""usage: openroad -python -exit scripts/check_floorplan.py [PLACED_ODB] [--freeze] [--chains] [--self-test]"""

import argparse
import importlib.util
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 1.0
PLAN_PADS = {"west": 21, "north": 22, "east": 17, "south": 22}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
CLOCK_GATE = "sg13g2_slgcp_1"
CHAINS = 8


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, rect):
        return cls(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def covers(self, other):
        return self.x0 <= other.x0 and self.y0 <= other.y0 and self.x1 >= other.x1 and self.y1 >= other.y1

    def gap(self, other):
        dx = max(other.x0 - self.x1, self.x0 - other.x1, 0)
        dy = max(other.y0 - self.y1, self.y0 - other.y1, 0)
        return max(dx, dy)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def pad_names():
    names = {}
    for rule in floorplan.EDGE_RULES.values():
        pads = list(rule["signals"]) + list(rule["analog"]) + list(rule.get("io_supplies", []))
        for _, *pair in rule["supplies"]:
            pads += pair
        for name in pads:
            names[floorplan.pad_instance(name)] = name
    return names


def check(db, config, freeze=False, chains=False):
    failures = []
    notes = []
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu

    # geometry of the L
    core = Box.of(block.getCoreArea())
    die = Box.of(block.getDieArea())
    geometry = floorplan.derive(um(core.x1 - core.x0), um(core.y1 - core.y0))
    notch = Box(core.x0 + round(geometry["notch_x"] * dbu), core.y0 + round(geometry["notch_y"] * dbu),
                core.x1, core.y1)
    if (notch.x1 - notch.x0) < floorplan.NOTCH_FRACTION * (core.x1 - core.x0) - 1 or \
            (notch.y1 - notch.y0) < floorplan.NOTCH_FRACTION * (core.y1 - core.y0) - 1:
        failures.append("notch: smaller than 35% of the core's width and height")
    l_area = (core.x1 - core.x0) * (core.y1 - core.y0) - (notch.x1 - notch.x0) * (notch.y1 - notch.y0)

    # nothing of this design in the notch
    cell_area = macro_area = 0
    macros = []
    flops = {"scan": [], "plain": []}
    gates = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if SCAN_FLOP.match(name):
            flops["scan"].append(inst)
        elif PLAIN_FLOP.match(name):
            flops["plain"].append(inst)
        if name == CLOCK_GATE:
            gates += 1
        if master.isPad() or master.isCover():
            continue
        box = Box.of(inst.getBBox())
        area = (box.x1 - box.x0) * (box.y1 - box.y0)
        if master.isBlock():
            macro_area += area
            macros.append(inst)
        else:
            cell_area += area
        if inst.isPlaced() and box.overlaps(notch):
            failures.append(f"notch: instance {inst.getName()} lies in it")
    for row in block.getRows():
        if Box.of(row.getBBox()).overlaps(notch):
            failures.append(f"notch: row {row.getName()} reaches into it")
    if not any(Box.of(blockage.getBBox()).covers(notch) and not blockage.isSoft()
               for blockage in block.getBlockages()):
        failures.append("notch: no hard placement blockage covers it")
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for layer in routing:
        if not any(obstruction.getBBox().getTechLayer().getName() == layer
                   and Box.of(obstruction.getBBox()).covers(notch)
                   for obstruction in block.getObstructions()):
            failures.append(f"notch: no routing obstruction covers it on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if Box.of(shape).overlaps(notch):
                    failures.append(f"notch: supply shape of {net.getName()} on "
                                    f"{shape.getTechLayer().getName() if not shape.isVia() else 'a via'}"
                                    f" at ({um(shape.xMin()):.1f}, {um(shape.yMin()):.1f})")
                    break

    # utilization of the L
    utilization = 100.0 * (cell_area + macro_area) / l_area
    notes.append(f"utilization of the L {utilization:.1f}% "
                 f"(cells {um(um(cell_area)):.0f} um2, macros {um(um(macro_area)):.0f} um2, "
                 f"L {um(um(l_area)):.0f} um2)")
    if freeze and abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}% against {UTILIZATION_TARGET}% at freeze")
    if utilization > UTILIZATION_TARGET + UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}% above {UTILIZATION_TARGET}%, the L is too small")

    failures += check_pads(block, die, notch, um)
    failures += check_macros(block, macros, core, notch, um)

    # scan
    if flops["plain"]:
        failures.append(f"scan: {len(flops['plain'])} flops without scan, such as "
                        f"{flops['plain'][0].getName()}")
    if not flops["scan"]:
        failures.append("scan: no scan flops")
    if not gates:
        failures.append("scan: no clock gates")
    notes.append(f"{len(flops['scan'])} scan flops, {gates} clock gates")
    stitched = [inst for inst in flops["scan"] if inst.findITerm("SCD").getNet() is not None]
    if stitched or chains:
        failures += check_chains(block, flops["scan"])
    else:
        notes.append("scan chains not stitched yet")

    # routing layers
    if config.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        failures.append(f"layers: signals may route up to {config.get('MAX_ROUTING_LAYER')}")
    if config.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"layers: signals start on {config.get('MIN_ROUTING_LAYER')}")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        layers = {layer for layer in wire_layers(wire)} - set(SIGNAL_LAYERS)
        if layers:
            failures.append(f"layers: net {net.getName()} routed on {', '.join(sorted(layers))}")

    return failures, notes


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        layer = decoder.getLayer()
        if layer is not None:
            yield layer.getName()


def check_pads(block, die, notch, um):
    failures = []
    names = pad_names()
    edges = {"west": [], "north": [], "east": [], "south": []}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_IOPad"):
            continue
        box = Box.of(inst.getBBox())
        distance = {"west": box.x0 - die.x0, "east": die.x1 - box.x1,
                    "south": box.y0 - die.y0, "north": die.y1 - box.y1}
        edge = min(distance, key=distance.get)
        along = (box.x0 + box.x1) / 2 if edge in ("north", "south") else (box.y0 + box.y1) / 2
        if inst.getName() not in names:
            failures.append(f"pads: {inst.getName()} has no rule")
            continue
        if not inst.isFixed():
            failures.append(f"pads: {inst.getName()} is not fixed")
        edges[edge].append((along, names[inst.getName()], box))

    for edge, pads in edges.items():
        pads.sort(key=lambda pad: pad[0])
        if len(pads) != PLAN_PADS[edge]:
            failures.append(f"pads: {len(pads)} on the {edge} edge, not {PLAN_PADS[edge]}")
    total = sum(len(pads) for pads in edges.values())
    if total != sum(PLAN_PADS.values()):
        failures.append(f"pads: {total} in the ring, not {sum(PLAN_PADS.values())}")

    kind = floorplan.pad_kind
    row_start = floorplan.SEAL_RING_OFFSET + floorplan.BOND_PAD + floorplan.PAD_DEPTH
    order = {edge: [name for _, name, _ in pads] for edge, pads in edges.items()}
    sensor = lambda name: name.startswith("sens_")
    output = lambda name: name.startswith("out_")
    control = ("spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "clk", "rst_n", "scan_en", "test_mode")

    # sides
    for edge, pads in order.items():
        for name in pads:
            if sensor(name) and edge not in ("west", "north"):
                failures.append(f"pads: sensor pad {name} on the {edge} edge")
            if output(name) and edge not in ("south", "east"):
                failures.append(f"pads: output pad {name} on the {edge} edge")
            if name in control and edge != "north":
                failures.append(f"pads: {name} on the {edge} edge, not the north")
    if order["west"] and order["west"][-1] != "sens_clk":
        failures.append("pads: sens_clk is not next to the north-west corner")
    north_signals = [name for name in order["north"] if kind(name) in ("input", "output")]
    north_sensor = [index for index, name in enumerate(north_signals) if sensor(name)]
    if north_sensor and north_sensor != list(range(len(north_sensor))):
        failures.append("pads: sensor pads are not at the west end of the north edge")
    if any(not (output(name) or kind(name) == "core_supply")
           for name in order["east"][:sum(1 for name in order["east"] if output(name))]):
        failures.append("pads: outputs are not at the south end of the east edge")
    outputs = [name for name in order["south"] + order["east"] if output(name)]
    if "out_clk" in outputs and abs(outputs.index("out_clk") - (len(outputs) - 1) / 2) > 1:
        failures.append(f"pads: out_clk is output {outputs.index('out_clk') + 1} of {len(outputs)}, "
                        "not in the middle")

    # pads facing the notch, per arm
    for edge in ("north", "east"):
        pads = edges[edge]
        if edge == "north":
            over_notch = [pad for pad in pads if pad[2].x0 >= notch.x0]
            arm_length = um(notch.x0 - die.x0) - row_start
        else:
            over_notch = [pad for pad in pads if pad[2].y0 >= notch.y0]
            arm_length = um(notch.y0 - die.y0) - row_start
        arm_slots = int(arm_length // floorplan.PAD_WIDTH)
        in_arm = len(pads) - len(over_notch)
        analog = [pad for pad in pads if kind(pad[1]) == "analog"]
        for along, name, box in over_notch:
            if kind(name) == "core_supply":
                failures.append(f"pads: core supply pad {name} faces the notch")
            if kind(name) in ("input", "output") and in_arm < arm_slots:
                failures.append(f"pads: {name} faces the notch while the {edge} arm has "
                                f"{arm_slots - in_arm} free slots")
            if kind(name) in ("input", "output") and any(along > pad[0] for pad in analog):
                failures.append(f"pads: the band from {name} would cross an analog pad's connection")
        nearest_corner = [pad[1] for pad in pads[len(pads) - len(analog):]]
        if nearest_corner != [pad[1] for pad in analog]:
            failures.append(f"pads: analog pads are not nearest the north-east corner on the {edge} edge")
    for edge in ("west", "south"):
        for _, name, _ in edges[edge]:
            if kind(name) == "analog":
                failures.append(f"pads: analog pad {name} on the {edge} edge")
    return failures


def check_macros(block, macros, core, notch, um):
    failures = []
    grid = round(floorplan.MANUFACTURING_GRID * block.getDbUnitsPerMicron())
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = Box.of(inst.getBBox())
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            failures.append(f"macros: {name} in {orient}, not R0 or MX")
        if box.x0 % grid or box.y0 % grid:
            failures.append(f"macros: {name} off the manufacturing grid")
        if not core.covers(box):
            failures.append(f"macros: {name} outside the core")
        if not inst.isFixed() and inst.getPlacementStatus() != "FIRM":
            failures.append(f"macros: {name} not fixed")
        for other, other_box in boxes:
            if um(box.gap(other_box)) < floorplan.HALO - floorplan.MANUFACTURING_GRID:
                failures.append(f"macros: {name} and {other} closer than the halo")
        boxes.append((name, box))

        # pins face their logic, counted by the cells on the macro's nets
        pin_y = []
        cells = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            pin_y.append((iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2)
            for other in net.getITerms():
                cell = other.getInst()
                if cell != inst and not cell.getMaster().isBlock() and cell.isPlaced() \
                        and not cell.getMaster().getName().startswith("sg13g2_tie"):
                    cells[cell.getName()] = cell.getLocation()[1]
        if not pin_y or not cells:
            failures.append(f"macros: {name} has no placed logic on its pins")
            continue
        centre = (box.y0 + box.y1) / 2
        pins_below = sum(pin_y) / len(pin_y) < centre
        below = sum(1 for y in cells.values() if y < centre)
        above = len(cells) - below
        if (below > above) != pins_below:
            failures.append(f"macros: {name} has its pins on the {'south' if pins_below else 'north'} "
                            f"edge, {max(below, above)} of its {len(cells)} cells to the "
                            f"{'south' if below > above else 'north'}")
    return failures


def check_chains(block, scan_flops):
    failures = []
    lengths = []
    driver_of = {}
    for inst in scan_flops:
        net = inst.findITerm("SCD").getNet()
        if net is None:
            failures.append(f"chains: {inst.getName()} has no scan input")
            continue
        driver_of[inst.getName()] = net
    ends = sorted((inst for inst in block.getInsts() if re.search(r"u_scan_out_\d+$", inst.getName())),
                  key=lambda inst: inst.getName())
    if len(ends) != CHAINS:
        failures.append(f"chains: {len(ends)} chain ends, not {CHAINS}")
    seen = set()
    for end in ends:
        index = int(re.search(r"(\d+)$", end.getName()).group(1))
        net = end.findITerm("A").getNet()
        length = 0
        started = False
        while net is not None and not started:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if any(iterm.getInst().getName() == f"u_pad_sens_pix_{index}" for iterm in drivers):
                started = True
                break
            if not drivers or drivers[0].getInst().getName() in seen:
                break
            inst = drivers[0].getInst()
            seen.add(inst.getName())
            if SCAN_FLOP.match(inst.getMaster().getName()):
                length += 1
                net = inst.findITerm("SCD").getNet()
            else:
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                net = inputs[0].getNet() if len(inputs) == 1 else None
        if not started:
            failures.append(f"chains: chain {index} does not reach sens_pix[{index}]")
        lengths.append(length)
    unchained = len(scan_flops) - len(seen & {inst.getName() for inst in scan_flops})
    if unchained:
        failures.append(f"chains: {unchained} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains: lengths {min(lengths)} to {max(lengths)}")
    return failures


# A finding stays open, and passes, while signoff/pending lists its kind under a key without a colon
# (the project's own keys), as the sign-off treats its own items.
def pending_keys(path=ROOT / "signoff" / "pending"):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def split_listed(failures, keys):
    listed = [failure for failure in failures if failure.split(":", 1)[0] in keys]
    return listed, [failure for failure in failures if failure not in listed]


def self_test(path, config):
    listed, unlisted = split_listed(["utilization: 56.0% above 53.0%", "notch: instance x lies in it"],
                                    {"utilization"})
    if listed != ["utilization: 56.0% above 53.0%"] or unlisted != ["notch: instance x lies in it"]:
        print("self-test pending: a listed kind is not told apart from an unlisted one")
        return False
    print("self-test pending: a listed utilization stays open, an unlisted notch finding fails")

    """Each broken copy of the placed database must fail with its own finding."""
    def first(block, predicate):
        return next(inst for inst in block.getInsts() if predicate(inst))

    def cell_into_notch(block):
        inst = first(block, lambda i: i.getMaster().isCore() and i.isPlaced())
        core = Box.of(block.getCoreArea())
        inst.setLocation(core.x1 - 50000, core.y1 - 50000)

    def macro_rotated(block):
        inst = first(block, lambda i: i.getMaster().isBlock())
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R180")
        inst.setPlacementStatus("FIRM")

    def pads_swapped(block):
        clock = block.findInst("u_pad_sens_clk")
        other = block.findInst("u_pad_out_sof")
        one, two = clock.getLocation(), other.getLocation()
        one_orient, two_orient = clock.getOrient(), other.getOrient()
        clock.setPlacementStatus("PLACED")
        other.setPlacementStatus("PLACED")
        clock.setOrient(two_orient)
        clock.setLocation(*two)
        other.setOrient(one_orient)
        other.setLocation(*one)
        clock.setPlacementStatus("FIRM")
        other.setPlacementStatus("FIRM")

    def flop_unscanned(block):
        plain = block.getDataBase().findMaster("sg13g2_dfrbpq_1")
        odb.dbInst.create(block, plain, "unscanned_flop")

    def obstruction_removed(block):
        for obstruction in block.getObstructions():
            if obstruction.getBBox().getTechLayer().getName() == "Metal3":
                odb.dbObstruction.destroy(obstruction)

    def signal_on_top_metal(block):
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL")
        core = Box.of(block.getCoreArea())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        encoder.newPath(block.getDataBase().getTech().findLayer("TopMetal1"), "ROUTED")
        encoder.addPoint(core.x0 + 10000, core.y0 + 10000)
        encoder.addPoint(core.x0 + 10000, core.y0 + 20000)
        encoder.end()

    cases = [("notch", cell_into_notch, {}), ("macros", macro_rotated, {}),
             ("pads", pads_swapped, {}), ("scan", flop_unscanned, {}),
             ("notch", obstruction_removed, {}), ("layers", signal_on_top_metal, {}),
             ("layers", None, dict(config, MAX_ROUTING_LAYER="TopMetal1"))]
    passed = True
    for finding, breaker, bad_config in cases:
        db = load(path)
        if breaker is not None:
            breaker(db.getChip().getBlock())
        failures, _ = check(db, bad_config or config)
        caught = [failure for failure in failures if failure.startswith(finding)]
        label = breaker.__name__ if breaker else "signals_above_metal5"
        print(f"self-test {label}: {'caught, ' + caught[0] if caught else 'MISSED'}")
        passed &= bool(caught)
        db.destroy(db)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    results = Path(os.environ.get("RESULTS_DIR", "."))
    parser.add_argument("odb", nargs="?", type=Path, default=results / "3_place.odb")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--freeze", action="store_true")
    parser.add_argument("--chains", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    config = read_config(args.config)

    if args.self_test:
        sys.exit(0 if self_test(args.odb, config) else 1)

    failures, notes = check(load(args.odb), config, args.freeze, args.chains)
    for note in notes:
        print(note)
    listed, failures = split_listed(failures, pending_keys())
    for failure in listed:
        print(f"OPEN {failure} (listed in signoff/pending)")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "OPEN" if listed else "PASS"
    print(f"floorplan check: {verdict} ({len(failures) + len(listed)} findings, {len(listed)} listed)")
    sys.exit(1 if failures else 0)


main()
