#!/usr/bin/env python3
import math
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/segfind/results/ihp-sg13g2/segfind/base"
CHAINS = 16
CLOCK_PERIODS = {"core_clk": 8.333, "fabric_clk": 25.0}
Q_DELAY = 0.1

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def finish():
    if failures:
        print(f"scan shift: {len(failures)} failures")
        sys.exit(1)
    print("scan shift: passed")
    sys.exit(0)


def display(net):
    return net[1:] if net.startswith("\\") else net


# CELL LIBRARY
# Pin directions of every module in the kit's models: {cell: {pin: (direction, width)}}.
def read_library(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([\w\s,]+?);",
                    match.group(2)):
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
                for name in declaration.group(4).split(","):
                    if name.strip():
                        pins[name.strip()] = (declaration.group(1), width)
            cells[match.group(1)] = pins
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected '{token}' but found '{found}' at token {self.position}")

    def parse(self):
        modules = [index for index, token in enumerate(self.tokens) if token == "module"]
        if len(modules) != 1:
            raise ValueError(f"{len(modules)} modules, expected one flat module")
        self.position = modules[0] + 1
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        high = low = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
        while True:
            name = self.next()
            self.widths[name] = (high, low)
            if keyword != "wire":
                self.ports[name] = keyword
            if self.next() == ";":
                return

    def bits(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # Bits of an expression, most significant first, with constants as '1'b0' and '1'b1'.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if token == ")":
            return []
        self.next()
        constant = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1) or 32)
            value = int(constant.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            else:
                low = high
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return self.bits(token)

    def instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = {}
        self.port_of = {}
        self.unmodelled = set()
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                net = self.find(bit)
                self.port_of.setdefault(net, []).append(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
        for name, (cell, pins) in netlist.instances.items():
            if cell not in library:
                self.unmodelled.add(cell)
                continue
            for pin, bits in pins.items():
                direction = library[cell].get(pin, ("input", 1))[0]
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 and not bits[0].startswith("1'b") else None

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    # Scan inputs and ports a net reaches through buffers.
    def scan_reach(self, net):
        flops, ports, seen, pending = [], [], set(), [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports.extend(self.port_of.get(net, []))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    flops.append(instance)
                elif BUFFER.match(cell) and pin == "A":
                    output = self.pin_net(instance, "X")
                    if output:
                        pending.append(output)
        return flops, ports

    # Clock port behind a clock pin, through buffers, inverters and clock gates: (port, inverted).
    def clock_source(self, instance):
        net = self.pin_net(instance, "CLK")
        inverted = False
        for _ in range(256):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "port":
                return (pin, inverted)
            cell = self.cell(source)
            if BUFFER.match(cell):
                net = self.pin_net(source, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(source, "A")
                inverted = not inverted
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(source, "CLK")
            else:
                return None
        return None


# Follows chain k from scan_in[k] to scan_out[k]: (flops, clock) or a reason it cannot be traced.
def trace(graph, chain, owner):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in graph.netlist.bits("scan_in") or end not in graph.netlist.bits("scan_out"):
        return None, f"the netlist has no port {start} or {end}"
    net = graph.find(start)
    flops = []
    while True:
        after = display(flops[-1]) if flops else start
        reached, ports = graph.scan_reach(net)
        if len(reached) > 1:
            return None, f"{after} drives {len(reached)} scan inputs ({', '.join(display(flop) for flop in reached[:3])})"
        if not reached:
            if end in ports:
                break
            return None, f"the scan path after {after} reaches no scan flop and not {end}"
        if end in ports:
            return None, f"{end} is taken from {after}, in the middle of the chain"
        flop = reached[0]
        if flop in owner:
            return None, f"{display(flop)} is reached a second time (first on chain {owner[flop]})"
        owner[flop] = chain
        flops.append(flop)
        net = graph.pin_net(flop, "Q")
        if net is None:
            return None, f"{display(flop)} has no Q net"
    if not flops:
        return None, f"{start} reaches {end} without a scan flop"
    clocks = {graph.clock_source(flop) for flop in flops}
    if None in clocks:
        untraced = next(flop for flop in flops if graph.clock_source(flop) is None)
        return None, f"the clock of {display(untraced)} cannot be traced to a port"
    if len(clocks) > 1:
        return None, f"the chain mixes clocks {sorted(clocks)}"
    port, inverted = clocks.pop()
    if port not in CLOCK_PERIODS or inverted:
        return None, f"the chain is clocked by the {'falling' if inverted else 'rising'} edge of {port}"
    return (flops, port), None


# SIMULATION MODELS
def cell_models(pdk, out):
    stdcell = pdk / "libs.ref/sg13g2_stdcell/verilog"
    text = (stdcell / "sg13g2_stdcell.v").read_text()
    # The kit's flops switch Q in the same time step as their clock. Behind a clock tree or a clock
    # gate the next flop's clock comes a few events later and can take the new value, so Q is delayed.
    text, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY}) (\1,", text)
    if count == 0:
        raise ValueError(f"no flop output found to delay in {stdcell / 'sg13g2_stdcell.v'}")
    patched = out / "sg13g2_stdcell_q_delay.v"
    patched.write_text(text)
    return [patched, stdcell / "sg13g2_udp.v"]


def sram_models(pdk, cells):
    sram = pdk / "libs.ref/sg13g2_sram/verilog"
    paths = [sram / f"{cell}.v" for cell in sorted(cells) if cell.startswith("RM_IHPSG13_")]
    if any("_1P_" in path.name for path in paths):
        paths.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in path.name for path in paths):
        paths.append(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return paths


# Runs a tool in its own process group, so that a time-out also ends the compiler's child processes.
def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except OSError as error:
            output.write(f"{error}\n")
            return f"not started, {error}"
        try:
            status = process.wait(timeout=timeout)
            return None if status == 0 else f"exit status {status}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {timeout:.0f} s"


# First error lines of a tool log, or its last lines.
def excerpt(path, lines=3):
    try:
        text = path.read_text(errors="replace").strip().splitlines()
    except OSError:
        return ""
    text = [line for line in text if "sorry: ifnone" not in line]
    errors = [line for line in text if re.search(r"error|unknown|not found|syntax", line, flags=re.I)]
    return "".join(f": {line}" for line in (errors or text[-lines:])[:lines])


# RESULTS
def compare(chain, length, samples):
    count = len(samples)
    given = [sample[0] for sample in samples]
    seen = [sample[1] for sample in samples]
    unknown = [edge + 1 for edge in range(length, count) if seen[edge] not in "01"]
    if unknown:
        return "X after fill", f"X at scan_out[{chain}] at edge {unknown[0]} of {count}, after the chain was " \
                               f"filled ({len(unknown)} unknown bits)"
    mismatches = [edge + 1 for edge in range(length, count) if seen[edge] != given[edge - length]]
    if not mismatches:
        return None, None
    for delay in range(1, count - 16):
        if all(seen[edge] == given[edge - delay] for edge in range(delay, count) if seen[edge] in "01"):
            return f"{delay} cycles", f"scan_out[{chain}] returns the pattern after {delay} cycles, but the " \
                                      f"traced chain has {length} flops"
    return f"{len(mismatches)} wrong bits", f"scan_out[{chain}] differs from the pattern shifted by {length} " \
                                            f"cycles at {len(mismatches)} of {count - length} edges, first at edge {mismatches[0]}"


def main():
    netlist_path = Path(os.environ.get("NETLIST", RESULTS / "6_final.v")).absolute()
    out = Path(os.environ.get("SCAN_SHIFT_OUT", ROOT / "build/scan_shift")).absolute()
    timeout = float(os.environ.get("SCAN_SHIFT_TIMEOUT", 600))
    seed = int(os.environ.get("SCAN_SHIFT_SEED", 1))
    out.mkdir(parents=True, exist_ok=True)
    print(f"netlist {netlist_path}")

    # INPUTS
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} not found")
        finish()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's cell models cannot be found")
        finish()
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    try:
        models = cell_models(pdk, out)
        library = read_library(models)
        netlist = Netlist(netlist_path)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the netlist or the cell models: {error}")
        finish()
    cells = {cell for cell, _ in netlist.instances.values()}
    srams = sram_models(pdk, cells - set(library))
    missing = [path for path in srams if not path.is_file()]
    if missing:
        fail(f"no SRAM model {missing[0]}")
        finish()
    library.update(read_library(srams))
    graph = Graph(netlist, library)

    # Physical-only cells without a model get an empty one, any other unknown cell stops the check.
    stubs = []
    for cell in sorted(graph.unmodelled):
        connected = any(pins for kind, pins in netlist.instances.values() if kind == cell)
        if connected:
            fail(f"no simulation model for {cell}")
        else:
            stubs.append(f"module {cell};\nendmodule\n")
    if failures:
        finish()
    stub_file = out / "physical_cells.v"
    stub_file.write_text("".join(stubs))

    # CHAINS
    owner = {}
    chains = {}
    for chain in range(CHAINS):
        traced, reason = trace(graph, chain, owner)
        if traced:
            chains[chain] = traced
        else:
            fail(f"chain {chain} cannot be traced: {reason}")
    if not chains:
        finish()

    # SHIFT
    # Both clocks run for the same time, long enough to fill the longest chain and empty it once more.
    duration = max(CLOCK_PERIODS[clock] * (2 * len(flops) + 16) for flops, clock in chains.values())
    cycles = {clock: math.ceil(duration / period) for clock, period in CLOCK_PERIODS.items()}
    fabric_chains = sum(1 << chain for chain, (_, clock) in chains.items() if clock == "fabric_clk")
    executable = out / "scan_shift.vvp"
    shift_log = out / "scan_shift.log"
    shift_log.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(executable),
                       str(ROOT / "tb/scan_shift_tb.sv"), str(netlist_path), str(stub_file),
                       *map(str, models), *map(str, srams)]
    start = time.monotonic()
    status = run(compile_command, out / "compile.log", timeout)
    if status:
        fail(f"iverilog failed ({status}), see {out / 'compile.log'}{excerpt(out / 'compile.log')}")
        finish()
    compiled = time.monotonic() - start
    simulate_command = ["vvp", "-n", str(executable), f"+core_cycles={cycles['core_clk']}",
                        f"+fabric_cycles={cycles['fabric_clk']}", f"+fabric_chains={fabric_chains:x}",
                        f"+seed={seed}", f"+log={shift_log}"]
    status = run(simulate_command, out / "simulate.log", max(1, timeout - compiled))
    simulated = time.monotonic() - start - compiled
    print(f"iverilog {compiled:.0f} s, vvp {simulated:.0f} s for {cycles['core_clk']} core_clk and "
          f"{cycles['fabric_clk']} fabric_clk cycles")
    if status:
        fail(f"vvp failed ({status}), see {out / 'simulate.log'}{excerpt(out / 'simulate.log')}")
        finish()
    lines = shift_log.read_text().splitlines() if shift_log.is_file() else []
    if not lines or lines[-1] != "end":
        fail(f"the simulation did not run to its end, see {out / 'simulate.log'}{excerpt(out / 'simulate.log')}")
        finish()

    # RESULTS
    samples = {clock: [] for clock in CLOCK_PERIODS}
    for line in lines[:-1]:
        clock, _, given, seen = line.split()
        samples[clock].append((given[::-1], seen[::-1]))
    table = []
    for chain in range(CHAINS):
        if chain not in chains:
            table.append((chain, "-", "-", "-", "FAIL, not traced"))
            continue
        flops, clock = chains[chain]
        stream = [(given[chain], seen[chain]) for given, seen in samples[clock]]
        short, problem = compare(chain, len(flops), stream)
        if problem:
            fail(f"chain {chain}: {problem}")
            table.append((chain, clock, len(flops), len(stream) - len(flops), f"FAIL, {short}"))
        else:
            table.append((chain, clock, len(flops), len(stream) - len(flops), "pass"))

    print()
    print(f"{'Chain':<6} {'Clock':<11} {'Length':>6} {'Compared':>9}  Result")
    for chain, clock, length, compared, result in table:
        print(f"{chain:<6} {clock:<11} {length:>6} {compared:>9}  {result}")
    print()
    finish()


if __name__ == "__main__":
    main()
