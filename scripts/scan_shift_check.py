#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist"""
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PERIOD_NS = 10
PATTERN_SEED = 1

# stages after scan stitching, latest first
STAGES = ["6_final.v", "6_final.odb", "6_1_fill.odb", "5_3_fillcell.odb", "5_route.odb",
          "5_2_route.odb", "5_1_grt.odb", "4_cts.odb", "4_1_cts.odb", "3_place.odb",
          "3_5_place_dp.odb", "3_4_place_resized.odb", "3_3_place_gp.odb"]

TOPS = {"lane": "lomami_lane", "sweep": "lomami_sweep", "tile": "lomami_tile"}
PARTITIONS = {"lomami_lane": "lane", "lomami_sweep": "sweep"}

# Cells that pass the scan data on
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(\w+)$")
EMPTY_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# Netlist reading
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"cannot read the netlist near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ("name", "endmodule"):
            if current:
                yield current
            yield [token]
            current = []
        elif token == ("punct", ";"):
            yield current
            current = []
        else:
            current.append(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def parse_range(tokens, i):
    if i < len(tokens) and tokens[i] == ("punct", "["):
        msb = int(tokens[i + 1][1])
        lsb = int(tokens[i + 3][1])
        return (msb, lsb), i + 5
    return None, i


def parse_expression(tokens, i, module):
    """One connection: a list of bits, each ('net', name, index) or ('const', value)."""
    kind, value = tokens[i]
    if (kind, value) == ("punct", "{"):
        bits = []
        i += 1
        while tokens[i] != ("punct", "}"):
            part, i = parse_expression(tokens, i, module)
            bits.extend(part)
            if tokens[i] == ("punct", ","):
                i += 1
        return bits, i + 1
    if kind == "number":
        width, _, digits = value.partition("'")
        if not digits:
            return [("const", value)], i + 1
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
        text = digits[1:].replace("_", "")
        if re.search(r"[xXzZ]", text):
            return [("const", "x")] * int(width), i + 1
        number = int(text, base)
        return [("const", str((number >> b) & 1)) for b in reversed(range(int(width)))], i + 1
    name = value
    i += 1
    if i < len(tokens) and tokens[i] == ("punct", "["):
        first = int(tokens[i + 1][1])
        if tokens[i + 2] == ("punct", ":"):
            last = int(tokens[i + 3][1])
            step = -1 if first >= last else 1
            return [("net", name, b) for b in range(first, last + step, step)], i + 5
        return [("net", name, first)], i + 3
    width = module.widths.get(name)
    if width:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [("net", name, b) for b in range(msb, lsb + step, step)], i
    return [("net", name, None)], i


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    module = None
    for statement in statements(tokens):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire", "reg"):
            width, i = parse_range(statement, 1)
            for kind, value in statement[i:]:
                if kind == "name":
                    if width:
                        module.widths[value] = width
                    if head != "wire" and head != "reg":
                        module.ports[value] = head
        elif head == "assign":
            target, i = parse_expression(statement, 1, module)
            source, _ = parse_expression(statement, i + 1, module)
            module.assigns.extend(zip(target, source))
        elif statement[0][0] == "name":
            master = head
            i = 1
            if statement[i] == ("punct", "#"):
                depth = 0
                while True:
                    i += 1
                    if statement[i] == ("punct", "("):
                        depth += 1
                    elif statement[i] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                i += 1
            instance = statement[i][1]
            i += 2
            pins = {}
            while i < len(statement) and statement[i] == ("punct", "."):
                pin = statement[i + 1][1]
                i += 3
                if statement[i] == ("punct", ")"):
                    bits = []
                else:
                    bits, i = parse_expression(statement, i, module)
                pins[pin] = bits
                i += 1
                if i < len(statement) and statement[i] == ("punct", ","):
                    i += 1
            module.instances[instance] = (master, pins)
    return modules


def bit_name(bit):
    if bit[0] == "const":
        return f"constant {bit[1]}"
    return bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"


# Cell models
def cell_models(masters, out_dir):
    """Write Verilog models of the cells named, from the kit's Liberty, and return their pin directions."""
    library_cells = sorted(m for m in masters if not (CLOCK_GATE.match(m) or EMPTY_CELL.match(m) or m.startswith("fakeram")))
    flavours = sorted({m.rsplit("_", 1)[1] for m in library_cells})
    libraries = []
    for flavour in flavours:
        if flavour not in VT_NAMES:
            fail(f"no Liberty flavour for cells ending in _{flavour}")
        for family in LIBERTY_FAMILIES:
            found = glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{family}_{VT_NAMES[flavour]}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {family} {VT_NAMES[flavour]} Liberty under {LIBERTY_DIR}")
            libraries.append(sorted(found)[-1])

    models = os.path.join(out_dir, "cells.v")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write("select -none\n")
        for cell in library_cells:
            handle.write(f"select -add {cell}\n")
        handle.write(f"write_verilog -noattr -selected {models}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "cells.log"))

    # Clock gates get a latch model here, because read_liberty leaves them out.
    with open(models, "a") as handle:
        for master in sorted(masters):
            if CLOCK_GATE.match(master):
                handle.write(f"""
module {master}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""")
            elif EMPTY_CELL.match(master):
                handle.write(f"\nmodule {master}();\nendmodule\n")

    directions = {}
    with open(models) as handle:
        for line in handle:
            header = re.match(r"\s*module\s+(\w+)", line)
            port = re.match(r"\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
            if header:
                ports = directions.setdefault(header.group(1), {})
            elif port:
                ports[port.group(2)] = port.group(1)
    missing = [cell for cell in library_cells if cell not in directions]
    if missing:
        fail(f"no Liberty model for {', '.join(missing[:5])}")
    return models, directions


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


# Chain tracing
class Design:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = top
        self.directions = dict(directions)
        for name, module in modules.items():
            self.directions[name] = module.ports
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in parse_expression([("name", name)], 0, module)[0]:
                    drivers[bit] = ("port", name, bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for instance, (master, pins) in module.instances.items():
            if master.startswith("fakeram"):
                outputs = {"rd_out"}
            else:
                outputs = {pin for pin, direction in self.directions.get(master, {}).items() if direction == "output"}
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(reversed(bits)):
                        drivers[bit] = ("cell", instance, master, pin, index)
        self.drivers[module.name] = drivers
        return drivers

    def scan_flops(self, module, prefix=""):
        flops = []
        for instance, (master, _) in module.instances.items():
            if SCAN_FLOP.match(master):
                flops.append(prefix + instance)
            elif master in self.modules:
                flops.extend(self.scan_flops(self.modules[master], f"{prefix}{instance}/"))
        return flops

    def trace(self, module, bit, path, prefix=""):
        """Walk back from a net to an input port of the module, adding each stage to path."""
        drivers = self.driver_map(module)
        seen = set()
        while True:
            if bit[0] == "const":
                return None, f"reaches {bit_name(bit)}"
            if bit in seen:
                return None, f"loops at {bit_name(bit)}"
            seen.add(bit)
            source = drivers.get(bit)
            if source is None:
                return None, f"{bit_name(bit)} has no driver"
            if source[0] == "port":
                return bit, None
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, master, pin, index = source
            pins = module.instances[instance][1]
            if SCAN_FLOP.match(master) and pin == "QN":
                path.append(((module.name, prefix + instance), True))
                bit = (pins.get("SI") or [("const", "open")])[0]
            elif BUFFER.match(master):
                bit = (pins.get("A") or [("const", "open")])[0]
            elif INVERTER.match(master):
                path.append((None, True))
                bit = (pins.get("A") or [("const", "open")])[0]
            elif master in self.modules:
                inner = self.modules[master]
                start = ("net", pin, index if inner.widths.get(pin) else None)
                port_bit, problem = self.trace(inner, start, path, f"{prefix}{instance}/")
                if problem:
                    return None, f"inside {instance}: {problem}"
                outer = pins.get(port_bit[1])
                if not outer:
                    return None, f"{instance}.{bit_name(port_bit)} is open"
                bit = list(reversed(outer))[port_bit[2] or 0]
            else:
                return None, f"{bit_name(bit)} is driven by {master} {instance}.{pin}"


def find_chains(design):
    top = design.modules[design.top]
    width = top.widths.get("scan_out")
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        fail(f"{design.top} has no scan_in or scan_out port")
    count = abs(width[0] - width[1]) + 1 if width else 1
    chains = []
    for k in range(count):
        path = []
        out_bit = ("net", "scan_out", k if width else None)
        in_bit = ("net", "scan_in", k if top.widths.get("scan_in") else None)
        reached, problem = design.trace(top, out_bit, path)
        if not problem and reached != in_bit:
            problem = f"reaches {bit_name(reached)}, not {bit_name(in_bit)}"
        flops = [flop for flop, _ in reversed(path) if flop]
        inversions = sum(1 for _, inverts in path if inverts)
        chains.append({"index": k, "flops": flops, "inverted": inversions % 2 == 1, "problem": problem})
    return chains


def flow_report(path):
    chains = {}
    if not os.path.exists(path):
        return chains
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 8 and fields[0].isdigit() and fields[6] == "/":
                chains[int(fields[0])] = {"flops": int(fields[3]),
                                          "first": fields[5].replace("\\", ""),
                                          "last": fields[7].replace("\\", "")}
    return chains


# Shift simulation
def write_bench(path, top, chains, cycles, pattern_file):
    clocks = [name for name, direction in top.ports.items() if direction == "input" and re.search(r"clk", name)]
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name, direction in top.ports.items():
        msb_lsb = top.widths.get(name)
        declared = f"[{msb_lsb[0]}:{msb_lsb[1]}] " if msb_lsb else ""
        if direction == "input":
            if name in clocks:
                value = "1'b0"
            elif name == "scan_en":
                value = "1'b1"
            elif name == "scan_in":
                value = "'0"
            elif name.endswith("rst_n"):
                value = "1'b1"
            else:
                value = "'0"
            lines.append(f"  reg {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines.append(f"""  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 2 - 1};
      $display("SHIFT %0d %b", cycle, scan_out);
      #{PERIOD_NS / 2 + 1};
    end
    $finish;
  end
endmodule""")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(simulator, sources, out_dir):
    log = os.path.join(out_dir, "sim.log")
    if simulator == "icarus":
        image = os.path.join(out_dir, "bench.vvp")
        run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", image] + sources,
            os.path.join(out_dir, "build.log"))
        run(["vvp", "-n", image], log)
    else:
        obj = os.path.join(out_dir, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
             "--top-module", "scan_shift_bench", "-Mdir", obj, "-o", "bench", "-j", "2",
             "--x-initial", "unique"] + sources, os.path.join(out_dir, "build.log"))
        run([os.path.join(obj, "bench"), "+verilator+rand+reset+2"], log)
    samples = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("SHIFT "):
                _, cycle, bits = line.split()
                samples[int(cycle)] = bits
    return samples


def judge(chain, pattern, samples, cycles):
    """Return a problem with the shifted data, or None when the chain gives back its pattern."""
    k = chain["index"]
    width = len(pattern[0])
    column = width - 1 - k
    out = [samples[c][column] if c in samples else "x" for c in range(cycles)]
    sent = [pattern[c][column] for c in range(cycles)]

    def matches(delay, inverted):
        for c in range(delay, cycles):
            expected = sent[c - delay]
            if inverted:
                expected = "1" if expected == "0" else "0"
            if out[c] != expected:
                return c
        return None

    length = len(chain["flops"])
    first_miss = matches(length, chain["inverted"])
    if first_miss is None:
        return None
    for delay in range(0, cycles // 2):
        for inverted in (False, True):
            if matches(delay, inverted) is None:
                return f"gives the pattern back after {delay} cycles{' inverted' if inverted else ''}, not after {length}"
    unknown = sum(1 for bit in out[length:] if bit not in "01")
    return f"does not give the pattern back: first miss at cycle {first_miss}, {unknown} unknown samples after cycle {length}"


def locate(level, netlist):
    if netlist:
        if not os.path.exists(netlist):
            fail(f"no netlist {netlist}")
        return netlist
    results = os.path.join("build", level, "results", "asap7", level, "base")
    found = [os.path.join(results, stage) for stage in STAGES if os.path.exists(os.path.join(results, stage))]
    if not found:
        fail(f"no netlist or database of {level} after scan stitching under {results}")
    # The newest file is the current run's last stage, because a rerun rewrites every earlier one.
    return max(found, key=lambda path: (os.path.getmtime(path), -found.index(path)))


def verilog_of(source, out_dir, name):
    if source.endswith(".v"):
        return source
    netlist = os.path.join(out_dir, f"{name}.v")
    script = os.path.join(out_dir, f"{name}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(source)}\nwrite_verilog {os.path.abspath(netlist)}\nexit\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out_dir, f"{name}_write.log"))
    return netlist


def cut_chain(netlist, victim, out_path):
    """Copy the netlist with the SI pin of one flop tied to 0."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text)
    if not found:
        fail(f"self-test cannot find {victim} in {netlist}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", statement, count=1)
    if cut == statement:
        fail(f"self-test cannot find the SI pin of {victim}")
    with open(out_path, "w") as handle:
        handle.write(text[:start] + cut + text[end:])


def load_design(level, netlist, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    modules = read_netlist(netlist)
    top_name = TOPS.get(level, level)
    if top_name not in modules:
        fail(f"{netlist} has no module {top_name}")

    # Partitions inside the tile come from their own levels' netlists.
    sources = [netlist]
    blocks = {master for master, _ in modules[top_name].instances.values()} & set(PARTITIONS)
    for block in sorted(blocks):
        block_source = locate(PARTITIONS[block], None)
        print(f"SCAN {block} from {block_source}")
        block_netlist = verilog_of(block_source, out_dir, PARTITIONS[block])
        modules[block] = read_netlist(block_netlist)[block]
        sources.append(block_netlist)

    masters = set()
    for module in modules.values():
        masters.update(master for master, _ in module.instances.values() if master not in modules)
    models, directions = cell_models(masters, out_dir)
    sources.append(models)
    for master in sorted(m for m in masters if m.startswith("fakeram")):
        model = os.path.join("tests", "models", f"{master}.sv")
        if not os.path.exists(model):
            fail(f"no model of {master} under tests/models")
        sources.append(model)
    return Design(modules, top_name, directions), sources


def check(level, netlist, simulator, out_dir, flow_rpt):
    print(f"SCAN netlist {netlist}")
    design, sources = load_design(level, netlist, out_dir)
    modules = design.modules
    top_name = design.top
    chains = find_chains(design)
    reported = flow_report(flow_rpt) if flow_rpt else {}
    if reported:
        print(f"SCAN chain lengths and end flops are held to {flow_rpt}")

    # structure
    failures = 0
    scan_flops = design.scan_flops(modules[top_name])
    on_chains = [flop for chain in chains for _, flop in chain["flops"]]
    print(f"SCAN {len(chains)} chains, {len(on_chains)} of {len(scan_flops)} scan flops on them")
    off_chains = sorted(set(scan_flops) - set(on_chains))
    if off_chains:
        print(f"SCAN FAIL structure: {len(off_chains)} scan flops are on no chain, such as {', '.join(off_chains[:3])}")
        failures += 1
    if len(set(on_chains)) != len(on_chains):
        print(f"SCAN FAIL structure: {len(on_chains) - len(set(on_chains))} flops are on more than one chain")
        failures += 1
    for chain in chains:
        k = chain["index"]
        if not chain["problem"] and not chain["flops"]:
            chain["problem"] = "has no flop"
        expected = reported.get(k)
        if expected and not chain["problem"]:
            if expected["flops"] != len(chain["flops"]):
                chain["problem"] = f"holds {len(chain['flops'])} flops, the flow's report says {expected['flops']}"
            elif (expected["first"], expected["last"]) != (chain["flops"][0][1], chain["flops"][-1][1]):
                chain["problem"] = "starts or ends on other flops than the flow's report"
    missing = sorted(set(reported) - {chain["index"] for chain in chains})
    if missing:
        print(f"SCAN FAIL structure: the flow's report lists chains {missing}, which the netlist lacks")
        failures += 1

    # shift
    cycles = 2 * max([len(chain["flops"]) for chain in chains] + [1]) + 20
    generator = random.Random(PATTERN_SEED)
    pattern = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
    pattern_file = os.path.join(out_dir, "pattern.txt")
    with open(pattern_file, "w") as handle:
        handle.write("\n".join(pattern) + "\n")
    bench = os.path.join(out_dir, "bench.v")
    write_bench(bench, modules[top_name], chains, cycles, os.path.abspath(pattern_file))
    samples = simulate(simulator, sources + [bench], out_dir)
    if len(samples) != cycles:
        fail(f"the simulation gave {len(samples)} of {cycles} samples, see {out_dir}/sim.log")

    for chain in chains:
        k = chain["index"]
        length = len(chain["flops"])
        shifted = judge(chain, pattern, samples, cycles) if length else "has no flop"
        chain["shift"] = shifted
        sense = "inverted" if chain["inverted"] else "true"
        if chain["problem"] or shifted:
            failures += 1
            if chain["problem"]:
                print(f"SCAN FAIL chain {k} structure: {chain['problem']}")
            if shifted:
                print(f"SCAN FAIL chain {k} shift: {shifted}")
        else:
            print(f"SCAN chain {k}: {length} flops, pattern back after {length} cycles, {sense}")
    print(f"SCAN shifted {cycles} cycles at {PERIOD_NS} ns with {simulator}")
    return failures, chains


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("level", help="lane, sweep or tile")
    parser.add_argument("--netlist", help="a .v or .odb in place of the level's latest stage")
    parser.add_argument("--report", help="the flow's chain report, default the level's scan_chains.rpt")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--self-test", action="store_true", help="cut one chain in a copy and expect the check to fail")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    out_dir = os.path.join("build", "scancheck", args.level)
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    report = args.report or os.path.join("build", args.level, "reports", "asap7", args.level, "base", "scan_chains.rpt")

    source = locate(args.level, args.netlist)
    print(f"SCAN {args.level} from {source}")
    netlist = verilog_of(source, out_dir, args.level)

    # The chains are stitched in global placement, so a report newer than the database belongs to a later run.
    if not os.path.exists(report):
        print(f"SCAN note: no chain report {report}, so lengths come from the netlist alone")
        report = None
    elif os.path.getmtime(report) > os.path.getmtime(source):
        print(f"SCAN note: {report} is newer than {source}, so lengths come from the netlist alone")
        report = None

    if not args.self_test:
        failures, _ = check(args.level, netlist, args.simulator, out_dir, report)
        if failures:
            fail(f"{args.level}, {failures} of the items above")
        print(f"SCAN PASS {args.level}")
        return

    # The victim comes from the whole netlist, and the copy with its SI tied low must fail on that chain alone.
    design, _ = load_design(args.level, netlist, os.path.join(out_dir, "whole"))
    target = None
    for chain in find_chains(design):
        own = [flop for module, flop in chain["flops"] if module == design.top]
        if not chain["problem"] and own:
            target = chain
            victim = own[len(own) // 2]
            break
    if target is None:
        fail("self-test finds no whole chain to cut")
    cut_netlist = os.path.join(out_dir, f"{args.level}_cut.v")
    cut_chain(netlist, victim, cut_netlist)
    print(f"SCAN self-test: SI of {victim} (chain {target['index']}) tied to 0")
    _, cut_chains = check(args.level, cut_netlist, args.simulator, os.path.join(out_dir, "cut"), report)
    for chain in cut_chains:
        k = chain["index"]
        if k == target["index"] and not (chain["problem"] and chain["shift"]):
            fail(f"self-test: the cut chain {k} was not caught by both the trace and the shift")
        if k != target["index"] and (chain["problem"] or chain["shift"]):
            fail(f"self-test: chain {k} failed, but only chain {target['index']} was cut")
    print(f"SCAN SELF-TEST PASS {args.level}: the cut chain {target['index']} failed, as it must")


if __name__ == "__main__":
    main()
