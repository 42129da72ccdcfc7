"""usage: openroad -python -exit scripts/check_signal_layers.py ROUTED_ODB [--top Metal5] [--self-test]

Signal wires stay on Metal1 to the top routing layer. Shapes above it are
allowed only for a port's pin that lies on a bond pad of the same net.
"""

import argparse
import sys

import odb

BOND_PAD = "bondpad_70x70"


class CheckError(Exception):
    pass


def via_layers(decoder):
    via = decoder.getTechVia() or decoder.getVia()
    if via is None:
        raise CheckError("a via without a definition")
    return [via.getTopLayer(), via.getBottomLayer()]


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return layers
        if op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layers.update(via_layers(decoder))
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                    odb.dbWireDecoder.RECT):
            if decoder.getLayer() is not None:
                layers.add(decoder.getLayer())


def inside(box, outer):
    return (box.xMin() >= outer.xMin() and box.yMin() >= outer.yMin()
            and box.xMax() <= outer.xMax() and box.yMax() <= outer.yMax())


def findings(block, top):
    found = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        high = set()
        if net.getWire() is not None:
            high |= {layer.getName() for layer in wire_layers(net.getWire())
                     if layer.getRoutingLevel() > top}
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(layer.getName())
        pads = [iterm.getInst().getBBox() for iterm in net.getITerms()
                if iterm.getInst().getMaster().getName() == BOND_PAD]
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getRoutingLevel() > top and not any(inside(box, pad) for pad in pads):
                        high.add(f"{layer.getName()} pin off its bond pad")
        if high:
            found.append(f"{net.getName()}: {', '.join(sorted(high))}")
    return found


def check(block, top_name):
    top = block.getDataBase().getTech().findLayer(top_name)
    if top is None or top.getRoutingLevel() == 0:
        raise CheckError(f"{top_name} is not a routing layer")
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    if routed == 0:
        raise CheckError("no net has routed wires")
    return findings(block, top.getRoutingLevel()), routed


def self_test(block, top_name):
    tech = block.getDataBase().getTech()
    above = [layer for layer in tech.getLayers()
             if layer.getRoutingLevel() > tech.findLayer(top_name).getRoutingLevel()]
    net = odb.dbNet_create(block, "self_test_high_wire")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(above[0], "ROUTED")
    encoder.addPoint(400000, 400000)
    encoder.addPoint(410000, 400000)
    encoder.end()
    found, _ = check(block, top_name)
    if not any(line.startswith("self_test_high_wire:") for line in found):
        raise CheckError("self-test: a wire on {above[0].getName()} was not found")
    print(f"self-test: a planted wire on {above[0].getName()} is found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--top", default="Metal5")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    try:
        if odb.read_db(db, args.odb) is None:
            raise CheckError(f"cannot read {args.odb}")
        block = db.getChip().getBlock()
        if args.self_test:
            self_test(block, args.top)
            return 0
        found, routed = check(block, args.top)
    except CheckError as error:
        print(f"FAIL signal layers: {error}")
        return 1
    for line in found[:20]:
        print(f"  {line}")
    if found:
        print(f"FAIL signal layers: {len(found)} of {routed} routed nets above {args.top}")
        return 1
    print(f"PASS signal layers: {routed} routed nets on {args.top} and below; ports above it only on their bond pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
