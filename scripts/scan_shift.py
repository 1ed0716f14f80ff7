#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist in gate-level simulation."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

EXTRA_CYCLES = 64
PERIOD_NS = 40
OUTPUT_DELAY_NS = 0.05

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
LOCKUP = re.compile(r"^sg13g2_dll\w*$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

# Sequential cells get models of our own with a small clock-to-output delay. The kit's models switch in
# zero time, so a flop behind a clock gate or tree buffer sees its neighbour's new value in the same
# edge and a bit is lost.
SEQUENTIAL_MODELS = {
    "sg13g2_sdfrbpq": """module {name} (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  assign #{delay} Q = state;
endmodule
""",
    "sg13g2_sdfrbp": """module {name} (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  assign #{delay} Q = state;
  assign #{delay} Q_N = ~state;
endmodule
""",
    "sg13g2_dfrbpq": """module {name} (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  assign #{delay} Q = state;
endmodule
""",
    "sg13g2_dfrbp": """module {name} (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  assign #{delay} Q = state;
  assign #{delay} Q_N = ~state;
endmodule
""",
    "sg13g2_dllrq": """module {name} (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  reg state;
  always @(*)
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  assign #{delay} Q = state;
endmodule
""",
    "sg13g2_slgcp": """module {name} (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(*)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_lgcp": """module {name} (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(*)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse_module(tokens, position):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ")":
            if tokens[position] not in ("(", ","):
                module.ports.append(tokens[position])
            position += 1
    position += 2
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            bits, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if bits:
                        module.widths[name] = bits
                    if word != "wire":
                        module.directions[name] = word
                position += 1
            position += 1
        elif word == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            module.assigns.append((tokens[position + 1:equals], tokens[equals + 1:end]))
            position = end + 1
        else:
            cell = word
            name = tokens[position + 1]
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while depth or tokens[position] != ")":
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    connections[pin] = tokens[start:position]
                position += 1
            module.instances.append((cell, name, connections))
            position = tokens.index(";", position) + 1
    return module, position + 1


def bits_of(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def expression_bits(module, tokens):
    """The nets of a connection, most significant bit first; constants appear as '0' and '1'."""
    items = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            items += [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            items.append(f"{token}[{tokens[position + 2]}]")
            position += 4
        else:
            items += bits_of(module, token)
            position += 1
    return items


class Netlist:
    """The design flattened to leaf cells, with nets joined across ports and assignments."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.pins = []
        self.flatten(modules[top], "", {})
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for instance, pin, net in self.pins:
            root = self.find(net)
            if pin in OUTPUT_PINS or self.cells[instance].startswith("RM_") and "DOUT" in pin:
                self.drivers[root].append((instance, pin))
            else:
                self.loads[root].append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, prefix, binding):
        def net(name):
            if name in ("0", "1"):
                return "const" + name
            return binding.get(name, prefix + name)

        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.join(net(target), net(source))
        for cell, name, connections in module.instances:
            instance = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, tokens in connections.items():
                    for inner, outer in zip(bits_of(child, pin), expression_bits(module, tokens)):
                        child_binding[inner] = net(outer)
                self.flatten(child, instance + "/", child_binding)
                continue
            self.cells[instance] = cell
            for pin, tokens in connections.items():
                nets = expression_bits(module, tokens)
                if len(nets) == 1:
                    self.pins.append((instance, pin, net(nets[0])))

    def index_outputs(self):
        self.output_nets = {}
        for root, drivers in self.drivers.items():
            for instance, pin in drivers:
                self.output_nets[(instance, pin)] = root


def trace_chains(netlist, top_module):
    netlist.index_outputs()
    port_nets = {}
    for name in ("scan_in", "scan_out"):
        for bit in bits_of(top_module, name):
            index = int(bit[bit.index("[") + 1:-1])
            port_nets[(name, index)] = netlist.find(bit)
    outputs = {net: index for (name, index), net in port_nets.items() if name == "scan_out"}

    def stages(net, inverted, seen):
        found = []
        if net in outputs:
            found.append(("out", outputs[net], inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", instance, inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and instance not in seen:
                seen.add(instance)
                output = netlist.output_nets.get((instance, "Y" if INVERTER.match(cell) else "X"))
                if output:
                    found += stages(output, inverted ^ bool(INVERTER.match(cell)), seen)
        return found

    chains = []
    for (name, index), net in sorted(port_nets.items()):
        if name != "scan_in":
            continue
        chain = {"index": index, "flops": [], "inverted": False, "end": None, "fault": None}
        visited = set()
        inverted = False
        while True:
            found = stages(net, inverted, set())
            if len(found) != 1:
                where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
                chain["fault"] = (f"breaks after {len(chain['flops'])} flops at {where}" if not found else
                                  f"forks after {len(chain['flops'])} flops at {where} into " +
                                  ", ".join(str(item[1]) for item in found[:3]))
                break
            kind, item, inverted = found[0]
            if kind == "out":
                chain["end"] = item
                chain["inverted"] = inverted
                break
            if item in visited:
                chain["fault"] = f"loops at {item}"
                break
            visited.add(item)
            if kind == "flop":
                chain["flops"].append(item)
                net = netlist.output_nets.get((item, "Q"))
                if net is None:
                    net = netlist.output_nets.get((item, "Q_N"))
                    inverted = not inverted
            else:
                net = netlist.output_nets.get((item, "Q"))
            if net is None:
                chain["fault"] = f"breaks after {len(chain['flops'])} flops at {item}, whose output is open"
                break
        chains.append(chain)
    return chains


def write_models(netlist, kit_models, folder):
    masters = set(netlist.cells.values())
    written = []
    own = []
    for master in sorted(masters):
        family = re.sub(r"_\d+$", "", master)
        if family in SEQUENTIAL_MODELS:
            own.append(SEQUENTIAL_MODELS[family].format(name=master, delay=OUTPUT_DELAY_NS))
            written.append(master)
    models = folder / "sequential_cells.v"
    models.write_text("`timescale 1ns/10ps\n\n" + "\n".join(own))

    # copies of the kit's models without the cells written here
    copies = []
    pattern = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
    for index, path in enumerate(kit_models):
        text = pattern.sub(lambda match: "" if match.group(1) in written else match.group(0), Path(path).read_text())
        copy = folder / f"kit_{index}_{Path(path).name}"
        copy.write_text(text)
        copies.append(copy)
    unmodelled = [master for master in masters if re.match(r"^sg13g2_(s?df|dl[lh]|s?lgcp)", master)
                  and master not in written]
    return copies + [models], unmodelled


def pattern_bits(index, length):
    generator = random.Random(1000 + index)
    # a fixed head of 0011 0101 makes a shift by one or an inversion stand out at once
    head = [0, 0, 1, 1, 0, 1, 0, 1]
    return (head + [generator.randint(0, 1) for _ in range(length)])[:length]


def write_bench(top_module, chains, cycles, folder):
    width = len(bits_of(top_module, "scan_in"))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", "  logic clk_scan = 0;",
             f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;"]
    connections = []
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        bits = len(bits_of(top_module, port))
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction != "input":
            lines.append(f"  wire [{bits - 1}:0] unused_{port};")
            connections.append(f".{port}(unused_{port})")
        elif port.startswith("clk_"):
            connections.append(f".{port}(clk_scan)")
        elif port in ("scan_mode", "scan_en") or re.match(r"^rst_\w*_n$", port):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}({bits}'d0)")
    lines.append("")
    lines.append(f"  {top_module.name} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(pattern_bits(chain["index"], cycles)))
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain['index']} = {cycles}'b{bits};")
    lines += ["", "  initial begin", "    #(5);", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin"]
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = PATTERN_{chain['index']}[cycle];")
    lines += [f"      #({PERIOD_NS // 4}) clk_scan = 1;",
              f"      #({PERIOD_NS // 4}) $display(\"SHIFT %0d %b\", cycle, scan_out);",
              f"      #({PERIOD_NS // 4}) clk_scan = 0;",
              f"      #({PERIOD_NS // 4});",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    bench = folder / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


def analyse(chains, log, cycles):
    samples = {}
    for line in log.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    failures = []
    if len(samples) != cycles or "SHIFT DONE" not in log:
        return [f"simulation gave {len(samples)} of {cycles} cycles"], {}
    results = {}
    for chain in chains:
        index = chain["index"]
        pattern = pattern_bits(index, cycles)
        seen = [samples[cycle][index] if index < len(samples[cycle]) else "x" for cycle in range(cycles)]

        def matches(delay, inverted):
            window = range(delay, min(cycles, delay + EXTRA_CYCLES))
            return len(window) >= 16 and all(seen[cycle] == str(pattern[cycle - delay] ^ inverted) for cycle in window)

        length = len(chain["flops"])
        expected = (length - 1, int(chain["inverted"]))
        if chain["fault"] or length == 0:
            arrival = None
        elif matches(*expected):
            arrival = expected
        else:
            arrival = next(((delay, inverted) for delay in range(cycles) for inverted in (0, 1)
                            if matches(delay, inverted)), None)
        results[index] = arrival
        if chain["fault"]:
            failures.append(f"chain {index} {chain['fault']}")
        elif chain["end"] != index:
            failures.append(f"chain {index} leaves on scan_out[{chain['end']}]")
        elif arrival is None:
            unknown = sum(1 for value in seen[-EXTRA_CYCLES:] if value not in "01")
            failures.append(f"chain {index}: the pattern never arrives at scan_out[{index}] "
                            f"({unknown} of the last {EXTRA_CYCLES} bits unknown)")
        elif arrival != expected:
            failures.append(f"chain {index}: the pattern arrives after {arrival[0] + 1} clocks"
                            f"{' inverted' if arrival[1] else ''}, the netlist has {length} flops"
                            f"{' and inverts' if expected[1] else ''}")
    return failures, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True, help="the kit's cell models and primitives")
    parser.add_argument("--models", nargs="*", default=[], help="further models, such as the SRAMs'")
    parser.add_argument("--simulator", required=True,
                        help="command that runs the bench, with {files}, {top} and {folder} in it")
    parser.add_argument("--output", required=True, help="folder for the bench, the log and the report")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.kit_models + arguments.models:
        if not Path(path).is_file():
            sys.exit(f"scan shift: FAIL, {path} is missing")

    modules = parse_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan shift: FAIL, no module {arguments.top} in the netlists")
    top_module = modules[arguments.top]
    if "scan_in" not in top_module.widths or "scan_out" not in top_module.widths:
        sys.exit(f"scan shift: FAIL, {arguments.top} has no scan_in and scan_out buses")
    netlist = Netlist(modules, arguments.top)
    chains = trace_chains(netlist, top_module)
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    cycles = longest + EXTRA_CYCLES

    model_files, unmodelled = write_models(netlist, arguments.kit_models, folder)
    if unmodelled:
        sys.exit(f"scan shift: FAIL, no model for {', '.join(sorted(unmodelled))}")
    bench = write_bench(top_module, chains, cycles, folder)
    files = model_files + [Path(path) for path in arguments.models + arguments.netlist] + [bench]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))

    command = arguments.simulator.format(files=file_list.resolve(), top="scan_shift_tb", folder=folder.resolve())
    print(f"scan shift: {arguments.top}, {len(chains)} chains, {cycles} cycles")
    try:
        run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=arguments.timeout,
                             cwd=folder)
        log = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired:
        log = ""
        status = f"a time-out after {arguments.timeout} s"
    (folder / "simulation.log").write_text(log)

    failures, arrivals = analyse(chains, log, cycles)
    if status != 0:
        failures.insert(0, f"the simulator ended with {status}, see {folder / 'simulation.log'}")

    rows = ["chain  flops  inverts  arrives  result"]
    for chain in chains:
        arrival = arrivals.get(chain["index"])
        shown = "-" if arrival is None else f"{arrival[0] + 1}{' inv' if arrival[1] else ''}"
        ok = not chain["fault"] and arrival == (len(chain["flops"]) - 1, int(chain["inverted"])) \
            and chain["end"] == chain["index"]
        rows.append(f"{chain['index']:5d}  {len(chain['flops']):5d}  {'yes' if chain['inverted'] else 'no':>7s}  "
                    f"{shown:>7s}  {'pass' if ok else 'FAIL'}")
    scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    chained = sum(len(chain["flops"]) for chain in chains)
    rows.append(f"{chained} of {scan_flops} scan flops in chains")
    if chained != scan_flops:
        failures.append(f"{scan_flops - chained} scan flops in no chain")
    rows += [f"FAIL {failure}" for failure in failures]
    rows.append("scan shift: " + ("FAIL" if failures else "pass"))
    report = "\n".join(rows) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
