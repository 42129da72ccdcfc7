"""usage: $PYTHON_EXE scripts/antenna_strict.py [GDS] [--top CELL] [--work DIR] [--self-test]"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
GDS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "strait_brf" / "scan" / "strait_brf.gds"
WORK = ROOT / "build" / "checks" / "antenna_strict"
TOP = "strait_brf"
THREADS = 4
LIMIT = 200
ALLOWED = 220
LISTED = 10

# The kit's deck takes a net as protected, with a limit of 20000, when any
# diffusion joins it on any layer, and every driven net has its driver's. These
# edits judge every net at the unprotected limit and zero a layer's own ratio
# only once a diffusion is joined through that layer or those below it.
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)

# cumulative ratio that each metal and via rule is judged by, as the deck names it
RATIO_TAGS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


class CheckError(Exception):
    pass


def decks():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"


def strict_deck(text, folder):
    for old, new in EDITS:
        if text.count(old) != 1:
            raise CheckError(f"the kit's antenna.drc has {text.count(old)} of '{old}', not exactly one")
        text = text.replace(old, new)

    # the copy lives outside the kit, so its rule values are found from here
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"the kit's antenna.drc sets script_dir {count} times, not once")
    return text


def run(gds, top, work):
    # klayout takes a relative report path from the GDS's folder, and still ends with 0
    # when it cannot write there
    gds = Path(gds).resolve()
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_strict.drc"
    kit = decks() / "antenna.drc"
    try:
        deck.write_text(strict_deck(kit.read_text(), decks()))
    except OSError as error:
        raise CheckError(str(error))
    report = work / "antenna.lyrdb"
    log = work / "klayout.log"
    report.unlink(missing_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
             "-rd", f"report={report}", "-rd", f"threads={THREADS}"],
            stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "".join(log.read_text(errors="replace").splitlines(keepends=True)[-8:])
        raise CheckError(f"klayout ended with {result.returncode}, see {log}:\n{tail}")
    if not report.exists():
        raise CheckError(f"klayout wrote no {report}")
    return report


def parse(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{report}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise CheckError(f"{report} is no report database")

    limits = {}
    for category in root.iter("category"):
        number = re.search(r"(\d+(?:\.\d+)?)\.?$", category.findtext("description", ""))
        limits[category.findtext("name")] = float(number.group(1)) if number else None

    items = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = {}
        place = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif place is None and ":" in text:
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                if points:
                    xs = [float(x) for x, _ in points]
                    ys = [float(y) for _, y in points]
                    place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        tag = RATIO_TAGS.get(rule.partition("_")[2])
        items.append({"rule": rule, "cell": item.findtext("cell"), "place": place,
                      "ratio": values.get(tag), "limit": limits.get(rule)})
    return items


def summary(items):
    rules = Counter(item["rule"] for item in items)
    # a ratio up to 220 against the limit of 200 may stand, so the metal rules are split there
    rated = [item for item in items if item["ratio"] is not None and item["limit"] == LIMIT]
    within = Counter(item["rule"] for item in rated if item["ratio"] <= ALLOWED)
    above = Counter(item["rule"] for item in rated if item["ratio"] > ALLOWED)
    print(f"  {'rule':16} {'items':>6} {'<=' + str(ALLOWED):>6} {'>' + str(ALLOWED):>6}")
    for rule in sorted(rules):
        print(f"  {rule:16} {rules[rule]:6} {within[rule]:6} {above[rule]:6}")
    print(f"  {'all':16} {len(items):6} {sum(within.values()):6} {sum(above.values()):6}")

    unrated = len(items) - len(rated)
    if items and not rated:
        print(f"  the report carries no ratio for the {LIMIT} limit, so no item is split at {ALLOWED}")
    elif unrated:
        print(f"  {unrated} items carry no ratio for the {LIMIT} limit and are counted in neither column")

    # one line per gate, at its worst rule
    worst = {}
    for item in items:
        key = (item["cell"], item["place"])
        score = item["ratio"] / item["limit"] if item["ratio"] is not None and item["limit"] else 0
        if key not in worst or score > worst[key][0]:
            worst[key] = (score, item)
    if worst:
        print(f"  worst of {len(worst)} flagged shapes:")
    for score, item in sorted(worst.values(), key=lambda entry: -entry[0])[:LISTED]:
        place = "(no location)" if item["place"] is None else "({:.3f}, {:.3f}) um".format(*item["place"])
        ratio = "no ratio" if item["ratio"] is None else f"ratio {item['ratio']:.1f}"
        print(f"  {item['rule']:16} {ratio:16} limit {item['limit']:g}  at {place} in {item['cell']}")
    return len(items)


def check(gds, top, work):
    started = time.monotonic()
    items = parse(run(gds, top, work))
    print(f"strict antenna check of {gds} ({top}): {len(items)} items in {time.monotonic() - started:.0f} s")
    return summary(items)


def kit_layers():
    text = (decks() / "layers_def.drc").read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text, re.MULTILINE)}


def write_case(folder, name, plate=0, diode=None):
    """A gate of 0.13 um2 in a cell of its own, with Metal1 on its net drawn in the top cell."""
    numbers = kit_layers()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    cell = layout.create_cell("transistor")

    def draw(target, layer, *box):
        target.shapes(layout.layer(*numbers[layer])).insert(db.DBox(*box))

    # transistor, its poly brought out to a contact
    draw(cell, "activ_drw", 0, 0, 2, 1)
    draw(cell, "gatpoly_drw", 0.9, -0.3, 1.03, 1.3)
    draw(cell, "gatpoly_drw", 0.7, 1.3, 1.3, 1.9)
    draw(cell, "cont_drw", 0.92, 1.52, 1.08, 1.68)
    draw(cell, "metal1_drw", 0.8, 1.4, 1.2, 1.8)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans()))

    # a plate 20 um tall over the cell's own Metal1
    if plate:
        draw(top, "metal1_drw", 0.8, 1.4, 0.8 + plate / 20, 21.4)

    # a 1 um2 diode above the plate, joined on Metal1 or only through Metal2
    if diode:
        draw(top, "activ_drw", 10, 23, 11, 24)
        draw(top, "recog_diode", 10, 23, 11, 24)
        draw(top, "cont_drw", 10.42, 23.42, 10.58, 23.58)
    if diode == "metal1":
        draw(top, "metal1_drw", 10.2, 21, 10.8, 23.8)
    elif diode == "metal2":
        draw(top, "metal1_drw", 10.2, 23.2, 10.8, 23.8)
        draw(top, "via1_drw", 10.405, 23.405, 10.595, 23.595)
        draw(top, "via1_drw", 10.405, 20.405, 10.595, 20.595)
        draw(top, "metal2_drw", 10.2, 20.2, 10.8, 23.8)
    path = folder / f"{name}.gds"
    layout.write(str(path))
    return path


def self_test(folder):
    cases = (
        ("stub", "a gate with a Metal1 stub", {}, None),
        ("plate", "a gate under 400 um2 of Metal1", {"plate": 400}, (3000, 3100)),
        ("margin", "a gate under 27.3 um2 of Metal1", {"plate": 27.3}, (LIMIT, ALLOWED)),
        ("diode", "the 400 um2 plate with a diode on Metal1", {"plate": 400, "diode": "metal1"}, None),
        ("late", "the 400 um2 plate with a diode joined only through Metal2",
         {"plate": 400, "diode": "metal2"}, (3000, 3100)),
    )
    for name, what, options, expected in cases:
        print(f"self-test: {what}, {'must pass' if expected is None else 'must be flagged'}")
        items = parse(run(write_case(folder, name, **options), "TOP", folder / name))
        summary(items)
        if expected is None:
            if items:
                return f"{what} is flagged"
            continue
        low, high = expected
        if not any(item["rule"] == "Ant.b_Metal1" and low <= (item["ratio"] or 0) <= high for item in items):
            return f"{what} lacks Ant.b_Metal1 at a ratio from {low} to {high}"

    try:
        strict_deck((decks() / "antenna.drc").read_text().replace(EDITS[0][0], ""), decks())
        return "a deck without its diode flag was edited"
    except CheckError as error:
        print(f"self-test: a deck that an edit misses is refused: {error}")
    broken = folder / "broken.lyrdb"
    broken.write_text((folder / "plate" / "antenna.lyrdb").read_text()[:3000])
    try:
        parse(broken)
        return "a cut report was read"
    except CheckError as error:
        print(f"self-test: a cut report is refused: {error}")
    try:
        run(folder / "missing.gds", "TOP", folder / "missing")
        return "a missing GDS was checked"
    except CheckError as error:
        print(f"self-test: a missing GDS is refused: {error.args[0].splitlines()[0]}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default=GDS)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--work", type=Path, default=WORK)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        args.work.mkdir(parents=True, exist_ok=True)
        try:
            problem = self_test(args.work)
        except CheckError as error:
            problem = str(error)
        print(f"SELF-TEST {'FAIL: ' + problem if problem else 'PASS'}")
        return 1 if problem else 0
    try:
        count = check(args.gds, args.top, args.work)
    except CheckError as error:
        print(f"antenna: cannot run: {error}")
        return 2
    print("ANTENNA FAIL" if count else "ANTENNA PASS")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
