"""usage: openroad -python -exit scripts/check_em.py [IR_FOLDER] --odb ROUTED_ODB [--self-test]"""

import argparse
import csv
import math
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tech_lef

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "strait_brf" / "scan"
IR_FOLDER = ROOT / "build" / "signoff" / "full" / "ir"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20
VIA_SEARCH_UM = 5.0
EDGES = ["west", "north", "east", "south"]

# A pad below this current counts as unread, and the pads' sum must match the
# load within the tolerance, which allows for the log's three digits of power.
PAD_FLOOR_MA = 0.01
LOAD_TOLERANCE = 0.02


class CheckError(Exception):
    pass


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


class Shapes:
    def __init__(self, dbu):
        self.bucket = BUCKET_UM * dbu
        self.rects = defaultdict(lambda: defaultdict(list))

    def add(self, layer, rect, owner=None, label=""):
        x0, y0, x1, y1 = rect
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.rects[layer][(bx, by)].append((rect, owner, label))

    def near(self, layer, box):
        x0, y0, x1, y1 = box
        found = set()
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                for rect, owner, _ in self.rects[layer].get((bx, by), []):
                    if rect[0] <= x1 and x0 <= rect[2] and rect[1] <= y1 and y0 <= rect[3]:
                        found.add((rect, owner))
        return found

    def meeting(self, layer, points, owner):
        """Shapes of one owner that the segment between the two points passes through."""
        box = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
               max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
        found = []
        for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                for shape in self.rects[layer].get((bx, by), []):
                    if shape[1] == owner and shape not in found and meets(shape[0], points):
                        found.append(shape)
        return found

    def at(self, layer, x, y, margin=0):
        found = []
        for rect, owner, label in self.rects[layer].get((x // self.bucket, y // self.bucket), []):
            x0, y0, x1, y1 = rect
            if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                found.append((rect, owner, label))
        return found


def meets(rect, points):
    (x0, y0), (x1, y1) = points
    start, end = 0.0, 1.0
    for step, room in ((x0 - x1, x0 - rect[0]), (x1 - x0, rect[2] - x0),
                       (y0 - y1, y0 - rect[1]), (y1 - y0, rect[3] - y0)):
        if step == 0:
            if room < 0:
                return False
        elif step < 0:
            start = max(start, room / step)
        else:
            end = min(end, room / step)
    return start <= end


def microns(rect, dbu):
    return "({:g}, {:g})-({:g}, {:g})".format(*(value / dbu for value in rect))


def supply_shapes(block, net):
    dbu = block.getDbUnitsPerMicron()
    shapes = Shapes(dbu)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                owner = "rail" if box.getWireShapeType() == "FOLLOWPIN" else "grid"
                shapes.add(box.getTechLayer().getName(), rect, owner, microns(rect, dbu))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = defaultdict(list)
            for part in via.getBoxes():
                rect = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                if part.getTechLayer().getType() == "CUT":
                    cuts[part.getTechLayer().getName()].append(rect)
                else:
                    shapes.add(part.getTechLayer().getName(), rect, "grid")
            for layer, rects in cuts.items():
                bounds = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                          max(rect[2] for rect in rects), max(rect[3] for rect in rects))
                shapes.add(layer, bounds, (box.getId(), len(rects)), f"{via.getName()}, {len(rects)} cuts")
    for iterm in net.getITerms():
        kind = "pad" if iterm.getInst().getMaster().isPad() else "pin"
        label = f"{iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})"
        for layer, rect in iterm.getGeometries():
            shapes.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), kind, label)
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.add(box.getTechLayer().getName(), rect, "pad", f"bond pad {microns(rect, dbu)}")
    return shapes


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pad_sources(block, net):
    # the bond pads that feed the net, with the die edge and the supply pad of each
    die = block.getDieArea()
    supply_pads = [inst for inst in block.getInsts() if inst.getMaster().isPad()
                   and inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
                   and any(iterm.getNet() == net for iterm in inst.getITerms())]
    sources = []
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                edge = min((x - die.xMin(), "west"), (die.xMax() - x, "east"),
                           (y - die.yMin(), "south"), (die.yMax() - y, "north"))[1]
                nearest = min(supply_pads, default=None, key=lambda inst: math.dist((x, y), centre(inst.getBBox())))
                sources.append({"rect": (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "edge": edge,
                                "layer": box.getTechLayer().getName(),
                                "pad": nearest.getName() if nearest else "no supply pad",
                                "amperes": 0.0, "segments": 0})
    return sources


def read_load(folder, net_name):
    """The net's load current in amperes, from the ir check's log and script."""
    log = Path(folder) / f"{net_name}.log"
    script = Path(folder) / f"{net_name}.tcl"
    for path in (log, script):
        if not path.is_file():
            raise CheckError(f"{path} not found, so the pad currents cannot be balanced against the load")
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", log.read_text(), re.M)
    volts = None
    with open(script) as stream:
        for line in stream:
            if match := re.match(r'set ::so::volts "([^"]+)"', line):
                volts = match.group(1)
                break
    try:
        watts, volts = float(power.group(1)), float(volts)
    except (AttributeError, TypeError, ValueError):
        raise CheckError(f"{log} or {script}: no total power or supply voltage")
    if watts <= 0 or volts <= 0:
        raise CheckError(f"{log}: {watts} W at {volts} V is no load")
    return watts / volts, watts, volts


def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: header is not '{','.join(HEADER)}'")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                rows.append((row[0].strip(), float(row[1]), float(row[2]),
                             row[3].strip(), float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


def drawn_width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def across(rect, points):
    (x0, y0), (x1, y1) = points
    if (x0 == x1) == (y0 == y1):
        return min(rect[2] - rect[0], rect[3] - rect[1])
    return rect[3] - rect[1] if y0 == y1 else rect[2] - rect[0]


def check_net(block, net_name, rows, layers, fraction, scale, listed=0.25):
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        raise CheckError(f"{net_name} is not a supply net of the database")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    tech = block.getDataBase().getTech()
    shapes = supply_shapes(block, net)
    pads = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isPad()]
    sources = pad_sources(block, net)
    worst = {}
    elements = {}
    over = []
    unmatched = []
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        points = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
        milliamps = abs(amperes) * scale * 1e3
        for source in sources:
            inside = [source["rect"][0] <= x <= source["rect"][2] and source["rect"][1] <= y <= source["rect"][3]
                      for x, y in points]
            if inside[0] != inside[1]:
                source["amperes"] += abs(amperes) * scale
                source["segments"] += 1
        outside = any(not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()) for x, y in points)
        at_pad = outside and any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
                                 for box in pads for x, y in points)
        for layer in (layer0, layer1):
            if tech.findLayer(layer) is None:
                raise CheckError(f"{net_name}: unknown layer {layer}")
        if layer0 == layer1:
            ends = [shapes.at(layer0, *point) for point in points]
            if not ends[0] or not ends[1]:
                unmatched.append(f"{layer0} ({x0}, {y0}) to ({x1}, {y1})")
                continue
            # The solver meshes a rail together with the cell pins on it, so a
            # rail's current runs between pin finger nodes on and beside the
            # rail. A segment that meets a rail is given the rail's drawn
            # width, not that of a finger. Any other segment that no single
            # shape holds (a tap into a cell pin) is given the narrower of the
            # widest shapes at its two ends.
            rails = shapes.meeting(layer0, points, "rail")
            both = [shape for shape in ends[0] if shape in ends[1]]
            if rails:
                widest = min(rails, key=lambda shape: drawn_width(shape[0]))
                width = drawn_width(widest[0])
                kinds = {"rail"} | {kind for end in ends for _, kind, _ in end if kind == "pad"}
            elif both:
                widest = max(both, key=lambda shape: across(shape[0], points))
                width = across(widest[0], points)
                kinds = {kind for _, kind, _ in both}
            else:
                widest = min((max(end, key=lambda shape: across(shape[0], points)) for end in ends),
                             key=lambda shape: across(shape[0], points))
                width = across(widest[0], points)
                kinds = {kind for end in ends for _, kind, _ in end}
            judged = [(layer0, milliamps / (width / dbu), "mA/um", f"{width / dbu:g} um of {widest[2]}")]
            if at_pad or "pad" in kinds:
                kind = "pad connection"
            elif outside:
                kind = "ring"
            elif "rail" in kinds:
                kind = "rail"
            elif kinds == {"pin"}:
                kind = "cell pin"
            else:
                kind = "wire"
        else:
            low, high = sorted((tech.findLayer(layer0).getRoutingLevel(), tech.findLayer(layer1).getRoutingLevel()))
            cut_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"
                          and layer.getUpperLayer() is not None and layer.getLowerLayer() is not None
                          and low <= layer.getLowerLayer().getRoutingLevel() < high]
            judged = []
            for cut in cut_layers:
                # The solver joins a via to the nearest nodes of its two
                # layers, which can lie beside it, so the via array nearest
                # to the segment within a few microns is taken.
                margin = round(VIA_SEARCH_UM * dbu)
                span = (min(points[0][0], points[1][0]) - margin, min(points[0][1], points[1][1]) - margin,
                        max(points[0][0], points[1][0]) + margin, max(points[0][1], points[1][1]) + margin)
                middle = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
                candidates = sorted((math.dist(middle, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)), owner)
                                    for rect, owner in shapes.near(cut, span))
                cuts = candidates[0][1][1] if candidates else 0
                if not cuts:
                    unmatched.append(f"{cut} at ({x0}, {y0})")
                    break
                judged.append((cut, milliamps / cuts, "mA/cut", f"via {candidates[0][1][0]}, {cuts} cuts"))
            kind = "pad connection" if at_pad else "ring" if outside else "via"
        for layer, density, unit, element in judged:
            if layer not in layers:
                raise CheckError(f"{net_name}: layer {layer} has no DCCURRENTDENSITY")
            limit = fraction * layers[layer]["dc_limit"]
            key = (kind, layer)
            entry = (density / limit, density, unit, limit, f"({x0}, {y0})")
            if key not in worst or entry[0] > worst[key][0]:
                worst[key] = entry
            if density >= listed * limit:
                share = density / layers[layer]["dc_limit"]
                known = elements.get((kind, layer, element))
                if known is None or share > known["share"]:
                    elements[(kind, layer, element)] = {
                        "share": share, "milliamps": milliamps, "density": density, "unit": unit,
                        "limit": limit, "dc_limit": layers[layer]["dc_limit"], "place": f"({x0}, {y0})"}
            if density > limit:
                over.append((entry[0], f"{net_name} {kind} on {layer} at ({x0}, {y0}): "
                                       f"{density:.4f} {unit}, limit {limit:.3f}"))
    return worst, over, unmatched, elements, sources


def report_margins(net_name, elements, fraction, listed):
    print(f"{net_name}: {len(elements)} supply wires, vias and pad connections at or above {listed:.0%} of "
          f"the limit ({listed * fraction:.2%} of DCCURRENTDENSITY, limit {fraction:.0%})")
    if not elements:
        return
    print(f"  {'kind':15} {'layer':10} {'current':>9} {'density':>8} {'unit':7} {'limit':>6} {'lef':>6} "
          f"{'of lef':>6} {'margin':>7}  place (um), element")
    for (kind, layer, element), item in sorted(elements.items(), key=lambda entry: -entry[1]["share"]):
        margin = 1 - item["density"] / item["limit"]
        print(f"  {kind:15} {layer:10} {item['milliamps']:7.4f}mA {item['density']:8.4f} {item['unit']:7} "
              f"{item['limit']:6.3f} {item['dc_limit']:6.3f} {item['share']:6.1%} {margin:7.1%}  "
              f"{item['place']}, {element}")


def check_pads(net_name, sources, load, dbu):
    amperes, watts, volts = load
    failures = []
    if not sources:
        failures.append(f"{net_name}: the net has no bond pad, so no pad current can be read")
    print(f"{net_name}: current per pad and edge, load {amperes * 1e3:.2f} mA ({watts:.3g} W at {volts:g} V)")
    print(f"  {'edge':6} {'pad':16} {'mA':>8} {'segments':>8}  bond pad (um)")
    edges = {edge: [0, 0.0] for edge in EDGES}
    for source in sorted(sources, key=lambda source: (EDGES.index(source["edge"]), source["rect"])):
        edges[source["edge"]][0] += 1
        edges[source["edge"]][1] += source["amperes"]
        print(f"  {source['edge']:6} {source['pad']:16} {source['amperes'] * 1e3:8.2f} {source['segments']:8}  "
              f"{microns(source['rect'], dbu)}")
        if source["amperes"] * 1e3 < PAD_FLOOR_MA:
            failures.append(f"{net_name} pad {source['pad']} ({source['edge']}): "
                            f"{source['amperes'] * 1e3:.3f} mA in {source['segments']} segments across "
                            f"its bond pad's edge, so its current cannot be read")
    print(f"  {'edge':6} {'pads':>4} {'mA':>8}")
    for edge, (count, total) in edges.items():
        print(f"  {edge:6} {count:4} {total * 1e3:8.2f}")
    total = sum(source["amperes"] for source in sources)
    print(f"  {'all':6} {len(sources):4} {total * 1e3:8.2f}")
    if sources and abs(total - amperes) > LOAD_TOLERANCE * amperes:
        failures.append(f"{net_name}: the pads carry {total * 1e3:.2f} mA, the load draws {amperes * 1e3:.2f} mA")
    return failures


def run(block, files, layers, fraction, scale, listed=0.25):
    failures = []
    for path in files:
        net_name = Path(path).name[:-len(".current.csv")]
        amperes, watts, volts = read_load(Path(path).parent, net_name)
        load = (amperes * scale, watts * scale, volts)
        worst, over, unmatched, elements, sources = check_net(block, net_name, read_currents(path), layers,
                                                              fraction, scale, listed)
        if unmatched:
            raise CheckError(f"{net_name}: {len(unmatched)} segments lie on no supply shape, "
                             f"such as {unmatched[0]}")
        print(f"{net_name}: {len(over)} segments above {fraction:.0%} of DCCURRENTDENSITY")
        print(f"  {'kind':15} {'layer':10} {'worst':>10} {'unit':7} {'limit':>7} {'use':>6}  place (um)")
        for (kind, layer), (ratio, density, unit, limit, place) in sorted(worst.items()):
            print(f"  {kind:15} {layer:10} {density:10.4f} {unit:7} {limit:7.3f} {ratio:6.0%}  {place}")
        report_margins(net_name, elements, fraction, listed)
        failures += check_pads(net_name, sources, load, block.getDbUnitsPerMicron())
        failures += [text for _, text in sorted(over, reverse=True)]
    return failures


def write_case(folder, net_name, rows, load_amperes, volts=1.2):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{net_name}.current.csv"
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(HEADER)
        writer.writerows(rows)
    (folder / f"{net_name}.log").write_text(f"Net              : {net_name}\n"
                                            f"Total power      : {load_amperes * volts:.6e} W\n")
    (folder / f"{net_name}.tcl").write_text(f'set ::so::volts "{volts:g}"\n')
    return path


def grid_rows(block, net_name, layers, fraction, share):
    # one rail, one strap and one via of the net at a share of their limits
    net = block.findNet(net_name)
    dbu = block.getDbUnitsPerMicron()
    rows = []
    wires = [box for wire in net.getSWires() for box in wire.getWires() if not box.isVia()]
    vias = [box for wire in net.getSWires() for box in wire.getWires() if box.isVia()]
    for box in sorted(wires, key=lambda box: (box.getTechLayer().getRoutingLevel(), box.getId()))[:1] + \
            sorted(wires, key=lambda box: (-box.getTechLayer().getRoutingLevel(), box.getId()))[:1]:
        layer = box.getTechLayer().getName()
        width = min(box.getDX(), box.getDY()) / dbu
        if box.getDX() >= box.getDY():
            y = (box.yMin() + box.yMax()) / 2 / dbu
            points = (box.xMin() / dbu, y, box.xMin() / dbu + width, y)
        else:
            x = (box.xMin() + box.xMax()) / 2 / dbu
            points = (x, box.yMin() / dbu, x, box.yMin() / dbu + width)
        amperes = share * fraction * layers[layer]["dc_limit"] * width / 1e3
        rows.append([layer, points[0], points[1], layer, points[2], points[3], amperes])
    if vias:
        box = min(vias, key=lambda box: box.getId())
        via = box.getTechVia() or box.getBlockVia()
        parts = via.getBoxes()
        cut = next(part.getTechLayer() for part in parts if part.getTechLayer().getType() == "CUT")
        cuts = sum(1 for part in parts if part.getTechLayer() == cut)
        x, y = (value / dbu for value in box.getViaXY())
        amperes = share * fraction * layers[cut.getName()]["dc_limit"] * cuts / 1e3
        rows.append([cut.getLowerLayer().getName(), x, y, cut.getUpperLayer().getName(), x, y, amperes])
    return rows


def rail_segments(block, net_name):
    """A tap from a rail into a pin finger that leaves it, and a segment between two fingers across the rail."""
    net = block.findNet(net_name)
    dbu = block.getDbUnitsPerMicron()
    rails = Shapes(dbu)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getWireShapeType() == "FOLLOWPIN":
                rails.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    found = {}
    fingers = defaultdict(list)
    for iterm in net.getITerms():
        if not iterm.getInst().getMaster().getType().startswith("CORE"):
            continue
        for layer, rect in iterm.getGeometries():
            finger = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for rail, _ in rails.near(layer.getName(), finger):
                if finger[2] - finger[0] >= drawn_width(rail) or rail[0] > finger[0] or finger[2] > rail[2]:
                    continue
                x = (finger[0] + finger[2]) // 2
                if finger[1] < rail[1] - 20:
                    side, off = "below", (finger[1] + rail[1]) // 2
                elif finger[3] > rail[3] + 20:
                    side, off = "above", (finger[3] + rail[3]) // 2
                else:
                    continue
                widths = (drawn_width(rail) / dbu, (finger[2] - finger[0]) / dbu)
                found.setdefault("tap", (layer.getName(), (x, (rail[1] + rail[3]) // 2), (x, off), *widths))
                other = "above" if side == "below" else "below"
                for x_other, off_other in fingers[(rail, other)]:
                    if abs(x_other - x) < dbu:
                        found.setdefault("crossing", (layer.getName(), (x, off), (x_other, off_other), *widths))
                fingers[(rail, side)].append((x, off))
            if len(found) == 2:
                return {name: (layer, tuple(v / dbu for v in first), tuple(v / dbu for v in second), *widths)
                        for name, (layer, first, second, *widths) in found.items()}
    return None


def pad_rows(block, net_name, milliamps):
    """A segment across each bond pad's inner edge, carrying the given current (None leaves it out)."""
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for source, current in zip(pad_sources(block, block.findNet(net_name)), milliamps):
        if current is None:
            continue
        x0, y0, x1, y1 = (value / dbu for value in source["rect"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        inner = {"west": (x1 + 1.5, y), "east": (x0 - 1.5, y), "south": (x, y1 + 1.5), "north": (x, y0 - 1.5)}
        rows.append([source["layer"], x, y, source["layer"], *inner[source["edge"]], current / 1e3])
    return rows


def self_test(block, layers, fraction):
    net_name = next((net.getName() for net in block.getNets() if net.getSigType() == "POWER" and net.getSWires()), None)
    if net_name is None:
        return "the database has no power net with a grid"
    with tempfile.TemporaryDirectory() as folder:
        return self_test_in(block, layers, fraction, net_name, Path(folder))


def self_test_in(block, layers, fraction, net_name, folder):
    pads = len(pad_sources(block, block.findNet(net_name)))
    if not pads:
        return f"{net_name} has no bond pad"
    feed = [10.0] * pads

    def case(name, rows, milliamps=feed, load=None):
        rows = rows + pad_rows(block, net_name, milliamps)
        if load is None:
            load = sum(current or 0.0 for current in milliamps) / 1e3
        return write_case(folder / name, net_name, rows, load)

    # grid elements against the limit and the listing
    good = case("good", grid_rows(block, net_name, layers, fraction, 0.8))
    found = run(block, [good], layers, fraction, 1.0)
    if found:
        return f"segments at 80% of the limit fail: {found[0]}"
    listed = check_net(block, net_name, read_currents(good), layers, fraction, 1.0, 0.25)[3]
    if len(listed) != 3:
        return f"segments at 80% of the limit gave {len(listed)} listed elements, not 3"
    middle = case("middle", grid_rows(block, net_name, layers, fraction, 0.5))
    listed = check_net(block, net_name, read_currents(middle), layers, fraction, 1.0, 0.25)[3]
    if len(listed) != 3:
        return f"segments at 50% of the limit gave {len(listed)} listed elements, not 3"
    low = case("low", grid_rows(block, net_name, layers, fraction, 0.2))
    listed = check_net(block, net_name, read_currents(low), layers, fraction, 1.0, 0.25)[3]
    if listed:
        return "segments at 20% of the limit were listed"
    bad = case("bad", grid_rows(block, net_name, layers, fraction, 1.2))
    found = run(block, [bad], layers, fraction, 1.0)
    if len(found) != 3:
        return f"segments at 120% of the limit gave {len(found)} findings, not 3"
    print(f"self-test: grid at 80% of the limit passes, at 120% fails: {found[0]}")

    # a rail's current through pin finger nodes, judged on the rail's width
    segments = rail_segments(block, net_name)
    if segments is None:
        return f"no pair of cell pin fingers leaves a rail of {net_name} on both sides"
    for name, (layer, first, second, rail_width, finger_width) in segments.items():
        limit = fraction * layers[layer]["dc_limit"]
        results = {}
        for share in (0.8, 1.2):
            amperes = share * limit * rail_width / 1e3
            results[share] = run(block, [case(f"{name}{share:g}", [[layer, *first, layer, *second, amperes]])],
                                 layers, fraction, 1.0)
        if results[0.8] or len(results[1.2]) != 1 or " rail on " not in results[1.2][0]:
            return (f"a rail {name} at 80% and 120% of the limit on the {rail_width:g} um rail gave "
                    f"{results[0.8] or 'no finding'} and {results[1.2] or 'no finding'}")
        print(f"self-test: a rail {name} from {first} to {second} at 80% of the limit on the {rail_width:g} um "
              f"rail passes (the {finger_width:g} um finger would read {0.8 * rail_width / finger_width:.0%}), "
              f"at 120% fails: {results[1.2][0]}")

    # pad currents
    found = run(block, [case("pads", [])], layers, fraction, 1.0)
    if found:
        return f"{pads} pads at 10 mA fail: {found[0]}"
    for name, what, milliamps, load in (
            ("zero", "a zero current", [0.0] + feed[1:], None),
            ("missing", "a missing current", [None] + feed[1:], None),
            ("unbalanced", "a load 10% above its sum", feed, 1.1 * sum(feed) / 1e3)):
        found = run(block, [case(name, [], milliamps, load)], layers, fraction, 1.0)
        if len(found) != 1:
            return f"a pad table with {what} gave {len(found)} findings, not 1"
        print(f"self-test: {pads} pads at 10 mA pass, a pad table with {what} fails: {found[0]}")
    (folder / "pads" / f"{net_name}.log").unlink()
    try:
        run(block, [folder / "pads" / f"{net_name}.current.csv"], layers, fraction, 1.0)
        return "currents without the ir check's log were read"
    except CheckError as error:
        print(f"self-test: without the log the check cannot run: {error}")

    broken = folder / "broken" / f"{net_name}.current.csv"
    broken.parent.mkdir()
    broken.write_text(good.read_text().replace(",", ";", 3))
    for other in (".log", ".tcl"):
        (broken.parent / f"{net_name}{other}").write_text((folder / "good" / f"{net_name}{other}").read_text())
    try:
        run(block, [broken], layers, fraction, 1.0)
    except CheckError as error:
        print(f"self-test: a malformed file is refused: {error}")
        return None
    return "a malformed file was read"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", nargs="?", default=IR_FOLDER, help="sign-off ir folder with NET.current.csv")
    parser.add_argument("--odb", default=RESULTS / "6_final.odb")
    parser.add_argument("--lef", default=tech_lef.TECH_LEF)
    parser.add_argument("--fraction", type=float, default=0.35)
    parser.add_argument("--scale", type=float, default=1.0, help="factor from the file's currents to the peak")
    parser.add_argument("--list", type=float, default=0.25, dest="listed",
                        help="list every element at or above this share of the limit")
    parser.add_argument("--text", type=Path, help="a copy of the report")
    parser.add_argument("--run", default="", help="run named in the report's first line")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.text:
        args.text.parent.mkdir(parents=True, exist_ok=True)
        sys.stdout = Tee(sys.stdout, open(args.text, "w"))
        print(f"Supply electromigration{', run ' + args.run if args.run else ''}, from {args.ir} on {args.odb}")
    try:
        layers = tech_lef.read_layers(args.lef)
        if not Path(args.odb).is_file():
            raise CheckError(f"database {args.odb} not found")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(args.odb))
        block = db.getChip().getBlock()
        if args.self_test:
            problem = self_test(block, layers, args.fraction)
            print(f"SELF-TEST {'FAIL: ' + problem if problem else 'PASS'}")
            return 1 if problem else 0
        files = sorted(Path(args.ir).glob("*.current.csv"))
        if not files:
            raise CheckError(f"no NET.current.csv in {args.ir}")
        failures = run(block, files, layers, args.fraction, args.scale, args.listed)
    except (CheckError, tech_lef.LefError, OSError) as error:
        print(f"electromigration: cannot run: {error}")
        return 2
    for failure in failures[:30]:
        print(f"  {failure}")
    if failures:
        print(f"EM FAIL: {len(failures)} findings")
        return 1
    print("EM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
