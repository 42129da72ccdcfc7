"""usage: openroad -python -no_init -exit scripts/pad_list.py ODB --out FILE [--compare doc/pads.rst] [--ring] [--self-test]"""

import argparse
import difflib
import importlib.util
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

PADS = 82
SUPPLY_PADS = {"sg13g2_IOPadVdd": ("vdd", 5), "sg13g2_IOPadVss": ("vss", 5),
               "sg13g2_IOPadIOVdd": ("iovdd", 3), "sg13g2_IOPadIOVss": ("iovss", 3)}
# one core pair on every edge and a second on the south, I/O pairs on all but the north
SUPPLY_PER_EDGE = {"west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
                   "south": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
                   "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
                   "north": {"VDD": 1, "VSS": 1, "IOVDD": 0, "IOVSS": 0}}
ANALOG_PAD = "sg13g2_IOPadAnalog"
ANALOG_PADS = 4
CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf")
CHAIN_SECTION = "Scan chains"

# counter-clockwise from the north end of the west edge, as package pins are numbered
RING = [("west", -1), ("south", 1), ("east", 1), ("north", -1)]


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


def net_name(iterm):
    if iterm is None or iterm.getNet() is None:
        return None
    return iterm.getNet().getName()


def read_pads(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    geometry = floorplan.derive((core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu)
    notch_x = core.xMin() + round(geometry["notch_x"] * dbu)
    notch_y = core.yMin() + round(geometry["notch_y"] * dbu)

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith("sg13g2_IOPad"):
            continue
        box = inst.getBBox()
        distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        edge = min(distance, key=distance.get)
        if edge in ("north", "south"):
            offset = (box.xMin() - die.xMin()) / dbu
        else:
            offset = (box.yMin() - die.yMin()) / dbu
        facing = "arm"
        if (edge == "north" and box.xMin() >= notch_x) or (edge == "east" and box.yMin() >= notch_y):
            facing = "notch"

        if master.getName() in SUPPLY_PADS:
            net = net_name(inst.findITerm(SUPPLY_PADS[master.getName()][0]))
        else:
            net = net_name(inst.findITerm("pad"))
        if net is None:
            raise CheckError(f"pad {inst.getName()} has no net on its pad pin")
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            raise CheckError(f"pad {inst.getName()} has no bond pad")
        bond_box = bond.getBBox()
        pads.append({
            "instance": inst.getName(),
            "cell": master.getName(),
            "edge": edge,
            "offset": offset,
            "facing": facing,
            "net": net,
            "bond": ((bond_box.xMin() + bond_box.xMax()) / 2 / dbu, (bond_box.yMin() + bond_box.yMax()) / 2 / dbu),
        })

    order = {edge: index for index, (edge, _) in enumerate(RING)}
    direction = dict(RING)
    pads.sort(key=lambda pad: (order[pad["edge"]], direction[pad["edge"]] * pad["offset"]))
    return pads, geometry


def trace_chains(block):
    """Scan-in pad, scan-out pad and length of each chain, from its end buffer back to a pad."""
    ends = {}
    for inst in block.getInsts():
        match = re.search(r"u_scan_out_(\d+)$", inst.getName())
        if match:
            ends[int(match.group(1))] = inst
    if not ends:
        return None

    chains = []
    for index in sorted(ends):
        end = ends[index]
        net = end.findITerm("A").getNet()
        length = 0
        scan_in = None
        seen = set()
        while net is not None and scan_in is None:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getInst().getName() in seen:
                break
            inst = drivers[0].getInst()
            seen.add(inst.getName())
            if inst.getMaster().isPad():
                scan_in = inst
            elif SCAN_FLOP.match(inst.getMaster().getName()):
                length += 1
                net = inst.findITerm("SCD").getNet()
            else:
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                net = inputs[0].getNet() if len(inputs) == 1 else None
        if scan_in is None:
            raise CheckError(f"chain {index} does not reach an input pad from {end.getName()}")

        # the end buffer feeds the test multiplexer in front of its output pad
        reached = set()
        frontier = [end.findITerm("X").getNet()]
        for _ in range(4):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    if not iterm.isInputSignal() or iterm.getInst() == end:
                        continue
                    inst = iterm.getInst()
                    if inst.getMaster().isPad():
                        reached.add(inst.getName())
                    elif not SCAN_FLOP.match(inst.getMaster().getName()) and not inst.getMaster().isBlock():
                        following += [out.getNet() for out in inst.getITerms()
                                      if out.isOutputSignal() and out.getNet() is not None]
            frontier = following
        if len(reached) != 1:
            raise CheckError(f"chain {index} reaches {len(reached)} output pads ({', '.join(sorted(reached))})")
        scan_out = block.findInst(reached.pop())
        chains.append({"chain": index, "length": length,
                       "in": scan_in.getName(), "in_net": net_name(scan_in.findITerm("pad")),
                       "out": scan_out.getName(), "out_net": net_name(scan_out.findITerm("pad"))})
    return chains


def rule_failures(pads, chains, geometry):
    """The database against the floorplan rules and the pad and chain counts of the specification."""
    failures = []
    planned = {floorplan.pad_instance(name): (edge, start, facing)
               for edge, name, start, facing in floorplan.place_pads(geometry)}
    placed = {pad["instance"]: pad for pad in pads}
    for name in sorted(set(planned) - set(placed)):
        failures.append(f"pads: {name} of the floorplan rules is not in the database")
    for name in sorted(set(placed) - set(planned)):
        failures.append(f"pads: {name} has no floorplan rule")
    for name in sorted(set(planned) & set(placed)):
        edge, start, facing = planned[name]
        pad = placed[name]
        if (pad["edge"], pad["facing"]) != (edge, facing) or abs(pad["offset"] - start) > 0.001:
            failures.append(f"pads: {name} at {pad['edge']} {pad['offset']:.2f} facing the {pad['facing']}, "
                            f"the rules give {edge} {start:.2f} facing the {facing}")

    if len(pads) != PADS:
        failures.append(f"pads: {len(pads)} in the ring, not {PADS}")
    for cell, (_, count) in SUPPLY_PADS.items():
        found = sum(1 for pad in pads if pad["cell"] == cell)
        if found != count:
            failures.append(f"pads: {found} {cell}, not {count}")
    for edge, expected in SUPPLY_PER_EDGE.items():
        on_edge = [pad for pad in pads if pad["edge"] == edge and pad["cell"] in SUPPLY_PADS]
        found = {net: sum(pad["net"] == net for pad in on_edge) for net in expected}
        if found != expected:
            failures.append(f"pads: supply pads on the {edge} edge {found}, not {expected}")
        facing = [pad["instance"] for pad in on_edge if pad["net"] in ("VDD", "VSS") and pad["facing"] != "arm"]
        if facing:
            failures.append(f"pads: supply core pads facing the notch ({', '.join(facing)})")
    analog = [pad for pad in pads if pad["cell"] == ANALOG_PAD]
    if len(analog) != ANALOG_PADS or any(pad["facing"] != "notch" for pad in analog):
        failures.append(f"pads: {len(analog)} analog pads, "
                        f"{sum(pad['facing'] == 'notch' for pad in analog)} of them facing the notch")

    if chains is not None:
        if len(chains) != CHAINS:
            failures.append(f"chains: {len(chains)} found, not {CHAINS}")
        for chain in chains:
            index = chain["chain"]
            if (chain["in_net"], chain["out_net"]) != (f"sens_pix[{index}]", f"out_pix[{index}]"):
                failures.append(f"chains: chain {index} runs from {chain['in_net']} to {chain['out_net']}, "
                                f"not from sens_pix[{index}] to out_pix[{index}]")
    return failures


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def render(block, pads, chains):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    literal = lambda text: f"``{text}``"
    lines = [
        "Pad list",
        "========",
        "",
        "This file is generated from the final database (``6_final.odb``) by",
        "scripts/pad_list.py with ``make -f flow/Makefile pads-doc``. The pad order",
        "and positions follow the rules in flow/floorplan.py, so edit those, not the table.",
        "",
        f"The die is {(die.xMax() - die.xMin()) / dbu:.2f} um by {(die.yMax() - die.yMin()) / dbu:.2f} um,",
        f"with {len(pads)} pads in its ring, numbered counter-clockwise from the north end of",
        "the west edge. The offset is that of the pad cell's lower edge along its row,",
        "from the die's west edge on the north and south rows and from the die's south edge",
        "on the west and east rows. The bond pad centre is given in die coordinates. A pad",
        "faces an arm of the L or the notch. The net is the port on the bond pad, or the",
        "supply that the pad brings in.",
        "",
    ]
    rows = [[str(number), pad["edge"], literal(pad["instance"]), literal(pad["cell"]), literal(pad["net"]),
             f"{pad['offset']:.2f}", f"{pad['bond'][0]:.2f}, {pad['bond'][1]:.2f}", pad["facing"]]
            for number, pad in enumerate(pads, start=1)]
    lines += table(["Number", "Edge", "Instance", "Cell", "Net", "Offset (um)", "Bond pad (um)", "Faces"], rows)

    lines += ["Supply pads", "-----------", ""]
    counts = {cell: sum(1 for pad in pads if pad["cell"] == cell) for cell in SUPPLY_PADS}
    lines += [f"Core supply enters through {counts['sg13g2_IOPadVdd']} ``VDD`` and "
              f"{counts['sg13g2_IOPadVss']} ``VSS`` pads, and I/O supply through "
              f"{counts['sg13g2_IOPadIOVdd']} ``IOVDD`` and {counts['sg13g2_IOPadIOVss']} ``IOVSS`` pads.", ""]
    rows = []
    for edge, _ in RING:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        core = [literal(pad["instance"]) for pad in on_edge if pad["cell"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
        io = [literal(pad["instance"]) for pad in on_edge if pad["cell"] in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")]
        rows.append([edge, ", ".join(core) or "none", ", ".join(io) or "none"])
    lines += table(["Edge", "Core supply", "I/O supply"], rows)

    lines += ["Analog pads", "-----------", "",
              "The analog pads connect only to their bond pads, and their ``padres`` pins are",
              "left open for the bias and temperature-sense block.", ""]
    rows = [[literal(pad["instance"]), literal(pad["net"]), pad["edge"], pad["facing"]]
            for pad in pads if pad["cell"] == ANALOG_PAD]
    lines += table(["Instance", "Net", "Edge", "Faces"], rows)

    if chains is not None:
        lines += [CHAIN_SECTION, "-" * len(CHAIN_SECTION), "",
                  "In ``test_mode`` each chain shifts in from a sensor pad and out on an output pad.", ""]
        rows = [[str(chain["chain"]), str(chain["length"]),
                 f"{literal(chain['in'])} (``{chain['in_net']}``)", f"{literal(chain['out'])} (``{chain['out_net']}``)"]
                for chain in chains]
        lines += table(["Chain", "Flops", "Scan in", "Scan out"], rows)
    return "\n".join(lines).rstrip("\n") + "\n"


def without_chains(text):
    heading = f"\n{CHAIN_SECTION}\n{'-' * len(CHAIN_SECTION)}\n"
    return text.split(heading)[0].rstrip("\n") + "\n"


def differences(generated, committed, committed_name):
    return list(difflib.unified_diff(committed.splitlines(), generated.splitlines(),
                                     committed_name, "generated", lineterm="", n=1))


def build(db, ring):
    block = db.getChip().getBlock()
    pads, geometry = read_pads(block)
    chains = None if ring else trace_chains(block)
    if chains is None and not ring:
        raise CheckError("the database has no scan chain ends, and --ring compares the pads alone")
    return render(block, pads, chains), rule_failures(pads, chains, geometry)


def self_test(path, ring):
    """Each altered table or database must fail."""
    db = load(path)
    text, failures = build(db, ring=True)
    if failures:
        raise CheckError(f"self-test needs a database that passes: {failures[0]}")
    outcomes = []

    altered = text.replace("     - 1922.00\n", "     - 1923.00\n", 1)
    outcomes.append(("offset changed in the table", altered != text and bool(differences(text, altered, "table"))))
    rows = text.split("   * - ")
    swapped = "   * - ".join(rows[:3] + [rows[4], rows[3]] + rows[5:])
    outcomes.append(("two rows swapped in the table", bool(differences(text, swapped, "table"))))

    block = db.getChip().getBlock()
    pad = block.findInst("u_pad_sens_clk")
    pad.setPlacementStatus("PLACED")
    x, y = pad.getLocation()
    pad.setLocation(x, y - 2 * block.getDbUnitsPerMicron())
    moved_text, moved = build(db, ring=True)
    outcomes.append(("pad moved in the database", bool(moved) and moved_text != text))
    pad.setLocation(x, y)

    pads, geometry = read_pads(block)
    chains = None if ring else trace_chains(block)

    def broken(rule, change):
        altered_pads = [dict(pad) for pad in pads]
        altered_chains = None if chains is None else [dict(chain) for chain in chains]
        change(altered_pads, altered_chains)
        return any(failure.startswith(rule) for failure in rule_failures(altered_pads, altered_chains, geometry))

    def move(pads, name, **fields):
        next(pad for pad in pads if pad["instance"] == name).update(fields)

    outcomes.append(("pad missing from the ring", broken(f"pads: {PADS - 1} in the ring", lambda p, c: p.pop(5))))
    outcomes.append(("supply pad counted on another edge",
                     broken("pads: supply pads on the north", lambda p, c: move(p, "u_pad_vdd_n", edge="west"))))
    outcomes.append(("core supply pad facing the notch",
                     broken("pads: supply core pads facing", lambda p, c: move(p, "u_pad_vdd_e", facing="notch"))))
    outcomes.append(("analog pad facing an arm",
                     broken("pads: 4 analog pads, 3", lambda p, c: move(p, "u_pad_ana_io_0", facing="arm"))))

    if not ring:
        if chains is None:
            raise CheckError("the database has no scan chain ends, and --ring tests the pads alone")
        outcomes.append(("chain read out on another pad",
                         broken("chains: chain 3", lambda p, c: c[3].update(out_net="out_pix[4]"))))
        head_net = block.findInst(chains[0]["in"]).findITerm("p2c").getNet()
        loads = [iterm for iterm in head_net.getITerms() if iterm.isInputSignal()]
        loads[0].disconnect()
        try:
            trace_chains(block)
            outcomes.append(("chain cut from its scan-in pad", False))
        except CheckError:
            outcomes.append(("chain cut from its scan-in pad", True))

    try:
        load(Path(path).with_suffix(".missing"))
        outcomes.append(("missing database", False))
    except CheckError:
        outcomes.append(("missing database", True))

    for name, caught in outcomes:
        print(f"self-test: {name}: {'caught' if caught else 'MISSED'}")
    if not all(caught for _, caught in outcomes):
        raise CheckError("self-test: a broken input passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--compare", type=Path)
    parser.add_argument("--ring", action="store_true",
                        help="pads only, for a database whose scan chains are not stitched yet")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            self_test(args.odb, args.ring)
            print("pad list self-test: PASS")
            return 0
        if args.out is None:
            raise CheckError("--out is needed")
        text, failures = build(load(args.odb), args.ring)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        print(f"pad list: {args.out} from {args.odb}")
        if args.compare is not None:
            if not args.compare.is_file():
                raise CheckError(f"{args.compare} not found")
            committed = args.compare.read_text()
            if args.ring:
                committed = without_chains(committed)
            diff = differences(text, committed, str(args.compare))
            if diff:
                failures.append(f"{args.compare} differs from the table generated from {args.odb}")
                print("\n".join(diff[:60]))
    except CheckError as error:
        print(f"pad list: FAIL: {error}")
        return 1
    for failure in failures:
        print(f"pad list: {failure}")
    print(f"pad list: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
