"""usage: check_handoff.py HANDOFF_DIR --def FINAL_DEF [--pads doc/pads.rst] | --self-test"""

import argparse
import contextlib
import io
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_report
import tech_lef

ROOT = Path(__file__).resolve().parent.parent

TOP = "strait_brf"
SUPPLY_PINS = {"VDD", "VSS", "IOVDD", "IOVSS"}
SUPPLY_CELLS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
CORNERS = {
    "slow_1p08V_125C": {"voltage": 1.08, "temperature": 125.0, "c_unit": "1.12",
                        "io": "slow_1p08V_3p0V_125C", "sram": "slow_1p08V_125C"},
    "typ_1p20V_25C": {"voltage": 1.2, "temperature": 25.0, "c_unit": "1",
                      "io": "typ_1p2V_3p3V_25C", "sram": "typ_1p20V_25C"},
    "fast_1p32V_m40C": {"voltage": 1.32, "temperature": -40.0, "c_unit": "0.88",
                        "io": "fast_1p32V_3p6V_m40C", "sram": "fast_1p32V_m55C"},
}
MODES = ["func", "shift", "bist"]
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# seal ring and the metal fill that flow/finish.py adds
SEAL_RING = (39, 0)
METAL_FILL = [(8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]
NOTCH_FILL = "strait_brf_notch_fill"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# one step of the 5 nm manufacturing grid
TOLERANCE_UM = 0.005

# ports whose setup and hold the timing model must carry, with their clock
CHECKED_INPUTS = {"sens_pix[0]": "sens_clk", "sens_valid": "sens_clk", "sens_sof": "sens_clk",
                  "spi_mosi": "spi_sclk", "spi_cs_n": "spi_sclk"}
CHECKED_OUTPUTS = {"spi_miso": "spi_sclk"}


class CheckError(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    return path


def read_pad_list(path):
    """Net, cell and bond pad centre of each row of the pad table."""
    rows = []
    table = need(path).read_text().split(".. list-table::")[1:2]
    for block in "".join(table).split("\n   * - ")[2:]:
        cells = [cell.strip().strip("`") for cell in re.split(r"\n     - ", block.split("\n\n")[0])]
        if len(cells) != 8:
            raise CheckError(f"{path}: pad row {cells[0]} has {len(cells)} columns, not 8")
        x, y = (float(value) for value in cells[6].split(","))
        rows.append({"number": cells[0], "cell": cells[3], "net": cells[4], "bond": (x, y)})
    if not rows:
        raise CheckError(f"{path}: no pad table")
    return rows


def read_outline(path):
    """Die and notch in microns from the final DEF."""
    try:
        outline = ir_report.read_outline(Path(path))
    except ir_report.InputError as error:
        raise CheckError(str(error))
    return outline["die"], outline["notch"]


def read_netlist(path):
    text = need(path).read_text()
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        return None, [], []

    def bits(width, names):
        found = []
        for name in re.split(r"\s*,\s*", names.strip()):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                found += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                found.append(name)
        return found

    ports = []
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        ports += bits(width, names)
    wires = []
    for width, names in re.findall(r"^\s*wire\s+(\[\d+:\d+\])?\s*((?:\\\S+ |[^;\\])+);", text, re.M):
        wires += [name.lstrip("\\") for name in bits(width, names)]
    return header, ports, wires


def parse_views(folder):
    """The abstract read by OpenROAD and each Liberty file by its STA, pins listed back."""
    work = folder / "logs"
    work.mkdir(exist_ok=True)
    script = work / "parse_views.tcl"
    libraries = " ".join(f"{corner} {{{folder / 'liberty' / f'{TOP}_{corner}.lib'}}}" for corner in CORNERS)
    script.write_text(f"""if {{[catch {{
  read_lef {{{tech_lef.TECH_LEF}}}
  read_lef {{{folder / 'lef' / f'{TOP}.lef'}}}
}} error]}} {{
  puts "lef-error [string map {{"\\n" " "}} $error]"
}} else {{
  set master [[ord::get_db] findMaster {TOP}]
  if {{ $master eq "NULL" }} {{
    puts "lef-error no macro {TOP}"
  }} else {{
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts "macro [expr {{ [$master getWidth] / double($dbu) }}] [expr {{ [$master getHeight] / double($dbu) }}]"
    foreach term [$master getMTerms] {{
      foreach pin [$term getMPins] {{
        foreach box [$pin getGeometry] {{
          puts "lef-pin [$term getName] [$term getSigType] [expr {{ [$box xMin] / double($dbu) }}]\\
            [expr {{ [$box yMin] / double($dbu) }}] [expr {{ [$box xMax] / double($dbu) }}]\\
            [expr {{ [$box yMax] / double($dbu) }}]"
        }}
      }}
    }}
    foreach box [$master getObstructions] {{
      puts "lef-obstruction [[$box getTechLayer] getName] [expr {{ [$box xMin] / double($dbu) }}]\\
        [expr {{ [$box yMin] / double($dbu) }}] [expr {{ [$box xMax] / double($dbu) }}]\\
        [expr {{ [$box yMax] / double($dbu) }}]"
    }}
  }}
}}
foreach {{corner path}} {{{libraries}}} {{
  if {{ [catch {{ read_liberty $path }} error] }} {{
    puts "liberty-error $corner [string map {{"\\n" " "}} $error]"
    continue
  }}
  set cell [get_lib_cells -quiet {TOP}_$corner/{TOP}]
  if {{ [llength $cell] == 0 }} {{
    puts "liberty-error $corner no cell {TOP} in a library named {TOP}_$corner"
    continue
  }}
  foreach pin [get_lib_pins -of_objects $cell] {{
    puts "liberty-pin $corner [get_name $pin]"
  }}
}}
puts "PARSED"
""")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    (work / "parse_views.log").write_text(result.stdout + result.stderr)
    if "PARSED" not in result.stdout:
        raise CheckError("the views could not be read back (logs/parse_views.log)")
    views = {"size": None, "lef_pins": {}, "lef_obstructions": {}, "lef_errors": [], "liberty_pins": {},
             "liberty_errors": {}}
    for line in result.stdout.splitlines():
        word, _, rest = line.partition(" ")
        if word == "macro":
            views["size"] = tuple(float(value) for value in rest.split())
        elif word == "lef-pin":
            name, kind, *box = rest.split()
            views["lef_pins"].setdefault(name, {"kind": kind, "boxes": []})["boxes"].append(tuple(map(float, box)))
        elif word == "lef-obstruction":
            layer, *box = rest.split()
            views["lef_obstructions"].setdefault(layer, []).append(tuple(map(float, box)))
        elif word == "lef-error":
            views["lef_errors"].append(rest)
        elif word == "liberty-pin":
            corner, name = rest.split(" ", 1)
            views["liberty_pins"].setdefault(corner, set()).add(name.strip("{}").replace("\\", ""))
        elif word == "liberty-error":
            corner, _, error = rest.partition(" ")
            views["liberty_errors"][corner] = error
    return views


def check_lef(views, pads, die, notch):
    if views["lef_errors"]:
        return [f"lef: does not read: {views['lef_errors'][0]}"]
    failures = []
    width, height = die[2] - die[0], die[3] - die[1]
    if views["size"] is None or abs(views["size"][0] - width) > TOLERANCE_UM \
            or abs(views["size"][1] - height) > TOLERANCE_UM:
        failures.append(f"lef: size {views['size']}, the die is {width:.3f} x {height:.3f} um")
    pins = views["lef_pins"]
    nets = {pad["net"] for pad in pads}
    if set(pins) != nets:
        missing, extra = sorted(nets - set(pins)), sorted(set(pins) - nets)
        failures.append(f"lef: pins differ from the pad list, missing {missing[:5]}, not in the list {extra[:5]}")
    for pad in pads:
        boxes = pins.get(pad["net"], {"boxes": []})["boxes"]
        if not any(abs((box[0] + box[2]) / 2 - die[0] - pad["bond"][0]) <= TOLERANCE_UM
                   and abs((box[1] + box[3]) / 2 - die[1] - pad["bond"][1]) <= TOLERANCE_UM for box in boxes):
            failures.append(f"lef: pad {pad['number']} ({pad['net']}) has no pin shape centred on its bond pad "
                            f"at {pad['bond'][0]:.2f}, {pad['bond'][1]:.2f}")
    shapes = sum(len(pin["boxes"]) for pin in pins.values())
    if shapes != len(pads):
        failures.append(f"lef: {shapes} pin shapes, not one on each of the {len(pads)} bond pads")
    for name in SUPPLY_PINS & set(pins):
        if pins[name]["kind"] not in ("POWER", "GROUND"):
            failures.append(f"lef: supply pin {name} is of use {pins[name]['kind']}")

    # the die blocked on every routing layer, but for the notch
    obstructions = views["lef_obstructions"]
    bare = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    if bare:
        failures.append(f"lef: no obstruction on {', '.join(bare)}")
    for layer, boxes in obstructions.items():
        inside = [box for box in boxes if min(box[2], notch[2]) - max(box[0], notch[0]) > TOLERANCE_UM
                  and min(box[3], notch[3]) - max(box[1], notch[1]) > TOLERANCE_UM]
        if inside:
            failures.append(f"lef: {layer} obstruction ({', '.join(f'{value:g}' for value in inside[0])}) "
                            f"over the notch ({', '.join(f'{value:g}' for value in notch)})")
    print(f"lef: {len(pins)} pins with {shapes} shapes on the bond pads of the pad list, "
          f"size {views['size'][0]:.2f} x {views['size'][1]:.2f} um, "
          f"obstructions on {len(obstructions)} layers clear of the notch" if views["size"] else "lef: no size")
    return failures


def liberty_delays(text):
    values = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", text, re.S):
        for row in re.findall(r'values\s*\(([^;]*)\)\s*;', table):
            values += [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", row)]
    return values


def liberty_arcs(text):
    arcs = {}
    for block in re.split(r"\n\s*pin\s*\(", text)[1:]:
        name = block.split(")")[0].strip().strip('"')
        arcs.setdefault(name, set()).update(re.findall(r'related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*(\w+)', block))
    return arcs


def check_liberty(folder, views, pads):
    failures = []
    means = {}
    signals = {pad["net"] for pad in pads if pad["cell"] not in SUPPLY_CELLS}
    for corner, expected in CORNERS.items():
        if corner in views["liberty_errors"]:
            failures.append(f"liberty {corner}: does not read: {views['liberty_errors'][corner]}")
            continue
        missing = sorted(signals - views["liberty_pins"].get(corner, set()))
        if missing:
            failures.append(f"liberty {corner}: {len(missing)} pads of the pad list without a pin, such as {missing[0]}")
        text = need(folder / f"{TOP}_{corner}.lib").read_text()
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not voltage or not temperature or float(voltage.group(1)) != expected["voltage"] \
                or float(temperature.group(1)) != expected["temperature"]:
            failures.append(f"liberty {corner}: operating point is not {expected['voltage']} V, "
                            f"{expected['temperature']} C")
        arcs = liberty_arcs(text)
        for port, clock in CHECKED_INPUTS.items():
            kinds = {kind for related, kind in arcs.get(port, ()) if related == clock}
            if not {"setup_rising", "hold_rising"} <= kinds:
                failures.append(f"liberty {corner}: {port} has no setup and hold against {clock}")
        for port, clock in CHECKED_OUTPUTS.items():
            if not any(related == clock for related, _ in arcs.get(port, ())):
                failures.append(f"liberty {corner}: {port} has no arc from {clock}")
        delays = liberty_delays(text)
        if not delays:
            failures.append(f"liberty {corner}: no delay tables")
            continue
        means[corner] = sum(delays) / len(delays)
        print(f"liberty {corner}: reads, {len(views['liberty_pins'].get(corner, ()))} pins, "
              f"{len(delays)} delay values, mean {means[corner]:.3f} ns")
    # A fast view written with the slow corner's delays would not be faster.
    order = [means.get(corner) for corner in CORNERS]
    if None not in order and not order[0] > order[1] > order[2]:
        failures.append("liberty: mean delays do not fall from slow to typical to fast "
                        f"({', '.join(f'{value:.3f}' for value in order)} ns)")
    return failures


def spef_nets(path):
    """Header and the names of the nets that carry parasitics."""
    header = []
    names = {}
    nets = []
    with open(need(path)) as spef:
        for line in spef:
            if len(header) < 20:
                header.append(line)
            if line.startswith("*D_NET"):
                nets.append(line.split()[1])
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
    return "".join(header), [names.get(net, net.replace("\\", "")) for net in nets]


def check_spef(folder, wires, ports):
    # The ports join their bond pads to the pad cells by abutment, with no wire
    # to extract, so the netlist's count is that of its internal nets.
    failures = []
    wires = set(wires)
    for corner, expected in CORNERS.items():
        header, nets = spef_nets(folder / f"{TOP}_{corner}.spef")
        if f'*DESIGN "{TOP}"' not in header:
            failures.append(f"spef {corner}: not of design {TOP}")
        if f"*C_UNIT {expected['c_unit']} PF" not in header:
            failures.append(f"spef {corner}: capacitance unit is not {expected['c_unit']} PF")
        if len(nets) != len(wires):
            failures.append(f"spef {corner}: {len(nets)} nets, the netlist has {len(wires)}")
        unknown = sorted(set(nets) - wires - set(ports))
        missing = sorted(wires - set(nets))
        if unknown or missing:
            failures.append(f"spef {corner}: {len(missing)} nets of the netlist without parasitics "
                            f"({', '.join(missing[:3])}), {len(unknown)} not in the netlist ({', '.join(unknown[:3])})")
        print(f"spef {corner}: {len(nets)} nets, the netlist {len(wires)} apart from its {len(ports)} ports")
    return failures


def check_sdc(folder):
    failures = []
    for mode in MODES:
        need(folder / f"{mode}.sdc")
        for sourced in re.findall(r"source \[file join \$constraints (\S+)\]", (folder / f"{mode}.sdc").read_text()):
            if not (folder / sourced).is_file():
                failures.append(f"sdc: {mode}.sdc sources {sourced}, which is missing")
    effective = sorted((folder / "effective").glob("*.sdc"))
    for path in effective:
        if "create_clock" not in path.read_text():
            failures.append(f"sdc: {path.name} has no clock")
    print(f"sdc: {len(MODES)} modes, {len(effective)} effective files from the sign-off"
          + ("" if effective else " (the sign-off wrote none)"))
    return failures


def check_gds(path, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(need(path)))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return [f"gds: top cells {tops}, not {TOP}"]
    top = layout.cell(TOP)
    failures = []
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(have - want) > TOLERANCE_UM for have, want in zip(outline, die)):
        failures.append(f"gds: outline ({', '.join(f'{value:.3f}' for value in outline)}), "
                        f"the die is ({', '.join(f'{value:.3f}' for value in die)})")
    empty = []
    for layer in [SEAL_RING] + METAL_FILL:
        index = layout.find_layer(*layer)
        if index is None or top.bbox(index).empty():
            empty.append(f"{layer[0]}/{layer[1]}")
    if empty:
        failures.append(f"gds: nothing on {', '.join(empty)} (seal ring {SEAL_RING[0]}/{SEAL_RING[1]}, "
                        f"fill datatype {METAL_FILL[0][1]})")
    if not any(layout.cell(child).name == NOTCH_FILL for child in top.each_child_cell()):
        failures.append(f"gds: no {NOTCH_FILL} cell in {TOP}")
    print(f"gds: top {TOP}, outline ({', '.join(f'{value:.3f}' for value in outline)}) um as the die")
    return failures


def run_sta(script, log):
    log.write_text("")
    result = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "HANDOFF OK" not in result.stdout:
        return None
    return result.stdout


def libraries(corner):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    views = CORNERS[corner]
    return [platform / f"sg13g2_stdcell_{corner}.lib", kit / "sg13g2_io" / "lib" / f"sg13g2_io_{views['io']}.lib"] + \
        [kit / "sg13g2_sram" / "lib" / f"{macro}_{views['sram']}.lib" for macro in MACROS]


def check_with_sta(folder):
    """The netlists link, every mode's constraints read on them and the parasitics annotate them."""
    failures = []
    work = folder / "logs"
    work.mkdir(exist_ok=True)
    for corner in CORNERS:
        libs = "\n".join(f"read_liberty {{{lib}}}" for lib in libraries(corner))
        expected = re.search(r"handoff: Found (\d+) unannotated drivers, 0 of them",
                             (folder / "logs" / f"liberty_{corner}.log").read_text()) \
            if (folder / "logs" / f"liberty_{corner}.log").is_file() else None
        if expected is None:
            failures.append(f"sta {corner}: the Liberty session's log has no annotation count")
            continue
        script = work / f"check_{corner}.tcl"
        script.write_text(f"""if {{[catch {{
{libs}
read_verilog {{{folder / 'netlist' / f'{TOP}.v'}}}
link_design {TOP}
read_sdc {{{folder / 'sdc' / 'func.sdc'}}}
read_spef {{{folder / 'spef' / f'{TOP}_{corner}.spef'}}}
report_parasitic_annotation
puts "cells [llength [get_cells *]]"
}} error]}} {{ puts "Error: $error"; exit 1 }}
puts "HANDOFF OK"
""")
        output = run_sta(script, work / f"check_{corner}.log")
        found = re.search(r"Found (\d+) unannotated drivers", output or "")
        if output is None or found is None:
            failures.append(f"sta {corner}: the netlist, func.sdc or the SPEF did not read (logs/check_{corner}.log)")
        elif found.group(1) != expected.group(1):
            failures.append(f"sta {corner}: {found.group(1)} unannotated drivers on the netlist, "
                            f"{expected.group(1)} on the database")
        else:
            print(f"sta {corner}: netlist, func.sdc and SPEF read, {found.group(1)} unannotated drivers as on the database")

    libs = "\n".join(f"read_liberty {{{lib}}}" for lib in libraries("slow_1p08V_125C"))
    for name, netlist, sdc in [("shift", f"{TOP}.v", "shift.sdc"), ("bist", f"{TOP}.v", "bist.sdc"),
                               ("power", f"{TOP}.pg.v", "func.sdc")]:
        script = work / f"check_{name}.tcl"
        script.write_text(f"""if {{[catch {{
{libs}
read_verilog {{{folder / 'netlist' / netlist}}}
link_design {TOP}
read_sdc {{{folder / 'sdc' / sdc}}}
puts "clocks [llength [all_clocks]]"
}} error]}} {{ puts "Error: $error"; exit 1 }}
puts "HANDOFF OK"
""")
        output = run_sta(script, work / f"check_{name}.log")
        clocks = re.search(r"clocks (\d+)", output or "")
        if output is None or clocks is None or int(clocks.group(1)) == 0:
            failures.append(f"sta {name}: {netlist} with {sdc} did not read (logs/check_{name}.log)")
        else:
            print(f"sta {name}: {netlist} links and {sdc} gives {clocks.group(1)} clocks")
    return failures


def check(folder, def_path, pads_path, with_sta=True):
    failures = []
    die, notch = read_outline(def_path)
    pads = read_pad_list(pads_path)
    header, ports, wires = read_netlist(folder / "netlist" / f"{TOP}.v")
    if header is None or not ports:
        return [f"netlist: no module {TOP} with ports in {folder / 'netlist'}"]
    pg_header, pg_ports, _ = read_netlist(folder / "netlist" / f"{TOP}.pg.v")
    if pg_header is None or not SUPPLY_PINS <= set(pg_ports):
        failures.append("netlist: the netlist with supply pins has no supply ports")
    if SUPPLY_PINS & set(ports):
        failures.append("netlist: the netlist without supply pins has supply ports")
    signals = {pad["net"] for pad in pads if pad["cell"] not in SUPPLY_CELLS}
    if set(ports) != signals:
        failures.append(f"netlist: ports differ from the signal pads of the pad list "
                        f"({sorted(signals - set(ports))[:3]} missing, {sorted(set(ports) - signals)[:3]} extra)")
    print(f"netlist: {len(ports)} ports, {len(pg_ports)} with the supplies, {len(wires)} internal nets")

    views = parse_views(folder)
    failures += check_lef(views, pads, die, notch)
    failures += check_liberty(folder / "liberty", views, pads)
    failures += check_spef(folder / "spef", wires, ports)
    failures += check_sdc(folder / "sdc")
    failures += check_gds(folder / "gds" / f"{TOP}.gds", die)
    if with_sta:
        failures += check_with_sta(folder)
    return failures


PAD_ROWS = [("clk", "sg13g2_IOPadIn", (20, 5)), ("sens_clk", "sg13g2_IOPadIn", (40, 5)),
            ("sens_valid", "sg13g2_IOPadIn", (60, 5)), ("sens_sof", "sg13g2_IOPadIn", (80, 5)),
            ("sens_pix[0]", "sg13g2_IOPadIn", (95, 20)), ("sens_pix[1]", "sg13g2_IOPadIn", (95, 40)),
            ("spi_sclk", "sg13g2_IOPadIn", (95, 60)), ("spi_mosi", "sg13g2_IOPadIn", (80, 75)),
            ("spi_cs_n", "sg13g2_IOPadIn", (60, 75)), ("spi_miso", "sg13g2_IOPadOut16mA", (40, 75)),
            ("VDD", "sg13g2_IOPadVdd", (20, 75)), ("VDD", "sg13g2_IOPadVdd", (5, 60)),
            ("VSS", "sg13g2_IOPadVss", (5, 40)), ("IOVDD", "sg13g2_IOPadIOVdd", (5, 20)),
            ("IOVSS", "sg13g2_IOPadIOVss", (5, 10))]


def write_sample(folder):
    """A small hand-off folder of a 100 um by 80 um die that passes."""
    for sub in ("netlist", "lef", "liberty", "spef", "sdc/effective", "gds"):
        (folder / sub).mkdir(parents=True)
    rows = ["Pad list", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [["Number", "Edge", "Instance", "Cell", "Net", "Offset (um)", "Bond pad (um)", "Faces"]] + \
            [[str(number), "west", f"``u_pad_{number}``", f"``{cell}``", f"``{net}``", "0.00",
              f"{x:.2f}, {y:.2f}", "arm"] for number, (net, cell, (x, y)) in enumerate(PAD_ROWS, 1)]:
        rows += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    (folder / "pads.rst").write_text("\n".join(rows) + "\n")
    rows = [f"ROW ROW_{index} CoreSite 20000 {20000 + 6000 * index} N DO 100 BY 1 STEP 600 0 ;" for index in range(7)]
    (folder / "final.def").write_text("\n".join(
        ["VERSION 5.8 ;", "DESIGN strait_brf ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 80000 ) ;"]
        + rows + ["COMPONENTS 1 ;", "    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 0 55000 ) N ;", "END COMPONENTS",
                  "BLOCKAGES 1 ;", "    - PLACEMENT RECT ( 60000 44000 ) ( 80000 62000 ) ;", "END BLOCKAGES",
                  "END DESIGN", ""]))

    signals = [net for net, cell, _ in PAD_ROWS if cell not in SUPPLY_CELLS]
    scalars = [net for net in signals if "[" not in net]
    (folder / "netlist" / f"{TOP}.v").write_text(
        f"module {TOP} ({', '.join(scalars + ['sens_pix'])});\n"
        + "".join(f" {'output' if net == 'spi_miso' else 'input'} {net};\n" for net in scalars)
        + " input [1:0] sens_pix;\n wire \\u_core.net_a ;\n wire net_b;\nendmodule\n")
    (folder / "netlist" / f"{TOP}.pg.v").write_text(
        f"module {TOP} (clk, VDD, VSS, IOVDD, IOVSS);\n input clk;\n inout VDD;\n inout VSS;\n"
        " inout IOVDD;\n inout IOVSS;\nendmodule\n")

    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {TOP}", "  CLASS BLOCK ;",
           "  ORIGIN 0 0 ;", f"  FOREIGN {TOP} 0 0 ;", "  SIZE 100 BY 80 ;"]
    for net in dict.fromkeys(net for net, _, _ in PAD_ROWS):
        use = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}.get(net, "SIGNAL")
        lef += [f"  PIN {net}", f"    DIRECTION {'INOUT' if use != 'SIGNAL' else 'INPUT'} ;", f"    USE {use} ;"]
        for other, _, (x, y) in PAD_ROWS:
            if other == net:
                lef += ["    PORT", "      LAYER TopMetal2 ;", f"        RECT {x - 2} {y - 2} {x + 2} {y + 2} ;", "    END"]
        lef.append(f"  END {net}")
    lef.append("  OBS")
    for layer in ROUTING_LAYERS:
        lef += [f"    LAYER {layer} ;", "      RECT 2 2 98 44 ;", "      RECT 2 62 98 78 ;", "      RECT 2 44 60 62 ;",
                "      RECT 80 44 98 62 ;"]
    lef.append("  END")
    (folder / "lef" / f"{TOP}.lef").write_text("\n".join(lef + [f"END {TOP}", "END LIBRARY", ""]))

    for corner, views in CORNERS.items():
        scale = {"slow_1p08V_125C": 2.0, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.5}[corner]
        pins = []
        for net in signals:
            arcs = []
            if net in CHECKED_INPUTS:
                arcs = [(CHECKED_INPUTS[net], "setup_rising"), (CHECKED_INPUTS[net], "hold_rising")]
            elif net in CHECKED_OUTPUTS:
                arcs = [(CHECKED_OUTPUTS[net], "falling_edge")]
            direction = "output" if net in CHECKED_OUTPUTS else "input"
            pins.append(f'    pin("{net}") {{\n      direction : {direction};\n' + "".join(
                f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : {kind};\n'
                + (f'        rise_constraint(scalar) {{ values("{scale}"); }}\n'
                   f'        fall_constraint(scalar) {{ values("{scale}"); }}\n' if "rising" in kind else
                   f'        cell_rise(scalar) {{ values("{scale}"); }}\n'
                   f'        cell_fall(scalar) {{ values("{scale}"); }}\n')
                + "      }\n" for clock, kind in arcs) + "    }\n")
        (folder / "liberty" / f"{TOP}_{corner}.lib").write_text(
            f"library ({TOP}_{corner}) {{\n  time_unit : \"1ns\";\n  capacitive_load_unit (1,pF);\n"
            f"  nom_temperature : {views['temperature']};\n  nom_voltage : {views['voltage']};\n"
            f"  cell (\"{TOP}\") {{\n{''.join(pins)}  }}\n}}\n")
        (folder / "spef" / f"{TOP}_{corner}.spef").write_text(
            f'*SPEF "ieee 1481-1999"\n*DESIGN "{TOP}"\n*C_UNIT {views["c_unit"]} PF\n\n'
            "*NAME_MAP\n*1 u_core\\.net_a\n*2 net_b\n\n*D_NET *1 0.1\n*END\n\n*D_NET *2 0.1\n*END\n")
    for mode in MODES:
        (folder / "sdc" / f"{mode}.sdc").write_text(f"set mode {mode}\nsource [file join $constraints clocks.tcl]\n")
    (folder / "sdc" / "clocks.tcl").write_text("create_clock -name clk -period 7.5 [get_ports clk]\n")
    write_gds(folder / "gds" / f"{TOP}.gds", (0, 0, 100, 80))


def write_gds(path, outline, notch_fill=True):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(*SEAL_RING)).insert(db.DBox(*outline))
    for layer in METAL_FILL:
        top.shapes(layout.layer(*layer)).insert(db.DBox(40, 30, 42, 32))
    if notch_fill:
        fill = layout.create_cell(NOTCH_FILL)
        fill.shapes(layout.layer(*METAL_FILL[0])).insert(db.DBox(0, 0, 2, 2))
        top.insert(db.CellInstArray(fill.cell_index(), db.Trans(db.Point(70000, 50000))))
    layout.write(str(path))


def self_test():
    """The sample folder passes, then each broken copy must fail."""
    with tempfile.TemporaryDirectory() as temporary:
        folder = Path(temporary)
        write_sample(folder)
        def_path, pads_path = folder / "final.def", folder / "pads.rst"
        failures = check(folder, def_path, pads_path, with_sta=False)
        if failures:
            print(f"self-test: the sample folder fails: {failures}")
            return False

        lef = folder / "lef" / f"{TOP}.lef"
        slow = folder / "liberty" / f"{TOP}_slow_1p08V_125C.lib"
        fast = folder / "liberty" / f"{TOP}_fast_1p32V_m40C.lib"
        spef = folder / "spef" / f"{TOP}_typ_1p20V_25C.spef"
        gds = folder / "gds" / f"{TOP}.gds"
        cases = [
            ("GDS outline wider than the die", gds, lambda: write_gds(gds, (0, 0, 101, 80))),
            ("GDS without the notch's fill cell", gds, lambda: write_gds(gds, (0, 0, 100, 80), notch_fill=False)),
            ("die in the DEF larger than the views", def_path, ("( 100000 80000 )", "( 100000 90000 )")),
            ("abstract that does not parse", lef, ("  END clk\n", "  END clock\n")),
            ("pin of the pad list missing from the abstract", lef, ("spi_miso\n", "spi_misx\n")),
            ("pin shape away from its bond pad", lef, ("RECT 93 18 97 22", "RECT 83 18 87 22")),
            ("one bond pad without a pin shape", lef,
             ("    PORT\n      LAYER TopMetal2 ;\n        RECT 3 58 7 62 ;\n    END\n", "")),
            ("abstract blocked over the notch", lef, ("RECT 2 2 98 44 ;", "RECT 2 2 98 78 ;")),
            ("abstract without an obstruction on TopMetal2", lef,
             ("    LAYER TopMetal2 ;\n      RECT 2 2 98 44 ;\n      RECT 2 62 98 78 ;\n      RECT 2 44 60 62 ;\n"
              "      RECT 80 44 98 62 ;\n", "")),
            ("pad in the list that the views lack", pads_path, ("``spi_cs_n``", "``spi_hold_n``")),
            ("Liberty that does not parse", slow, ("  cell (", "  cell (( (")),
            ("Liberty without a pin of the pad list", slow, ('pin("sens_valid")', 'pin("sens_valiq")')),
            ("fast model with the slow delays", fast, ('values("0.5")', 'values("2.0")')),
            ("model at the wrong temperature", slow, ("nom_temperature : 125.0", "nom_temperature : 25.0")),
            ("input without its setup check", slow, ("timing_type : setup_rising", "timing_type : combinational")),
            ("parasitics at the wrong scale", fast.parent.parent / "spef" / f"{TOP}_fast_1p32V_m40C.spef",
             ("0.88 PF", "1 PF")),
            ("SPEF with one net fewer than the netlist", spef, ("*D_NET *2 0.1\n*END\n", "")),
            ("constraint file missing", folder / "sdc" / "clocks.tcl", None),
            ("netlist missing", folder / "netlist" / f"{TOP}.v", None),
        ]
        outcomes = []
        for name, path, change in cases:
            saved = path.read_bytes()
            if change is None:
                path.unlink()
            elif callable(change):
                change()
            else:
                if change[0].encode() not in saved:
                    raise SystemExit(f"self-test: {name}: '{change[0]}' not in {path.name}")
                path.write_bytes(saved.replace(change[0].encode(), change[1].encode()))
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    found = check(folder, def_path, pads_path, with_sta=False)
            except (FileNotFoundError, CheckError) as error:
                found = [str(error)]
            path.write_bytes(saved)
            outcomes.append((name, found))
    for name, found in outcomes:
        print(f"self-test: {name}: {'caught: ' + found[0] if found else 'MISSED'}")
    return all(found for _, found in outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, help="final DEF, for the die")
    parser.add_argument("--pads", type=Path, default=ROOT / "doc" / "pads.rst")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        if not self_test():
            print("hand-off self-test: FAIL")
            return 1
        print("hand-off self-test: PASS")
        return 0
    if args.folder is None or args.def_path is None:
        parser.error("the hand-off folder and --def are needed")
    try:
        failures = check(args.folder, args.def_path, args.pads)
    except (FileNotFoundError, CheckError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"hand-off: {failure}")
    print(f"hand-off views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
