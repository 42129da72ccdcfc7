#!/usr/bin/env python3
import argparse
import json
import random
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "strait_brf" / "base"
CHAINS = 8
PERIOD_NS = 40
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SRAM_INSTANCES = [f"u_core.u_strip_{index}.u_sram" for index in range(10)] + \
    ["u_core.u_coef_ram.u_sram", "u_core.u_work_ram.u_sram", "u_core.u_scratch_ram.u_sram"]
FLUSH = [0, 0, 1, 1]

# Inputs change and outputs are read 1 ns after the rising clk edge, so a
# falling-edge flop at a chain's head takes its bit in the same cycle as the
# first rising-edge flop behind it.
TESTBENCH = """
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clk = 1'b1;
  logic [23:0] sens_pix = '0;
  logic scan_en = 1'b1;
  logic [8:0] stimulus [CYCLES];
  wire [23:0] out_pix;
  wire [3:0] ana_io;
  wire out_clk;
  wire out_sof;
  wire out_valid;
  wire spi_miso;

  strait_brf dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .sens_clk(1'b0),
    .sens_valid(1'b0),
    .sens_sof(1'b0),
    .sens_pix(sens_pix),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .out_clk(out_clk),
    .out_pix(out_pix),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .ana_io(ana_io)
  );

  initial begin
    $readmemh("{stimulus}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      if (cycle > 0)
        $display("obs %0d %02h", cycle - 1, out_pix[7:0]);
      sens_pix[7:0] = stimulus[cycle][7:0];
      scan_en = stimulus[cycle][8];
      #{low_at} clk = 1'b0;
      #{sample_at};
      if (!scan_en) begin
{douts}
      end
      #{rest} clk = 1'b1;
    end
    #1 $display("obs %0d %02h", CYCLES - 1, out_pix[7:0]);
    $display("done %0d", CYCLES);
    $finish;
  end
endmodule
"""


class SimError(Exception):
    pass


def read_chains(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "clock", "edge"]:
        raise SimError(f"{path}: missing header 'chain position instance clock edge'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[4] not in ("rise", "fall"):
            raise SimError(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise SimError(f"{path}:{number}: chain {chain} position {position} out of order")
        entries.append((fields[2], fields[4]))
    if sorted(chains) != list(range(CHAINS)):
        raise SimError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains[index] for index in range(CHAINS)]


def latency(chain):
    # count in half cycles, falling edges at odd times
    time = 0
    for _, edge in chain:
        time += 1
        if (time % 2 == 1) != (edge == "fall"):
            time += 1
    return (time + 1) // 2 - 1


def trace(chain, enables):
    # Labels what each cycle's output carries: ("in", c) for the scan-in bit
    # of cycle c, ("cap", p) for position p's captured value, None before the
    # chain is flushed. Also labels the state that each capture starts from.
    falling = [edge == "fall" for _, edge in chain]
    state = [None] * len(chain)
    outputs = []
    loaded = []
    head_only = not any(falling[1:])
    for cycle, enable in enumerate(enables):
        if enable and head_only:
            if falling[0]:
                state[0] = ("in", cycle)
                state = [state[0]] + state[:-1]
            else:
                state = [("in", cycle)] + state[:-1]
        elif enable:
            for edge_falls in (True, False):
                state = [(("in", cycle) if position == 0 else state[position - 1])
                         if falling[position] == edge_falls else state[position]
                         for position in range(len(chain))]
        else:
            loaded.append(list(state))
            state = [("cap", position) for position in range(len(chain))]
        outputs.append(state[-1])
    return outputs, loaded


class Plan:
    # shift check, then one load, capture and unload
    def __init__(self, chains):
        longest = max(len(chain) for chain in chains)
        self.flush = len(FLUSH) * ((longest + 8) // len(FLUSH) + 1)
        self.unique = 16 + 2 * longest + 64
        self.load_start = self.flush + self.unique
        self.capture = self.load_start + longest + 2
        self.cycles = self.capture + 1 + longest + 2
        self.enables = [cycle != self.capture for cycle in range(self.cycles)]
        self.columns = []
        for index in range(CHAINS):
            stream = random.Random(0x5CA7 + index)
            column = [FLUSH[cycle % len(FLUSH)] for cycle in range(self.flush)]
            column += [int(bit == index) for bit in range(CHAINS)] + [int(bit != index) for bit in range(CHAINS)]
            column += [stream.getrandbits(1) for _ in range(self.cycles - len(column))]
            self.columns.append(column)
        self.traces = [trace(chain, self.enables) for chain in chains]

    def load(self, index, values):
        # sets the scan-in bits that leave values in chain index before the capture
        for position, label in enumerate(self.traces[index][1][0]):
            if label is None or label[0] != "in" or not self.load_start <= label[1] < self.capture:
                raise SimError(f"chain {index} position {position} is not filled by the load")
            self.columns[index][label[1]] = values[position]

    def loaded(self, index):
        return [self.columns[index][label[1]] for label in self.traces[index][1][0]]

    def words(self):
        return [(int(self.enables[cycle]) << 8) | sum(self.columns[index][cycle] << index for index in range(CHAINS))
                for cycle in range(self.cycles)]


def build(work, netlist, stimulus_path, cycles):
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models.liberty_models(work)
    srams = [cell_models.SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    srams += [cell_models.SRAM_MODELS / f"{name}.v" for name in SRAMS]
    for path in srams:
        if not path.is_file():
            raise SimError(f"SRAM model {path} not found")
    empty = cell_models.empty_models(work, netlist, [models, *srams])
    half = PERIOD_NS // 2
    douts = "\n".join(f'        $display("dout {index} %h", dut.\\{instance} .A_DOUT);'
                      for index, instance in enumerate(SRAM_INSTANCES))
    bench = work / "scan_shift_tb.sv"
    bench.write_text(TESTBENCH.format(cycles=cycles, stimulus=stimulus_path, low_at=half - 1,
                                      sample_at=half // 2, rest=half - half // 2, douts=douts))
    binary = work / "obj" / "Vscan_shift_tb"
    shutil.rmtree(work / "obj", ignore_errors=True)
    cell_models.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-j", "3",
                     "--Mdir", str(work / "obj"), "-o", binary.name,
                     str(bench), str(models), str(empty), *map(str, srams), str(netlist)],
                    work / "verilator.log", 3600)
    if not binary.is_file():
        raise SimError(f"Verilator left no binary at {binary}")
    return binary


def simulate(binary, work, cycles):
    output = cell_models.run([str(binary)], work / "sim.log", 900)
    observed = {}
    douts = {}
    finished = False
    for line in output.splitlines():
        if match := re.fullmatch(r"obs (\d+) ([0-9a-f]{2})", line):
            observed[int(match.group(1))] = int(match.group(2), 16)
        elif match := re.fullmatch(r"dout (\d+) ([0-9a-f]+)", line):
            douts[int(match.group(1))] = match.group(2)
        elif re.fullmatch(rf"done {cycles}", line):
            finished = True
        elif not line.startswith("- ") and line.strip():
            raise SimError(f"unexpected simulator line: {line}")
    if not finished or len(observed) != cycles:
        raise SimError(f"simulation ended after {len(observed)} of {cycles} cycles")
    if sorted(douts) != list(range(len(SRAM_INSTANCES))):
        raise SimError(f"SRAM outputs of the capture cycle missing: {sorted(douts)}")
    return [observed[cycle] for cycle in range(cycles)], douts


def measured_delay(plan, index, observed):
    # offset of the chain's own random sequence in its output
    start = plan.flush + 16
    sent = "".join(str(bit) for bit in plan.columns[index][start:start + 128])
    seen = "".join(str(word >> index & 1) for word in observed[:plan.load_start])
    found = seen.find(sent)
    return None if found < 0 else found - start


def compare(chains, plan, observed, captured):
    failures = []
    for index, chain in enumerate(chains):
        outputs = plan.traces[index][0]
        shift_errors = []
        capture_errors = []
        checked = compared = 0
        for cycle, label in enumerate(outputs):
            if label is None:
                continue
            bit = observed[cycle] >> index & 1
            if label[0] == "in":
                checked += 1
                if bit != plan.columns[index][label[1]]:
                    shift_errors.append(cycle)
            elif captured[index][label[1]] is not None:
                compared += 1
                if bit != captured[index][label[1]]:
                    capture_errors.append(chain[label[1]][0])
        delay = measured_delay(plan, index, observed)
        if checked < 2 * len(chain):
            raise SimError(f"chain {index}: only {checked} shifted bits checked against {len(chain)} flops")
        status = "PASS"
        if shift_errors or capture_errors:
            status = f"FAIL, {len(shift_errors)} shifted bits wrong, {len(capture_errors)} captured bits wrong"
            failures.append(index)
        delay_text = "not found" if delay is None else str(delay)
        print(f"chain {index}: {len(chain)} flops, shift delay {latency(chain)} cycles (measured {delay_text}), "
              f"{checked} shifted bits, {compared} captured bits against the RTL, {status}")
        for name in capture_errors[:5]:
            print(f"  captured value differs from the RTL: {name}")
    return failures


# The frontend cannot elaborate the top's concurrent assertion, so assertions
# are left out as synthesis leaves them out. They hold no register.
RTL_SCRIPT = """
read_liberty -lib {stdcell}
read_liberty -lib {io}
read_verilog -DFUNCTIONAL -lib {srams}
read_slang {files} --top strait_brf --ignore-assertions
hierarchy -top strait_brf
proc
flatten
opt_clean
write_json {before}
opt -full
opt -full
techmap
opt -fast -full
abc
opt -fast
abc
opt -fast
write_json {after}
"""


def flop_bits(path):
    # the register bits of the elaborated RTL, keyed by the net bits they drive
    module = json.loads(Path(path).read_text())["modules"]["strait_brf"]
    owners = {}
    drivers = {}
    for cell, data in module["cells"].items():
        if cell.startswith("$driver$") and "dff" in data["type"]:
            name = cell[len("$driver$"):]
            drivers[name] = len(data["connections"]["Q"])
            for index, bit in enumerate(data["connections"]["Q"]):
                if isinstance(bit, int):
                    owners[bit] = (name, index)
    netbits = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if bit in owners:
                netbits.setdefault((name, index + net.get("offset", 0)), []).append(owners[bit])
    return module, drivers, netbits


def merged_bits(path, netbits):
    # RTL register bits that share one flop after the bit-level passes
    module = json.loads(Path(path).read_text())["modules"]["strait_brf"]
    flops = set()
    for data in module["cells"].values():
        if "dff" in data["type"].lower():
            flops.update(bit for bit in data["connections"]["Q"] if isinstance(bit, int))
    shared = {}
    constants = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            key = (name, index + net.get("offset", 0))
            if key not in netbits:
                continue
            if bit in flops:
                shared.setdefault(bit, set()).add(netbits[key])
            elif isinstance(bit, str):
                constants[netbits[key]] = bit
    groups = {}
    for members in shared.values():
        for member in members:
            groups.setdefault(member, set()).update(members)
    return {member: sorted(members) for member, members in groups.items()}, constants


def rtl_inventory(work, root):
    files = [str(path) for path in rtl_files(root)]
    before, after = work / "rtl_before.json", work / "rtl_after.json"
    script = work / "rtl_inventory.ys"
    script.write_text(RTL_SCRIPT.format(stdcell=cell_models.STDCELL_LIB, io=cell_models.IO_LIB,
                                        srams=" ".join(str(cell_models.SRAM_MODELS / f"{name}.v") for name in SRAMS),
                                        files=" ".join(files), before=before, after=after))
    cell_models.run(["yosys", "-q", "-m", "slang", "-s", str(script)], work / "rtl_inventory.log", 600)
    module, drivers, netbits = flop_bits(before)
    netbits = {key: owners[0] for key, owners in netbits.items() if len(owners) == 1}
    memories = {name: (data["width"], data["size"], data.get("start_offset", 0))
                for name, data in module.get("memories", {}).items() if not name.startswith("$")}
    groups, constants = merged_bits(after, netbits)
    return drivers, netbits, memories, groups, constants


def rtl_names(chains, netbits, memories):
    # the RTL register bit of each chain flop, where the RTL names it
    parsed = {}
    for index, chain in enumerate(chains):
        for position, (instance, _) in enumerate(chain):
            match = re.fullmatch(r"(.*?)((?:\[\d+\])*)\$_(\w+?)_", instance.replace("\\", ""))
            if not match:
                continue
            indices = [int(number) for number in re.findall(r"\d+", match.group(2))]
            inverted = re.search(r"_[PN][PN]1[PN]?$", "_" + match.group(3)) is not None
            parsed[(index, position)] = (match.group(1), indices, inverted)
    usable = {}
    for (index, position), (base, indices, _) in parsed.items():
        if base in memories:
            width, size, start = memories[base]
            ok = len(indices) == 2 and start <= indices[0] < start + size and 0 <= indices[1] < width
        else:
            ok = len(indices) <= 1 and (base, indices[0] if indices else 0) in netbits
        usable[base] = usable.get(base, True) and ok
    names = {}
    for key, (base, indices, inverted) in parsed.items():
        if not usable[base]:
            continue
        if base in memories:
            names[key] = (base, indices[0], indices[1], inverted)
        else:
            driver, bit = netbits[(base, indices[0] if indices else 0)]
            names[key] = (driver, None, bit, inverted)
    return names


def stand_ins(names, groups):
    # RTL register bits with no flop of their own take the value of the flop
    # that synthesis merged them into
    own = {(base, bit) for base, word, bit, _ in names.values() if word is None}
    shared, missing = {}, {}
    for members in sorted({tuple(members) for members in groups.values()}):
        absent = [member for member in members if member not in own]
        present = [member for member in members if member in own]
        if absent and present:
            number = len(missing)
            missing[number] = absent
            shared.update((member, number) for member in present)
    return shared, missing


RTL_TESTBENCH = """
`timescale 1ns/1ps
module scan_capture_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  wire [23:0] out_pix;
  wire [3:0] ana_io;
  wire out_clk;
  wire out_sof;
  wire out_valid;
  wire spi_miso;
{declarations}

  strait_brf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .sens_clk(1'b0),
    .sens_valid(1'b0),
    .sens_sof(1'b0),
    .sens_pix(24'h{sens_pix:06x}),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .out_clk(out_clk),
    .out_pix(out_pix),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .ana_io(ana_io)
  );

  // A few edges under reset with scan_en high open the clock gates, as the
  // shift does on the netlist. The load is written in the high phase after
  // the last edge, and the capture edge follows with scan_en low.
  initial begin
    repeat (3) begin
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
    end
    #{half} clk = 1'b1;
    #0.5 rst_n = 1'b1;
    #0.5 scan_en = 1'b0;
{checks}
{deposits}
    #{low_at} clk = 1'b0;
    #{half} clk = 1'b1;
    #1;
{reads}
    $display("done");
    $finish;
  end
endmodule
"""


def rtl_capture(work, root, chains, plan, names, shared, missing, drivers, memories, douts):
    # RTL state after the capture edge, for every chain flop the RTL names
    targets = {}
    for (index, position), (base, word, bit, inverted) in names.items():
        value = plan.loaded(index)[position] ^ int(inverted)
        if word is not None:
            targets.setdefault((base, word), {})[bit] = value
            continue
        targets.setdefault((base, None), {})[bit] = value
        for alias, alias_bit in missing.get(shared.get((base, bit)), []):
            targets.setdefault((alias, None), {})[alias_bit] = value
    declarations, checks, deposits, reads = [], [], [], []
    numbers = {}
    for number, ((base, word), bits) in enumerate(sorted(targets.items(), key=lambda item: (item[0][0], item[0][1] or 0))):
        numbers[(base, word)] = number
        width = memories[base][0] if word is not None else drivers[base]
        path = f"dut.{base}" + (f"[{word}]" if word is not None else "")
        declarations.append(f"  logic [{width - 1}:0] value_{number};")
        checks.append(f'    if ($bits({path}) != {width}) $display("width {number} %0d", $bits({path}));')
        deposits.append(f"    value_{number} = {path};")
        deposits += [f"    value_{number}[{bit}] = 1'b{value};" for bit, value in sorted(bits.items())]
        deposits.append(f"    {path} = value_{number};")
        reads.append(f'    $display("reg {number} %b", {path});')
    for index, instance in enumerate(SRAM_INSTANCES):
        deposits.append(f"    dut.{instance}.i_SRAM_1P_behavioral_bm_bist.dr_r = 'h{douts[index]};")
    sens_pix = sum(plan.columns[index][plan.capture] << index for index in range(CHAINS))
    half = PERIOD_NS // 2
    bench = work / "scan_capture_tb.sv"
    bench.write_text(RTL_TESTBENCH.format(declarations="\n".join(declarations), sens_pix=sens_pix, half=half,
                                          low_at=half - 1, checks="\n".join(checks),
                                          deposits="\n".join(deposits), reads="\n".join(reads)))
    models = cell_models.liberty_models(work)
    srams = [cell_models.SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    srams += [cell_models.SRAM_MODELS / f"{name}.v" for name in SRAMS]
    binary = work / "rtl_obj" / "Vscan_capture_tb"
    shutil.rmtree(work / "rtl_obj", ignore_errors=True)
    files = [str(path) for path in rtl_files(root)]
    # The load writes enum registers from plain vectors, and a random load
    # breaks the RTL's own assertions, so they are left out.
    cell_models.run(["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-ENUMVALUE",
                     "-DFUNCTIONAL", "--top-module", "scan_capture_tb", "-j", "3",
                     "--Mdir", str(work / "rtl_obj"), "-o", binary.name,
                     str(bench), str(models), *map(str, srams), *files],
                    work / "rtl_verilator.log", 3600)
    if not binary.is_file():
        raise SimError(f"Verilator left no binary at {binary}")
    output = cell_models.run([str(binary)], work / "rtl_sim.log", 600)
    values = {}
    finished = False
    for line in output.splitlines():
        if match := re.fullmatch(r"reg (\d+) ([01]+)", line):
            values[int(match.group(1))] = match.group(2)
        elif match := re.fullmatch(r"width (\d+) (\d+)", line):
            raise SimError(f"RTL register {match.group(1)} is {match.group(2)} bits wide, not as elaborated")
        elif line == "done":
            finished = True
        elif not line.startswith("- ") and line.strip():
            raise SimError(f"unexpected RTL simulator line: {line}")
    if not finished or len(values) != len(numbers):
        raise SimError(f"RTL simulation read {len(values)} of {len(numbers)} registers")
    captured = [[None] * len(chain) for chain in chains]
    for (index, position), (base, word, bit, inverted) in names.items():
        text = values[numbers[(base, word)]]
        captured[index][position] = int(text[len(text) - 1 - bit]) ^ int(inverted)
    return captured


def rtl_files(root):
    design = json.loads((root / "design.json").read_text())
    return [root / name for name in design["files"]]


def run_netlist(netlist, chains, work, root, capture=True):
    if not Path(netlist).is_file():
        raise SimError(f"netlist {netlist} not found")
    work.mkdir(parents=True, exist_ok=True)
    plan = Plan(chains)
    names, shared, missing = {}, {}, {}
    if capture:
        drivers, netbits, memories, groups, constants = rtl_inventory(work, root)
        names = rtl_names(chains, netbits, memories)
        shared, missing = stand_ins(names, groups)
        own = {(base, bit) for base, word, bit, _ in names.values() if word is None}
        merged = {member for members in missing.values() for member in members}
        held = sorted({base for base, bit in set(netbits.values()) - own - merged - set(constants)})
        print(f"RTL register bits without a flop of their own: {len(merged)} loaded from the flop they merged into "
              f"({len(missing)} groups, {len(shared)} flops loaded alike), {len(set(constants) - own)} constant, "
              f"{len(set(netbits.values()) - own - merged - set(constants))} held at reset ({', '.join(held)})")

    # every flop of a merged group carries one value
    common = random.Random(0x6E26)
    group_values = [common.getrandbits(1) for _ in missing]
    for index, chain in enumerate(chains):
        stream = random.Random(0xCA97 + index)
        values = []
        for position in range(len(chain)):
            value = stream.getrandbits(1) if (index, position) in names else 0
            if (index, position) in names:
                base, word, bit, inverted = names[(index, position)]
                if word is None and (base, bit) in shared:
                    value = group_values[shared[(base, bit)]] ^ int(inverted)
            values.append(value)
        plan.load(index, values)
    stimulus_path = work / "stimulus.hex"
    stimulus_path.write_text("".join(f"{word:03x}\n" for word in plan.words()))
    begin = time.monotonic()
    binary = build(work, Path(netlist).resolve(), stimulus_path.resolve(), plan.cycles)
    observed, douts = simulate(binary, work, plan.cycles)
    print(f"netlist built and simulated in {time.monotonic() - begin:.0f} s, {plan.cycles} cycles of {PERIOD_NS} ns")
    captured = [[None] * len(chain) for chain in chains]
    if capture:
        begin = time.monotonic()
        captured = rtl_capture(work, root, chains, plan, names, shared, missing, drivers, memories, douts)
        total = sum(len(chain) for chain in chains)
        print(f"RTL capture built and simulated in {time.monotonic() - begin:.0f} s: {len(names)} of {total} "
              f"flops named by the RTL and compared, {total - len(names)} loaded with their reset value and not compared")
    return compare(chains, plan, observed, captured)


def verilog_name(instance):
    return "\\" + instance.replace("\\", "") + " "


def instance_span(text, instance, netlist):
    start = text.find(" " + verilog_name(instance) + " (")
    if start < 0:
        raise SimError(f"instance {instance} not found in {netlist}")
    return start, text.find(";", start)


def swapped_copy(netlist, chains, path):
    # two flops of chains 0 and 1 take each other's scan input
    text = Path(netlist).read_text()
    first, second = chains[0][len(chains[0]) // 2][0], chains[1][len(chains[1]) // 2][0]
    connections = []
    for instance in (first, second):
        start, end = instance_span(text, instance, netlist)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if not match:
            raise SimError(f"instance {instance} has no SCD connection")
        connections.append((start + match.start(1), start + match.end(1), match.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(connections)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(path).write_text(text)
    print(f"self-test: swapped the scan inputs of {first} (chain 0) and {second} (chain 1)")
    return [0, 1]


def broken_copy(netlist, chains, path):
    # one flop of chain 5 loses its scan input
    text = Path(netlist).read_text()
    instance = chains[5][len(chains[5]) // 3][0]
    start, end = instance_span(text, instance, netlist)
    block, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise SimError(f"instance {instance} has no SCD connection")
    Path(path).write_text(text[:start] + block + text[end:])
    print(f"self-test: tied the scan input of {instance} (chain 5) to 0")
    return [5]


def compared_flops(chains, root, work):
    # chain flops that the capture compares, and those that stand for merged bits
    work.mkdir(parents=True, exist_ok=True)
    drivers, netbits, memories, groups, constants = rtl_inventory(work, root)
    names = rtl_names(chains, netbits, memories)
    shared, missing = stand_ins(names, groups)
    merged = {key: missing[shared[(base, bit)]] for key, (base, word, bit, _) in names.items()
              if word is None and (base, bit) in shared}
    return names, merged


def inverted_copy(netlist, chains, path, index, position, reason):
    # the flop captures the inverse of its functional input
    instance = chains[index][position][0]
    text = Path(netlist).read_text()
    start, end = instance_span(text, instance, netlist)
    match = re.search(r"\.D\(([^()]*)\)", text[start:end])
    if not match:
        raise SimError(f"instance {instance} has no D connection")
    line = text.rfind("\n", 0, start) + 1
    inverter = (f" wire selftest_inverted_d;\n"
                f" sg13g2_inv_1 selftest_inverter (.A({match.group(1)}), .Y(selftest_inverted_d));\n")
    text = (text[:line] + inverter + text[line:start + match.start(1)] + "selftest_inverted_d"
            + text[start + match.end(1):])
    Path(path).write_text(text)
    print(f"self-test: inverted the functional input of {instance} (chain {index}){reason}")
    return [index]


def capture_copy(netlist, chains, path, names, merged):
    # a compared flop of chain 3
    positions = [position for index, position in sorted(names) if index == 3]
    if len(positions) < 11:
        raise SimError("chain 3 has too few compared flops")
    return inverted_copy(netlist, chains, path, 3, positions[10], "")


def merged_copy(netlist, chains, path, names, merged):
    # a compared flop that stands for RTL register bits merged into it
    if not merged:
        raise SimError("no chain flop stands for a merged RTL register bit")
    index, position = sorted(merged)[len(merged) // 2]
    mates = ", ".join(f"{name}[{bit}]" for name, bit in merged[(index, position)])
    return inverted_copy(netlist, chains, path, index, position, f", which also stands for {mates}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=RESULTS / "6_final.v")
    parser.add_argument("--chains", default=RESULTS / "chains.txt")
    parser.add_argument("--work", default=ROOT / "build" / "scan_sim")
    parser.add_argument("--rtl", default=ROOT, help="checkout whose design.json lists the RTL of the netlist")
    parser.add_argument("--capture", action="store_true", help="load, capture once and compare with the RTL")
    parser.add_argument("--self-test", action="store_true",
                        help="break chains in copies of the netlist and expect each run to fail on them")
    args = parser.parse_args()
    work = Path(args.work)
    root = Path(args.rtl).resolve()
    capture = args.capture
    try:
        chains = read_chains(args.chains)
        if args.self_test:
            cases = [("swapped", swapped_copy, False), ("broken", broken_copy, False)]
            if capture:
                compared = compared_flops(chains, root, work / "inventory")
                cases.append(("capture", lambda *paths: capture_copy(*paths, *compared), True))
                cases.append(("merged", lambda *paths: merged_copy(*paths, *compared), True))
            for name, make_copy, with_capture in cases:
                copy = work / name / "netlist.v"
                copy.parent.mkdir(parents=True, exist_ok=True)
                expected = make_copy(args.netlist, chains, copy)
                failures = run_netlist(copy, chains, work / name, root, capture=with_capture)
                if failures != expected:
                    print(f"SELF-TEST FAIL: {name} copy should fail chains {expected}, failed {failures}")
                    return 1
            print(f"SELF-TEST PASS: {', '.join(name for name, _, _ in cases)} copies fail on their own chains")
            return 0
        failures = run_netlist(args.netlist, chains, work, root, capture=capture)
    except (SimError, cell_models.ModelError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: cannot run: {error}")
        return 2
    if failures:
        print(f"SCAN SHIFT FAIL: chains {failures}")
        return 1
    what = "shift and capture against the RTL" if capture else "shift"
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
