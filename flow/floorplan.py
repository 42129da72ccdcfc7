#!/usr/bin/env python3
"""usage: floorplan.py OUTDIR [--core WIDTH HEIGHT] [--doc PADS_RST]"""

import argparse
import math
import sys
from pathlib import Path

# grids
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# pad ring
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
BOND_PAD = 70.0
SEAL_RING_OFFSET = 70.0
PAD_TO_CORE = 40.0

# macros (width, height) and their spacing
STRIP = (416.64, 118.78)
WIDE_RAM = (784.48, 118.78)
SCRATCH_RAM = (784.48, 64.36)
HALO = 20.0
SPINE = 40.0
# Two rows of SRAM pins share each pin channel. At 80 um (40 um of rows
# between the halos) the channel between rows 1 and 2 reached 54.7% row
# density with the repair buffers of run signoff-7, and global route
# overflowed there (runs/signoff-7.rst); 120 um gives 80 um of rows.
PIN_CHANNEL = 120.0
BACK_TO_BACK = 20.0
STORE_ROWS = 5

# regions
FIRST_CUT_CORE = (1960.0, 1760.0)

# sized so that the placed cells and macros fill 53% of the L (run place-5: 1,103,772 um2 of cells)
CORE = (2097.0, 1883.0)
NOTCH_FRACTION = 0.35
RECEIVER_WIDTH = 150.0
CORRIDOR_WIDTH = 60.0
CORRELATOR_WIDTH = 837.0
OUTPUT_BAND = 150.0
# Every pin of the coefficient SRAM is on its north edge, and no signal
# crosses it, so the band under it is blocked but for the rows along the core
# edge, which hold the output registers of the south pads. In run signoff-9
# the placer put 503 of the refit unit's 793 registers there, and its nets to
# the registers above the SRAM detoured round its ends (0.2 pF, clk -0.92 ns
# at global route).
OUTPUT_ROWS = 4
LANES_HEIGHT = 590.0
CORRELATOR_CHANNEL_MIN = 300.0


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 3)


def bus(name, bits):
    return [f"{name}[{bit}]" for bit in bits]


def pad_instance(port):
    if "[" in port:
        name, bit = port.rstrip("]").split("[")
        return f"u_pad_{name}_{bit}"
    return f"u_pad_{port}"


# pad sequences per edge, listed from the edge's start: west runs north to
# south from the north-west corner, north runs west to east, east runs south
# to north, south runs west to east. Where an arm's row is full, the tail of
# its sequence faces the notch, so the slow and static control pads come last.
SENSOR_WEST = ["sens_clk", "sens_valid", "sens_sof"] + bus("sens_pix", range(14))
SENSOR_NORTH = bus("sens_pix", range(14, 24))
CONTROL = ["clk", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "rst_n", "scan_en", "test_mode"]
OUTPUTS = ["out_sof", "out_valid"] + bus("out_pix", range(24))
OUTPUTS.insert(len(OUTPUTS) // 2, "out_clk")
OUTPUT_SOUTH = 16

EDGE_RULES = {
    "west": {
        "signals": SENSOR_WEST,
        "supplies": [(0.5, "vdd_w", "vss_w"), (0.8, "iovdd_w", "iovss_w")],
        "analog": [],
    },
    "north": {
        "signals": SENSOR_NORTH + CONTROL,
        "supplies": [(0.5, "vdd_n", "vss_n")],
        "analog": ["ana_io[0]", "ana_io[1]"],
    },
    "east": {
        "signals": OUTPUTS[OUTPUT_SOUTH:],
        "supplies": [(0.5, "vdd_e", "vss_e")],
        "io_supplies": ["iovdd_e", "iovss_e"],
        "analog": ["ana_io[3]", "ana_io[2]"],
    },
    "south": {
        "signals": OUTPUTS[:OUTPUT_SOUTH],
        "supplies": [(0.25, "vdd_s0", "vss_s0"), (0.5, "iovdd_s", "iovss_s"),
                     (0.75, "vdd_s1", "vss_s1")],
        "analog": [],
    },
}


def pad_kind(name):
    if name.startswith("ana_io"):
        return "analog"
    if name.startswith(("iovdd", "iovss")):
        return "io_supply"
    if name.startswith(("vdd", "vss")):
        return "core_supply"
    if name in ("out_clk", "spi_miso", "out_valid", "out_sof") or name.startswith("out_pix"):
        return "output"
    return "input"


def derive(core_width, core_height):
    store_width = 2 * STRIP[0] + SPINE
    store_height = STORE_ROWS * STRIP[1] + 2 * PIN_CHANNEL + 2 * BACK_TO_BACK
    store_x = RECEIVER_WIDTH + HALO
    corridor_x = store_x + store_width + HALO
    east_x = corridor_x + CORRIDOR_WIDTH

    minimum_width = east_x + max(WIDE_RAM[0], SCRATCH_RAM[0]) + 2 * HALO
    minimum_height = OUTPUT_BAND + LANES_HEIGHT + HALO + store_height + HALO
    width = snap(max(core_width, minimum_width, east_x + CORRELATOR_WIDTH), SITE_WIDTH, "up")
    height = snap(max(core_height, minimum_height), ROW_HEIGHT, "up")

    notch_x = snap((1 - NOTCH_FRACTION) * width, SITE_WIDTH, "down")
    notch_y = snap((1 - NOTCH_FRACTION) * height, ROW_HEIGHT, "down")
    if notch_x - east_x < 100:
        sys.exit(f"floorplan: control region {notch_x - east_x:.2f} um wide, core too narrow")
    lanes_y = OUTPUT_BAND
    store_y = lanes_y + LANES_HEIGHT + HALO
    if store_y + store_height + HALO > height:
        sys.exit("floorplan: band store does not fit under the core's north edge")
    channel = notch_y - HALO - WIDE_RAM[1] - (OUTPUT_BAND + HALO + SCRATCH_RAM[1])
    if channel < CORRELATOR_CHANNEL_MIN:
        sys.exit(f"floorplan: correlator channel {channel:.2f} um, too short for the butterflies")

    # rows and sites count from the die's origin
    offset = SEAL_RING_OFFSET + BOND_PAD + PAD_DEPTH + PAD_TO_CORE
    offset_x = snap(offset, SITE_WIDTH, "up")
    offset_y = snap(offset, ROW_HEIGHT, "up")
    geometry = {
        "core_width": width,
        "core_height": height,
        "core_x": offset_x,
        "core_y": offset_y,
        "die_width": round(width + 2 * offset_x, 3),
        "die_height": round(height + 2 * offset_y, 3),
        "notch_x": notch_x,
        "notch_y": notch_y,
        "minimum_width": round(minimum_width, 3),
        "minimum_height": round(minimum_height, 3),
        "store": (store_x, store_y, store_x + store_width, store_y + store_height),
        "corridor": (corridor_x, store_y, east_x, store_y + store_height),
        "lanes": (RECEIVER_WIDTH, lanes_y, east_x, lanes_y + LANES_HEIGHT),
        "control": (east_x, notch_y, notch_x, height),
        "correlator": (east_x, 0.0, width, notch_y),
        "receiver": (0.0, 0.0, RECEIVER_WIDTH, height),
        "notch": (notch_x, notch_y, width, height),
    }
    return geometry


def pocket(slots, slot, width):
    """Band between the output rows and an SRAM whose pins face up."""
    x, y, _ = slots[slot]
    bottom = snap(OUTPUT_ROWS * ROW_HEIGHT, ROW_HEIGHT)
    return (x - HALO, bottom, x + width + HALO, y)


def macro_slots(geometry):
    """Lower-left corner in core coordinates and orientation of each macro slot."""
    slots = {}
    store_x, store_y = geometry["store"][0], geometry["store"][1]
    strip_width, strip_height = STRIP

    # rows counted from the top: 1 and 2 share a pin channel, as do 3 and 4,
    # and row 5 faces down onto the lanes
    gaps_below = {5: 0.0, 4: BACK_TO_BACK, 3: PIN_CHANNEL, 2: BACK_TO_BACK, 1: PIN_CHANNEL}
    facing_down = {1: True, 2: False, 3: True, 4: False, 5: True}
    y = store_y
    row_y = {}
    for row in (5, 4, 3, 2, 1):
        y += gaps_below[row]
        row_y[row] = y
        y += strip_height
    for slot in range(STORE_ROWS):
        row = slot + 1
        orient = "R0" if facing_down[row] else "MX"
        west = (store_x, row_y[row], orient)
        east = (store_x + strip_width + SPINE, row_y[row], orient)
        slots[f"strip_{2 * slot}"] = west
        slots[f"strip_{2 * slot + 1}"] = east

    lanes = geometry["lanes"]
    coef_x = (lanes[0] + lanes[2] - WIDE_RAM[0]) / 2
    slots["coef"] = (coef_x, lanes[1] + HALO, "MX")

    arm = geometry["correlator"]
    arm_x = (arm[0] + arm[2] - WIDE_RAM[0]) / 2
    work_y = arm[3] - HALO - WIDE_RAM[1]
    slots["work"] = (arm_x, work_y, "R0")
    slots["scratch"] = (arm_x, OUTPUT_BAND + HALO, "MX")

    return {name: (snap(x, MANUFACTURING_GRID), snap(y, MANUFACTURING_GRID), orient)
            for name, (x, y, orient) in slots.items()}


def edge_segments(geometry):
    """Pad row segments per edge, as (start, end) along the edge's own direction."""
    core_x, core_y = geometry["core_x"], geometry["core_y"]
    width, height = geometry["core_width"], geometry["core_height"]
    row_start = SEAL_RING_OFFSET + BOND_PAD + PAD_DEPTH
    # the pad rows end on whole microns, so a pad packed against a corner stays inside its row
    die_width = snap(geometry["die_width"] - row_start, 1.0, "down") + row_start
    die_height = snap(geometry["die_height"] - row_start, 1.0, "down") + row_start
    notch_x = core_x + geometry["notch_x"]
    notch_y = core_y + geometry["notch_y"]
    return {
        "west": {"arm": (row_start, die_height - row_start), "notch": None},
        "north": {"arm": (row_start, notch_x), "notch": (notch_x, die_width - row_start)},
        "east": {"arm": (row_start, notch_y), "notch": (notch_y, die_height - row_start)},
        "south": {"arm": (row_start, die_width - row_start), "notch": None},
        "_core": (core_x, core_y, width, height),
    }


def insert_supplies(signals, supplies):
    sequence = list(signals)
    for fraction, *pair in sorted(supplies, reverse=True):
        at = round(fraction * len(signals))
        sequence[at:at] = pair
    return sequence


def place_pads(geometry):
    segments = edge_segments(geometry)
    placed = []
    for edge, rule in EDGE_RULES.items():
        arm_start, arm_end = segments[edge]["arm"]
        arm_slots = int((arm_end - arm_start) // PAD_WIDTH)
        core_needed = insert_supplies(rule["signals"], rule["supplies"])
        overflow = max(0, len(core_needed) - arm_slots)
        in_arm = core_needed[:len(core_needed) - overflow]
        over_notch = core_needed[len(core_needed) - overflow:]
        if any(pad_kind(name) == "core_supply" for name in over_notch):
            sys.exit(f"floorplan: a core supply pad on the {edge} edge would face the notch")
        notch_pads = over_notch + rule.get("io_supplies", []) + rule["analog"]
        if notch_pads and segments[edge]["notch"] is None:
            sys.exit(f"floorplan: the {edge} edge has no room for {len(notch_pads)} pads")

        # the west sequence starts at the north-west corner
        pitch = (arm_end - arm_start) / len(in_arm)
        for index, name in enumerate(in_arm):
            if edge == "west":
                centre = arm_end - pitch * (index + 0.5)
            else:
                centre = arm_start + pitch * (index + 0.5)
            placed.append((edge, name, centre, "arm"))

        if notch_pads:
            notch_start, notch_end = segments[edge]["notch"]
            notch_slots = int((notch_end - notch_start) // PAD_WIDTH)
            if len(notch_pads) > notch_slots:
                sys.exit(f"floorplan: {len(notch_pads)} pads for {notch_slots} slots over the notch")
            # signal and I/O supply pads pack from the arm end, analog pads from the corner
            near_arm = over_notch + rule.get("io_supplies", [])
            for index, name in enumerate(near_arm):
                centre = notch_start + PAD_WIDTH * (index + 0.5)
                placed.append((edge, name, centre, "notch"))
            for index, name in enumerate(reversed(rule["analog"])):
                centre = notch_end - PAD_WIDTH * (index + 0.5)
                placed.append((edge, name, centre, "notch"))

    return [(edge, name, snap(centre - PAD_WIDTH / 2, 1.0), facing)
            for edge, name, centre, facing in placed]


def write_tcl(path, geometry, slots, pads):
    lines = []
    for key in ("core_x", "core_y", "core_width", "core_height", "die_width", "die_height",
                "notch_x", "notch_y"):
        lines.append(f"set ::floorplan({key}) {geometry[key]}")
    for key in ("store", "corridor", "lanes", "control", "correlator", "receiver", "notch"):
        box = " ".join(f"{value:g}" for value in geometry[key])
        lines.append(f"set ::floorplan(region_{key}) {{{box}}}")
    for slot, width in (("coef", WIDE_RAM[0]), ("scratch", SCRATCH_RAM[0])):
        box = " ".join(f"{value:g}" for value in pocket(slots, slot, width))
        lines.append(f"set ::floorplan(region_{slot}_pocket) {{{box}}}")
    lines.append(f"set ::floorplan(halo) {HALO}")
    lines.append(f"set ::floorplan(pad_offset) {SEAL_RING_OFFSET + BOND_PAD}")
    lines.append(f"set ::floorplan(pad_depth) {PAD_DEPTH}")
    lines.append(f"set ::floorplan(bond_pad) {BOND_PAD}")
    lines.append("")
    lines.append("array set ::macro_slots {}")
    for name, (x, y, orient) in slots.items():
        lines.append(f"set ::macro_slots({name}) {{{x:g} {y:g} {orient}}}")
    lines.append("")
    lines.append("set ::pad_placement {")
    for edge, name, start, facing in pads:
        lines.append(f"  {{{edge} {pad_instance(name)} {start:g} {facing}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_make(path, geometry):
    core_x, core_y = geometry["core_x"], geometry["core_y"]
    core = (core_x, core_y, core_x + geometry["core_width"], core_y + geometry["core_height"])
    die = (0, 0, geometry["die_width"], geometry["die_height"])
    path.write_text(
        f"export DIE_AREA = {' '.join(f'{value:g}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:g}' for value in core)}\n")


def write_doc(path, geometry, pads):
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for number, (edge, name, start, facing) in enumerate(
            sorted(pads, key=lambda pad: (order[pad[0]], pad[2])), start=1):
        rows.append((number, edge, pad_instance(name), name, pad_kind(name).replace("_", " "),
                     f"{start:.2f}", facing))
    text = [
        "Pad list",
        "========",
        "",
        "This file is generated by flow/floorplan.py. Edit the rules there, not the table.",
        "",
        f"The die is {geometry['die_width']:.2f} um by {geometry['die_height']:.2f} um. "
        f"The core's bounding box is {geometry['core_width']:.2f} um by "
        f"{geometry['core_height']:.2f} um, with its lower-left corner at "
        f"({geometry['core_x']:.2f}, {geometry['core_y']:.2f}), and the notch holds core "
        f"x {geometry['notch_x']:.2f} um and up and core y {geometry['notch_y']:.2f} um and up.",
        f"The macros, their halos, the pin channels and the east corridor need a core of at "
        f"least {geometry['minimum_width']:.2f} um by {geometry['minimum_height']:.2f} um, "
        f"and the core is never sized below that. With every halo at {HALO:.0f} um, the band "
        f"store's two strips and spine take {2 * STRIP[0] + SPINE:.2f} um and push the corridor, "
        f"the control region and the {CORRELATOR_WIDTH:.0f} um correlator arm east, so the core is "
        f"{geometry['core_width'] - FIRST_CUT_CORE[0]:.2f} um wider than the first cut's "
        f"{FIRST_CUT_CORE[0]:.0f} um on the {SITE_WIDTH} um site grid.",
        "",
        "Offsets run along the edge from the die's west edge on the north and south "
        "rows and from the die's south edge on the west and east rows, and give the "
        "pad's lower edge in that direction. A pad faces the arm or the notch.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Number",
        "     - Edge",
        "     - Instance",
        "     - Port",
        "     - Kind",
        "     - Offset (um)",
        "     - Faces",
    ]
    for number, edge, instance, port, kind, offset, facing in rows:
        text.append(f"   * - {number}")
        text += [f"     - {edge}", f"     - ``{instance}``", f"     - ``{port}``",
                 f"     - {kind}", f"     - {offset}", f"     - {facing}"]
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--core", nargs=2, type=float, default=CORE,
                        metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--doc", type=Path)
    args = parser.parse_args()

    geometry = derive(*args.core)
    slots = macro_slots(geometry)
    pads = place_pads(geometry)
    args.outdir.mkdir(parents=True, exist_ok=True)
    write_tcl(args.outdir / "floorplan.tcl", geometry, slots, pads)
    write_make(args.outdir / "floorplan.mk", geometry)
    if args.doc:
        write_doc(args.doc, geometry, pads)

    print(f"core {geometry['core_width']} x {geometry['core_height']} um, "
          f"minimum {geometry['minimum_width']} x {geometry['minimum_height']} um")
    print(f"die {geometry['die_width']} x {geometry['die_height']} um, "
          f"notch from ({geometry['notch_x']}, {geometry['notch_y']})")
    for edge in EDGE_RULES:
        facing = [pad[3] for pad in pads if pad[0] == edge]
        print(f"{edge}: {len(facing)} pads, {facing.count('notch')} facing the notch")


if __name__ == "__main__":
    main()
