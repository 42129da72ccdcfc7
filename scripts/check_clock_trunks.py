"""usage: openroad -python -exit scripts/check_clock_trunks.py [ROUTED_ODB] [--clock ROOT:MHZ ...] [--self-test]"""

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

import odb
import openroad

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tech_lef

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "strait_brf" / "base"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LIBERTY = [PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           PLATFORM / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
RCX_RULES = PLATFORM / "rcx_patterns.rules"
CLOCKS = ["u_pad_clk:133.33", "u_pad_sens_clk:100", "u_pad_spi_sclk:12.5"]

# clock-carrying inputs of the cells that a tree is built from
TREE_INPUTS = [(r"sg13g2_buf_\d+|sg13g2_inv_\d+|sg13g2_dlygate\w+", {"A"}),
               (r"sg13g2_mux2_\d+", {"A0", "A1"}),
               (r"sg13g2_s?lgcp_\d+", {"CLK"})]


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


class CheckError(Exception):
    pass


def tcl(design, command):
    try:
        return design.evalTclString(command)
    except Exception as error:
        raise CheckError(f"'{command}' failed: {error}")


def root_net(block, root):
    inst = block.findInst(root)
    if inst is not None:
        # the pad's own pad pin is an inout on the bond pad's net
        outputs = [iterm for iterm in inst.getITerms()
                   if iterm.getIoType() == "OUTPUT" and iterm.getNet()]
        if len(outputs) != 1:
            raise CheckError(f"{root} has {len(outputs)} connected outputs")
        return outputs[0].getNet()
    port = block.findBTerm(root)
    if port is not None and port.getNet() is not None:
        return port.getNet()
    raise CheckError(f"clock root {root} is neither an instance nor a port")


def trunk(block, root, levels):
    nets = [(0, root_net(block, root))]
    frontier = [nets[0][1]]
    for level in range(1, levels + 1):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if not any(re.fullmatch(pattern, cell) and pin in pins for pattern, pins in TREE_INPUTS):
                    continue
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        following.append(output.getNet())
        nets += [(level, net) for net in following]
        frontier = following
    return nets


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        raise CheckError(f"net {net.getName()} is not routed")
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        element = odb.dbWirePathShape()
        while paths.getNextShape(element):
            shape = element.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
                shapes.append(("via", cuts[0].getTechLayer().getName(), len(cuts), 0))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(),
                               min(shape.getDX(), shape.getDY()), max(shape.getDX(), shape.getDY())))
    if not shapes:
        raise CheckError(f"net {net.getName()} has an empty route")
    return shapes


def check(design, block, clocks, levels, volts, fraction, stub, layers):
    dbu = block.getDbUnitsPerMicron()
    failures = []
    print(f"{'net':40} {'level':>5} {'layer':>9} {'width um':>9} {'min um':>7} {'cap fF':>8} {'avg mA':>7} "
          f"{'mA/um or mA/cut':>16} {'limit':>7}")
    for root, megahertz in clocks:
        for level, net in trunk(block, root, levels):
            name = net.getName()
            farads = float(tcl(design, f"[sta::find_net {{{name}}}] capacitance [sta::cmd_scene] max"))
            if not farads > 0:
                raise CheckError(f"net {name} has no capacitance")
            milliamps = farads * volts * megahertz * 1e6 * 1e3
            narrowest = {}
            stubs = 0
            for kind, layer, size, length in wire_shapes(net):
                if layer not in layers:
                    raise CheckError(f"layer {layer} of net {name} has no DCCURRENTDENSITY")
                if kind == "wire" and size < round(2 * layers[layer]["width"] * dbu):
                    if length <= stub * dbu:
                        stubs += 1
                    else:
                        failures.append(f"{name} ({root} level {level}): {size / dbu:.3f} um on {layer} "
                                        f"for {length / dbu:.2f} um, below twice the minimum "
                                        f"{2 * layers[layer]['width']:.2f} um")
                key = (kind, layer)
                narrowest[key] = min(narrowest.get(key, size), size)
            for (kind, layer), size in sorted(narrowest.items()):
                limit = fraction * layers[layer]["dc_limit"]
                if kind == "wire":
                    density = milliamps / (size / dbu)
                    shown = f"{size / dbu:9.3f} {2 * layers[layer]['width']:7.2f}"
                else:
                    density = milliamps / size
                    shown = f"{size:>4} cuts {'':7}"
                print(f"{name:40} {level:5} {layer:>9} {shown} {farads * 1e15:8.1f} {milliamps:7.3f} "
                      f"{density:16.4f} {limit:7.3f}")
                if density > limit:
                    failures.append(f"{name} ({root} level {level}): {density:.4f} on {layer}, "
                                    f"above {limit:.3f} ({fraction:.0%} of DCCURRENTDENSITY) at "
                                    f"{milliamps:.3f} mA")
            if stubs:
                print(f"{name:40} {level:5} {stubs} pin access stubs of at most {stub:g} um at minimum width")
    return failures


def load(path):
    if not Path(path).is_file():
        raise CheckError(f"database {path} not found")
    for liberty in LIBERTY:
        if not liberty.is_file():
            raise CheckError(f"Liberty file {liberty} not found")
    if not RCX_RULES.is_file():
        raise CheckError(f"extraction rules {RCX_RULES} not found")
    # the design holds no reference to its technology, which must stay alive
    global technology
    technology = openroad.Tech()
    design = openroad.Design(technology)
    for liberty in LIBERTY:
        tcl(design, f"read_liberty {liberty}")
    tcl(design, f"read_db {path}")
    block = openroad.get_db_block()
    if block is None:
        raise CheckError(f"{path} holds no block")
    if not any(net.getWire() is not None for net in block.getNets()):
        raise CheckError(f"{path} has no routed signal net")
    tcl(design, f"extract_parasitics -ext_model_file {RCX_RULES}")
    with tempfile.TemporaryDirectory() as folder:
        spef = Path(folder) / "trunks.spef"
        tcl(design, f"write_spef {spef}")
        tcl(design, f"read_spef {spef}")
    return design, block


def narrow_segment(block, net):
    shapes = wire_shapes(net)
    layer_name = next(layer for kind, layer, _, _ in shapes if kind == "wire" and layer != "Metal1")
    layer = block.getDataBase().getTech().findLayer(layer_name)
    iterm = next(iterm for iterm in net.getITerms())
    found, x, y = iterm.getAvgXY()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 10 * block.getDbUnitsPerMicron(), y)
    encoder.end()
    return layer_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=RESULTS / "6_final.odb")
    parser.add_argument("--clock", action="append", metavar="ROOT:MHZ",
                        help="clock pad instance or port, and its frequency")
    parser.add_argument("--levels", type=int, default=2)
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--fraction", type=float, default=0.35)
    # The router enters a cell pin at the layer's own width whatever the
    # rule, so such short stubs are counted and left to the current check.
    parser.add_argument("--stub-um", type=float, default=4.0)
    parser.add_argument("--lef", default=tech_lef.TECH_LEF)
    parser.add_argument("--append", type=Path, help="report added to the end of this file")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.append:
        sys.stdout = Tee(sys.stdout, open(args.append, "a"))
        print(f"\nClock trunks, {args.levels} levels from each clock pad, on {args.odb}")
    try:
        clocks = []
        for entry in args.clock or CLOCKS:
            match = re.fullmatch(r"(\S+):([\d.]+)", entry)
            if not match:
                raise CheckError(f"cannot read clock '{entry}', expected ROOT:MHZ")
            clocks.append((match.group(1), float(match.group(2))))
        layers = tech_lef.read_layers(args.lef)
        design, block = load(args.odb)
        failures = check(design, block, clocks, args.levels, args.volts, args.fraction, args.stub_um, layers)
        if args.self_test:
            if failures:
                print(f"SELF-TEST FAIL: the database itself fails: {failures[0]}")
                return 1
            fast = [(root, megahertz * 1000) for root, megahertz in clocks]
            found = check(design, block, fast, args.levels, args.volts, args.fraction, args.stub_um, layers)
            if not any("above" in failure for failure in found):
                print("SELF-TEST FAIL: a thousand times the frequency passes the current limit")
                return 1
            print(f"self-test: a thousand times the frequency fails: {found[0]}")
            root, _ = clocks[0]
            layer = narrow_segment(block, root_net(block, root))
            print(f"self-test: a default-width stretch on {layer} added to the trunk of {root}")
            found = check(design, block, clocks, args.levels, args.volts, args.fraction, args.stub_um, layers)
            if not any("below twice" in failure for failure in found):
                print("SELF-TEST FAIL: the narrow stretch passes")
                return 1
            print(f"self-test: the narrow stretch fails: {found[0]}")
            print("SELF-TEST PASS")
            return 0
    except (CheckError, tech_lef.LefError) as error:
        print(f"clock trunks: cannot run: {error}")
        return 2
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"CLOCK TRUNKS FAIL: {len(failures)} findings")
        return 1
    print("CLOCK TRUNKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
