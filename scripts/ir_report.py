"""usage: python3 scripts/ir_report.py SIGNOFF_FOLDER --def FINAL_DEF --text OUT.txt --picture OUT.png [--run NAME] [--self-test]"""

import argparse
import csv
import json
import re
import sys
import tempfile
from pathlib import Path

import numpy as np

SUPPLY_V = 1.2
PEAK_SCALE = 1.25
LIMIT_PCT = 2.0
RAILS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
MAP_CELL_UM = 20.0
COLOURS = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6",
           "#61fc6c", "#a4fc3b", "#d1e834", "#f3c63a", "#fe9b2d", "#f36315"]
OVER_COLOUR = "#ff00ff"


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


def read_outline(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    dbu = None
    die = None
    rows = []
    pads = {}
    blockages = []
    section = None
    pad_line = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_IOPad\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                dbu = number(line.split()[3], path)
            elif word == "DIEAREA":
                values = [number(value, path) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif word == "ROW":
                fields = line.split()
                x, y, count, step = (number(fields[index], path) for index in (3, 4, 7, 11))
                rows.append((x, y, x + count * step))
            elif word in ("COMPONENTS", "BLOCKAGES"):
                section = word
            elif word == "END":
                if section == "BLOCKAGES":
                    break
                section = None
            elif word in ("NETS", "SPECIALNETS"):
                break
            elif section == "COMPONENTS":
                match = pad_line.match(line)
                if match:
                    pads[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                values = [number(value, path) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append(tuple(values[:4]))
    if dbu is None or die is None or not rows or not pads:
        raise InputError(f"{path}: no UNITS, DIEAREA, ROW or pad component found")

    row_height = min(y for _, y, _ in rows if y > min(y for _, y, _ in rows)) - min(y for _, y, _ in rows)
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(end for _, _, end in rows), max(y for _, y, _ in rows) + row_height)
    notch = [box for box in blockages if abs(box[2] - core[2]) < 1 and abs(box[3] - core[3]) < 1]
    if not notch:
        raise InputError(f"{path}: no placement blockage at the core's north-east corner (the notch)")

    def microns(box):
        return tuple(value / dbu for value in box)

    return {
        "dbu": dbu,
        "die": microns(die),
        "core": microns(core),
        "notch": microns(notch[0]),
        "pads": {name: (cell, x / dbu, y / dbu) for name, (cell, x, y) in pads.items()},
    }


def read_log(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    found = {}
    for key, label in (("power_w", "Total power"), ("rail_v", "Supply voltage"), ("worst_v", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        found[key] = number(match.group(1).rstrip("VW"), path)
    return found


def read_script(path, dbu):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and watts and sources):
        raise InputError(f"{path}: no volts, watts or sources line")
    pairs = re.findall(r'"([^"]*)"', watts.group(1))
    if not pairs or len(pairs) % 2:
        raise InputError(f"{path}: the watts list does not pair up")
    power = {re.sub(r"\\(.)", r"\1", pairs[index]): number(pairs[index + 1], path)
             for index in range(0, len(pairs), 2)}
    boxes = []
    for layer, corners in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', sources.group(1)):
        x0, y0, x1, y1 = (number(value, path) / dbu for value in re.findall(r"-?\d+", corners))
        boxes.append((layer, (x0, y0, x1, y1)))
    if not boxes:
        raise InputError(f"{path}: no source shape")
    return number(volts.group(1), path), power, boxes


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise InputError(f"{path}: unexpected header")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != 6:
                raise InputError(f"{where}: {len(row)} fields")
            names.append(row[0].replace("\\", ""))
            xs.append(number(row[3], where))
            ys.append(number(row[4], where))
            volts.append(number(row[5], where))
    if not names:
        raise InputError(f"{path}: no rows")
    return names, np.array(xs), np.array(ys), np.array(volts)


def pad_currents(path, boxes):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    totals = [0.0] * len(boxes)
    segments = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            raise InputError(f"{path}: unexpected header")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != 7:
                raise InputError(f"{where}: {len(row)} fields")
            segments += 1
            x0, y0, x1, y1 = (number(row[index], where) for index in (1, 2, 4, 5))
            for index, (_, (bx0, by0, bx1, by1)) in enumerate(boxes):
                first = bx0 <= x0 <= bx1 and by0 <= y0 <= by1
                second = bx0 <= x1 <= bx1 and by0 <= y1 <= by1
                if first != second:
                    totals[index] += number(row[6], where)
    if not segments:
        raise InputError(f"{path}: no rows")
    return totals


def drop_items(report_path):
    if not report_path.is_file():
        raise InputError(f"{report_path}: missing")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["ir"]
        power_mw = report["figures"]["power_mw"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{report_path}: no ir check or power figure ({error})")
    items = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            items[match.group(1)] = float(value.group(1))
    return items, check.get("notes", []), power_mw


def regions(outline):
    cx0, cy0, cx1, cy1 = outline["core"]
    nx0, ny0, _, _ = outline["notch"]
    middle = (cx0 + cx1) / 2
    return [
        (f"west half, x < {middle:.1f}", lambda x, y: x < middle),
        (f"east half, x >= {middle:.1f}", lambda x, y: x >= middle),
        (f"  arm beside the notch, x >= {nx0:.1f}, y < {ny0:.1f}", lambda x, y: (x >= nx0) & (y < ny0)),
        (f"north arm, y >= {ny0:.1f}", lambda x, y: y >= ny0),
    ]


def inside_l(outline, x, y):
    cx0, cy0, cx1, cy1 = outline["core"]
    nx0, ny0, _, _ = outline["notch"]
    return (x >= cx0) & (x <= cx1) & (y >= cy0) & (y <= cy1) & ~((x > nx0) & (y > ny0))


def nearest_pad(outline, cell, x, y):
    best = None
    for name, (master, px, py) in outline["pads"].items():
        if master != cell:
            continue
        distance = ((px - x) ** 2 + (py - y) ** 2) ** 0.5
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


def analyse(folder, outline):
    ir = folder / "ir"
    items, notes, power_mw = drop_items(folder / "report.json")
    rails = {}
    for rail, cell in RAILS.items():
        log = read_log(ir / f"{rail}.log")
        volts, power, boxes = read_script(ir / f"{rail}.tcl", outline["dbu"])
        names, x, y, voltage = read_voltages(ir / f"{rail}.voltage.csv")
        drop = np.abs(voltage - log["rail_v"])
        core = inside_l(outline, x, y)
        if not core.any():
            raise InputError(f"{ir / rail}.voltage.csv: no pin inside the core")

        worst = int(np.argmax(np.where(core, drop, -1.0)))
        worst_pct = 100 * drop[worst] / volts
        if abs(drop[worst] - log["worst_v"]) > 0.01 * log["worst_v"]:
            raise InputError(f"{rail}: worst drop {drop[worst] * 1e3:.2f} mV in the csv, "
                             f"{log['worst_v'] * 1e3:.2f} mV in the log")
        if rail not in items:
            raise InputError(f"report.json: no ir item drop/{rail}")
        if abs(items[rail] - worst_pct) > 0.01:
            raise InputError(f"{rail}: worst drop {worst_pct:.4f} % in the csv, {items[rail]} % in report.json")

        load_w = sum(power.values())
        if abs(load_w - log["power_w"]) > 0.02 * log["power_w"]:
            raise InputError(f"{rail}: instance power adds to {load_w * 1e3:.1f} mW, the log gives "
                             f"{log['power_w'] * 1e3:.1f} mW")
        currents = pad_currents(ir / f"{rail}.current.csv", boxes)
        if abs(sum(currents) - load_w / volts) > 0.02 * load_w / volts:
            raise InputError(f"{rail}: pad currents add to {sum(currents) * 1e3:.1f} mA, "
                             f"the load draws {load_w / volts * 1e3:.1f} mA")
        pads = []
        for (_, (bx0, by0, bx1, by1)), current in zip(boxes, currents):
            found = nearest_pad(outline, cell, (bx0 + bx1) / 2, (by0 + by1) / 2)
            if found is None or found[1] > 400:
                raise InputError(f"{rail}: no {cell} pad near the source at ({bx0:.1f}, {by0:.1f})")
            pads.append((found[0], (bx0, by0, bx1, by1), current))

        watts = np.zeros(len(names))
        seen = set()
        for index, name in enumerate(names):
            if name in power and name not in seen:
                watts[index] = power[name]
                seen.add(name)
        if abs(watts.sum() - load_w) > 0.01 * load_w:
            raise InputError(f"{rail}: {watts.sum() * 1e3:.1f} of {load_w * 1e3:.1f} mW fall on pins in the voltage file")
        rails[rail] = {
            "volts": volts, "x": x, "y": y, "drop": drop, "core": core, "names": names,
            "watts": watts, "worst": worst, "worst_pct": worst_pct, "pads": pads, "load_w": load_w,
        }
    return rails, notes, power_mw


def parts_of_l(outline, x, y):
    nx0, ny0, _, _ = outline["notch"]
    middle = (outline["core"][0] + outline["core"][2]) / 2
    north = y >= ny0
    beside = ~north & (x >= nx0)
    return {"north arm": north, "east half, arm beside the notch": beside,
            "east half, south arm": ~north & ~beside & (x >= middle), "west half, south arm": ~north & (x < middle)}


def region_of(outline, x, y):
    nx0, ny0, _, _ = outline["notch"]
    middle = (outline["core"][0] + outline["core"][2]) / 2
    if y >= ny0:
        return "north arm"
    if x >= nx0:
        return "east half, arm beside the notch"
    return "east half, south arm" if x >= middle else "west half, south arm"


def write_text(path, rails, outline, notes, power_mw, run, folder):
    nx0, ny0, _, _ = outline["notch"]
    lines = [f"Static IR drop, run {run}" if run else "Static IR drop",
             f"from {folder}/ir and report.json, supply {SUPPLY_V} V, "
             f"limit {LIMIT_PCT}% at {PEAK_SCALE} x the peak workload's power",
             f"peak workload: {power_mw:.1f} mW in the sign-off power check, "
             f"{rails['VDD']['load_w'] * 1e3:.1f} mW of it drawn by the core from VDD and VSS",
             "",
             f"{'rail':6}{'worst mV':>10}{'% at peak':>11}{'% at 1.25x':>12}{'limit %':>9}  verdict  worst at"]
    for rail, data in rails.items():
        index = data["worst"]
        scaled = data["worst_pct"] * PEAK_SCALE
        verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
        where = (f"{data['names'][index]} ({data['x'][index]:.1f}, {data['y'][index]:.1f}), "
                 f"{region_of(outline, data['x'][index], data['y'][index])}")
        lines.append(f"{rail:6}{data['drop'][index] * 1e3:10.2f}{data['worst_pct']:11.3f}{scaled:12.3f}"
                     f"{LIMIT_PCT:9.1f}  {verdict:7}  {where}")

    lines += ["", f"{'region (die um)':48}{'load mA':>8}{'VDD worst/mean mV':>20}{'VSS worst/mean mV':>20}"]
    for label, rule in regions(outline):
        cells = []
        for rail in RAILS:
            data = rails[rail]
            mask = data["core"] & rule(data["x"], data["y"])
            if not mask.any():
                raise InputError(f"{rail}: no pin in the region {label.strip()}")
            cells.append(f"{data['drop'][mask].max() * 1e3:7.2f} / {data['drop'][mask].mean() * 1e3:5.2f}")
        vdd = rails["VDD"]
        load_ma = vdd["watts"][vdd["core"] & rule(vdd["x"], vdd["y"])].sum() / vdd["volts"] * 1e3
        lines.append(f"{label:48}{load_ma:8.1f}{cells[0]:>20}{cells[1]:>20}")

    worst = {}
    for rail, data in rails.items():
        for name, mask in parts_of_l(outline, data["x"], data["y"]).items():
            mask = mask & data["core"]
            scaled = 100 * PEAK_SCALE * data["drop"][mask].max() / data["volts"] if mask.any() else 0.0
            worst.setdefault(name, {})[rail] = scaled
    lines += ["", f"{'worst drop by part of the L, worst first':48}" + "".join(f"{rail + ' % at 1.25x':>16}" for rail in RAILS)]
    for name, scaled in sorted(worst.items(), key=lambda item: -max(item[1].values())):
        lines.append(f"{name:48}" + "".join(f"{scaled[rail]:16.3f}" for rail in RAILS))

    lines += ["", f"{'pad':16}{'rail':6}{'mA':>7}{'share':>8}  side"]
    for rail, data in rails.items():
        total = sum(current for _, _, current in data["pads"])
        arm = 0.0
        for name, (bx0, by0, bx1, by1), current in data["pads"]:
            beside = (bx0 + bx1) / 2 >= nx0 and (by0 + by1) / 2 < ny0
            arm += current if beside else 0.0
            side = "faces the arm beside the notch" if beside else ""
            lines.append(f"{name:16}{rail:6}{current * 1e3:7.1f}{100 * current / total:7.1f}%  {side}")
        lines.append(f"{'':16}{rail:6}{total * 1e3:7.1f}  total, {arm * 1e3:.1f} mA through the arm's pads")

    if notes:
        lines += ["", "notes of the sign-off ir check:"] + [f"  {note}" for note in notes]
    path.write_text("\n".join(lines) + "\n")
    return lines


def write_picture(path, rails, outline):
    try:
        import pya
    except ImportError:
        raise InputError("KLayout's Python module pya is missing, so no picture can be drawn")

    die = outline["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    gap = 0.12 * width
    limit_v = SUPPLY_V * LIMIT_PCT / PEAK_SCALE / 100
    step_v = limit_v / len(COLOURS)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_drop")
    styles = []

    def layer(colour, pattern, line_width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour, pattern, line_width))
        return top.shapes(index)

    bins = [layer(colour, 0) for colour in COLOURS + [OVER_COLOUR]]
    frames = layer("#000000", 1, 2)
    notch_fill = layer("#b0b0b0", 5)
    pad_fill = layer("#000000", 0)
    labels = layer("#000000", 1)

    def box(x0, y0, x1, y1):
        return pya.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))

    def text(shapes, string, x, y):
        shapes.insert(pya.Text(string, pya.Trans(pya.Point(int(x * 1000), int(y * 1000)))))

    cx0, cy0, cx1, cy1 = outline["core"]
    nx0, ny0, nx1, ny1 = outline["notch"]
    for panel, (rail, data) in enumerate(rails.items()):
        offset = panel * (width + gap) - die[0]

        columns = int(np.ceil(width / MAP_CELL_UM))
        rows = int(np.ceil(height / MAP_CELL_UM))
        worst = np.full((columns, rows), -1.0)
        mask = data["core"]
        column = ((data["x"][mask] - die[0]) // MAP_CELL_UM).astype(int).clip(0, columns - 1)
        row = ((data["y"][mask] - die[1]) // MAP_CELL_UM).astype(int).clip(0, rows - 1)
        np.maximum.at(worst, (column, row), data["drop"][mask])
        regions_by_bin = [pya.Region() for _ in bins]
        for i, j in zip(*np.nonzero(worst >= 0)):
            level = min(int(worst[i, j] / step_v), len(bins) - 1)
            x = die[0] + i * MAP_CELL_UM + offset
            y = die[1] + j * MAP_CELL_UM
            regions_by_bin[level].insert(box(x, y, x + MAP_CELL_UM, y + MAP_CELL_UM))
        for shapes, region in zip(bins, regions_by_bin):
            shapes.insert(region.merged())

        frames.insert(box(die[0] + offset, die[1], die[2] + offset, die[3]))
        outline_points = [(cx0, cy0), (cx1, cy0), (cx1, ny0), (nx0, ny0), (nx0, cy1), (cx0, cy1)]
        frames.insert(pya.Polygon([pya.Point(int((px + offset) * 1000), int(py * 1000)) for px, py in outline_points]))
        notch_fill.insert(box(nx0 + offset, ny0, nx1 + offset, ny1))
        text(labels, "notch (analog block)", nx0 + offset + 40, (ny0 + ny1) / 2)

        for name, (bx0, by0, bx1, by1), current in data["pads"]:
            pad_fill.insert(box(bx0 + offset, by0, bx1 + offset, by1))
            x = bx0 - 120 if bx0 > cx1 else bx0
            y = by0 - 80 if by0 > cy1 else by1 + 110
            text(labels, name.replace("u_pad_", ""), x + offset, y)
            text(labels, f"{current * 1e3:.1f} mA", x + offset, y - 80)

        index = data["worst"]
        wx, wy = data["x"][index] + offset, data["y"][index]
        frames.insert(box(wx - 40, wy - 40, wx + 40, wy + 40))
        text(labels, f"worst {data['drop'][index] * 1e3:.1f} mV", wx + 60, wy - 20)
        text(labels, f"{rail}: worst {data['worst_pct']:.2f}% of {SUPPLY_V} V at the peak, "
                     f"{data['worst_pct'] * PEAK_SCALE:.2f}% at {PEAK_SCALE} x", die[0] + offset, die[3] + 80)

    scale_y = die[1] - 330
    scale_width = 2 * width + gap
    for level, shapes in enumerate(bins):
        x0 = die[0] + level * scale_width / len(bins)
        shapes.insert(box(x0, scale_y, x0 + scale_width / len(bins), scale_y + 120))
        low = level * step_v * 1e3
        label = f">= {low:.1f} mV" if level == len(COLOURS) else f"{low:.1f} mV"
        text(labels, label, x0 + 10, scale_y - 150)
    text(labels, f"drop at the peak, colour steps of {step_v * 1e3:.1f} mV, magenta over "
                 f"{limit_v * 1e3:.1f} mV ({LIMIT_PCT / PEAK_SCALE:.1f}%)", die[0], scale_y - 320)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, colour, pattern, line_width in styles:
        node = pya.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = 0
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    target = pya.DBox(die[0] - 100, scale_y - 420, die[0] + 2 * width + gap + 100, die[3] + 220)
    pixels_x = 2000
    pixels_y = int(pixels_x * target.height() / target.width())
    view.save_image_with_options(str(path), pixels_x, pixels_y, 2, 1, 0.5, target, False)
    if not path.is_file():
        raise InputError(f"{path}: not written")


def run(folder, def_path, text_path, picture_path, run_name, quiet=False):
    outline = read_outline(def_path)
    rails, notes, power_mw = analyse(folder, outline)
    lines = write_text(text_path, rails, outline, notes, power_mw, run_name, folder)
    write_picture(picture_path, rails, outline)
    if not quiet:
        print("\n".join(lines))
    return all(data["worst_pct"] * PEAK_SCALE <= LIMIT_PCT for data in rails.values())


def synthetic(folder, vdd_drop_mv, worst_cell="u_b"):
    ir = folder / "ir"
    ir.mkdir(parents=True)
    definition = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;"]
    for index in range(100):
        y = 200000 + index * 6000
        length = 100 if y < 500000 else 50
        definition.append(f"ROW ROW_{index} CoreSite 200000 {y} N DO {length} BY 1 STEP 6000 0 ;")
    definition += ["COMPONENTS 4 ;",
                   "    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 20000 300000 ) FW ;",
                   "    - u_pad_vdd_e sg13g2_IOPadVdd + FIXED ( 900000 300000 ) W ;",
                   "    - u_pad_vss_w sg13g2_IOPadVss + FIXED ( 20000 400000 ) FW ;",
                   "    - u_pad_vss_e sg13g2_IOPadVss + FIXED ( 900000 400000 ) W ;",
                   "END COMPONENTS", "BLOCKAGES 1 ;",
                   "    - PLACEMENT RECT ( 500000 500000 ) ( 800000 800000 ) ;", "END BLOCKAGES", "END DESIGN"]
    (folder / "final.def").write_text("\n".join(definition) + "\n")

    cells = [("u_a", 300, 300, 0.012), ("u_b", 700, 300, 0.012), ("u_c", 300, 700, 0.012)]
    items = []
    for rail, pads_y, rail_v, sign in (("VDD", 300, 1.2, -1), ("VSS", 400, 0.0, 1)):
        drops = {"u_a": 2.0, "u_b": 6.0, "u_c": 6.0}
        drops[worst_cell] = vdd_drop_mv if rail == "VDD" else 12.0
        worst = max(drops.values())
        (ir / f"{rail}.log").write_text(
            f"Net              : {rail}\nTotal power      : 3.60e-02 W\nSupply voltage   : {rail_v:.2e} V\n"
            f"Worstcase IR drop: {worst / 1000:.4e} V\n")
        watts = " ".join(f'"{name}" "{power}"' for name, _, _, power in cells)
        sources = (f'[list "TopMetal2" [list "0" "{pads_y * 1000}" "40000" "{pads_y * 1000 + 40000}"]] '
                   f'[list "TopMetal2" [list "960000" "{pads_y * 1000}" "1000000" "{pads_y * 1000 + 40000}"]]')
        (ir / f"{rail}.tcl").write_text(
            f'set ::so::volts "1.2"\nset ::so::watts [list {watts}]\nset ::so::sources [list {sources}]\n')
        voltage_rows = [",".join(VOLTAGE_HEADER)]
        for name, x, y, _ in cells:
            voltage_rows.append(f"{name},{rail},Metal1,{x}.0,{y}.0,{rail_v + sign * drops[name] / 1000:.6f}")
        (ir / f"{rail}.voltage.csv").write_text("\n".join(voltage_rows) + "\n")
        (ir / f"{rail}.current.csv").write_text(
            ",".join(CURRENT_HEADER) + "\n"
            f"TopMetal2,20.0,{pads_y + 20}.0,TopMetal2,45.0,{pads_y + 20}.0,1.8e-02\n"
            f"TopMetal2,980.0,{pads_y + 20}.0,TopMetal2,955.0,{pads_y + 20}.0,1.2e-02\n"
            f"Metal1,300.0,300.0,Metal1,310.0,300.0,1.0e-03\n")
        items.append({"name": f"drop/{rail}", "status": "pass", "text": f"{100 * worst / 1200:.4f} % (at most 1.6)"})
    report = {"figures": {"power_mw": 50.0}, "checks": {"ir": {"items": items, "notes": ["synthetic"]}}}
    (folder / "report.json").write_text(json.dumps(report))


def self_test():
    cases = [
        ("a drop within the limit passes", 14.0, None, True),
        ("a drop over 2% at 1.25 x the peak fails", 20.0, None, False),
        ("a missing voltage file is refused", 14.0, lambda folder: (folder / "ir" / "VSS.voltage.csv").unlink(), None),
        ("a garbled voltage row is refused", 14.0,
         lambda folder: open(folder / "ir" / "VDD.voltage.csv", "a").write("u_d,VDD,Metal1,1.0\n"), None),
        ("a report.json that disagrees is refused", 14.0,
         lambda folder: (folder / "report.json").write_text(
             (folder / "report.json").read_text().replace("1.1667 %", "0.9000 %")), None),
        ("pad currents that do not add up to the load are refused", 14.0,
         lambda folder: (folder / "ir" / "VDD.current.csv").write_text(
             (folder / "ir" / "VDD.current.csv").read_text().replace("1.8e-02", "0.8e-02")), None),
        ("a DEF without the notch is refused", 14.0,
         lambda folder: (folder / "final.def").write_text(
             (folder / "final.def").read_text().replace("PLACEMENT", "HALO")), None),
    ]
    failures = 0
    for label, worst_cell, first in (("the arm beside the notch ranks first when its drop is worst", "u_b",
                                      "east half, arm beside the notch"),
                                     ("the north arm ranks first when its drop is worst", "u_c", "north arm")):
        with tempfile.TemporaryDirectory() as work:
            folder = Path(work)
            synthetic(folder, 14.0, worst_cell)
            run(folder, folder / "final.def", folder / "ir.txt", folder / "ir.png", "self-test", True)
            text = (folder / "ir.txt").read_text().splitlines()
            ranking = text[next(index for index, line in enumerate(text) if line.startswith("worst drop by part")) + 1]
            good = ranking.startswith(first)
            failures += 0 if good else 1
            print(f"self-test: {label}: {'as expected' if good else f'NOT as expected ({ranking})'}")
    for label, drop_mv, damage, expected in cases:
        with tempfile.TemporaryDirectory() as work:
            folder = Path(work)
            synthetic(folder, drop_mv)
            if damage:
                damage(folder)
            try:
                outcome = run(folder, folder / "final.def", folder / "ir.txt", folder / "ir.png", "self-test", True)
                if expected is True and not (folder / "ir.png").stat().st_size:
                    outcome = "no picture"
            except InputError as error:
                outcome = None
                print(f"refused: {error}")
            good = outcome == expected
            failures += 0 if good else 1
            print(f"self-test: {label}: {'as expected' if good else f'NOT as expected ({outcome})'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path)
    parser.add_argument("--text", type=Path)
    parser.add_argument("--picture", type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not (args.folder and args.def_path and args.text and args.picture):
        parser.error("the sign-off folder, --def, --text and --picture are needed")
    try:
        within = run(args.folder, args.def_path, args.text, args.picture, args.run)
    except InputError as error:
        print(f"ir report: {error}", file=sys.stderr)
        return 1
    if not within:
        print(f"ir report: drop over {LIMIT_PCT}% at {PEAK_SCALE} x the peak", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
