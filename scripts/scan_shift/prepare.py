#!/usr/bin/env python3
"""Writes the scan shift testbench of a flat netlist, with its cell wrappers and macro stubs."""

import argparse
import pathlib
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?([^;]+);", re.M)
CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]\s*$")

MARGIN = 64
PERIOD = 10.0
CLOCK_TO_OUTPUT = 0.1


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", path.read_text()))
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise Failure(f"{self.path}: expected '{wanted}', found '{token}' near token {self.position}")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def bits(self, name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                token = self.next()
                if token == "}":
                    return result
                if token != ",":
                    raise Failure(f"{self.path}: unexpected '{token}' in a concatenation")
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            if value[0] not in "bB" or len(value) - 1 != int(width):
                raise Failure(f"{self.path}: constant {token} is not written in full binary")
            return [f"1'b{bit}" for bit in value[1:]]
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            raise Failure(f"{self.path}: unexpected '{token}' in a connection")
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                return self.bits(token, (high, low))
            self.expect("]")
            return [f"{token}[{high}]"]
        if token in self.vectors:
            return self.bits(token, self.vectors[token])
        return [token]

    def parse(self):
        self.expect("module")
        self.top = self.next()
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.next()
                    if span:
                        self.vectors[name] = span
                    if token != "wire":
                        self.ports[name] = (token, span)
                    separator = self.next()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise Failure(f"{self.path}: unexpected '{separator}' in a declaration")
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise Failure(f"{self.path}: assign of unequal widths")
                self.aliases += list(zip(source, target))
            else:
                master = token
                name = self.next()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances.append((master, name, pins))
        if self.peek():
            raise Failure(f"{self.path}: text after endmodule")


def read_models(folder):
    models = {}
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + sorted(set(folder.glob("*.v")) - set(folder.glob("asap7sc7p5t_*.v")))
    for path in files:
        for match in MODULE.finditer(path.read_text()):
            name, header, body = match.groups()
            if name in models:
                continue
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for pin in names.replace("\n", " ").split(","):
                    directions[pin.strip()] = direction
            order = [pin.strip() for pin in (header or "").split(",") if pin.strip()]
            sequential = "altos_dff" in body or re.search(r"always\s*@\s*\(\s*posedge", body) is not None
            models[name] = {"file": path, "pins": order, "directions": directions, "sequential": sequential}
    return models


def shift_mode_cases(path):
    holds = {}
    for line in path.read_text().splitlines():
        if "set_case_analysis" not in line:
            continue
        match = CASE.match(line)
        if not match:
            raise Failure(f"{path}: cannot read '{line.strip()}'")
        holds[match.group(2)] = int(match.group(1))
    return holds


def classify(master):
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return None


def trace_chains(netlist, models, model_of, scan_in, scan_out, chains):
    """Follows SI through buffers and inverters from each scan input to its scan output."""
    loads = {}
    for index, (master, name, pins) in enumerate(netlist.instances):
        directions = models.get(model_of.get(master), {}).get("directions", {})
        for pin, nets in pins.items():
            if directions.get(pin) == "input" and len(nets) == 1:
                loads.setdefault(nets[0], []).append((index, pin))
    for source, target in netlist.aliases:
        loads.setdefault(source, []).append((None, target))

    def output_net(index, pin):
        nets = netlist.instances[index][2].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    lengths = {}
    for chain in range(chains):
        end = f"{scan_out}[{chain}]"
        net = f"{scan_in}[{chain}]"
        visited = set()
        length = 0
        while True:
            stages = []
            reached_end = False
            frontier = [net]
            seen_nets = set()
            while frontier:
                current = frontier.pop()
                if current in seen_nets:
                    continue
                seen_nets.add(current)
                reached_end |= current == end
                for index, pin in loads.get(current, []):
                    if index is None:
                        frontier.append(pin)
                        continue
                    master = netlist.instances[index][0]
                    if pin == "SI" and "SI" in models[model_of[master]]["directions"]:
                        stages.append(index)
                    elif classify(master) and pin == "A":
                        following = output_net(index, "Y")
                        if following:
                            frontier.append(following)
            if len(stages) == 1 and stages[0] not in visited:
                visited.add(stages[0])
                length += 1
                net = output_net(stages[0], "QN")
                if net is None:
                    break
                continue
            if not stages and reached_end:
                lengths[chain] = length
            break
    return lengths


def scan_cone(netlist, models, model_of, scan_out, group):
    """Returns the instances that can reach the scan outputs of a group of chains."""
    drivers = {}
    for index, (master, _, pins) in enumerate(netlist.instances):
        directions = models.get(model_of.get(master), {}).get("directions", {})
        for pin, nets in pins.items():
            if directions.get(pin) in ("output", "inout"):
                for net in nets:
                    drivers.setdefault(net, []).append(index)
    sources = {}
    for source, target in netlist.aliases:
        sources.setdefault(target, []).append(source)

    def inputs(index, scan_only):
        master, _, pins = netlist.instances[index]
        directions = models.get(model_of.get(master), {}).get("directions", {})
        for pin, nets in pins.items():
            if directions.get(pin) == "input" and (not scan_only or pin in ("SI", "SE", "CLK")):
                yield from nets

    keep = set()
    pending = [f"{scan_out}[{chain}]" for chain in group]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += sources.get(net, [])
        for index in drivers.get(net, []):
            if index not in keep:
                keep.add(index)
                pending += inputs(index, "SI" in models[model_of[netlist.instances[index][0]]]["directions"])
    return keep


def stub_module(master, instances):
    widths = {}
    for _, _, pins in instances:
        for pin, nets in pins.items():
            widths[pin] = max(widths.get(pin, 0), len(nets), 1)
    lines = [f"module {master} ("]
    lines += [f"  input [{width - 1}:0] {pin}," for pin, width in sorted(widths.items())]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "endmodule", ""]
    return "\n".join(lines)


def wrapper_module(name, model, description):
    outputs = [pin for pin in description["pins"] if description["directions"].get(pin) == "output"]
    lines = [f"module {name} ({', '.join(description['pins'])});"]
    for pin in description["pins"]:
        lines.append(f"  {description['directions'][pin]} {pin};")
    for pin in outputs:
        lines.append(f"  wire cell_{pin};")
        lines.append(f"  assign #{CLOCK_TO_OUTPUT} {pin} = cell_{pin};")
    connections = ", ".join(f".{pin}(cell_{pin})" if pin in outputs else f".{pin}({pin})" for pin in description["pins"])
    lines += [f"  {model} flop ({connections});", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--models", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--shift-constraints", type=pathlib.Path, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--expected", type=pathlib.Path)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--groups", type=int, default=3)
    parser.add_argument("--full", action="store_true", help="simulate every instance in one process")
    options = parser.parse_args()

    work = options.work
    work.mkdir(parents=True, exist_ok=True)

    # port holds
    holds = shift_mode_cases(options.shift_constraints)
    for entry in options.hold:
        port, _, value = entry.partition("=")
        holds[port] = int(value)
    if holds.get(options.scan_enable) != 1:
        raise Failure(f"the shift mode does not hold {options.scan_enable} at 1")

    # netlist
    netlist = Netlist(options.netlist)
    print(f"NOTE {options.netlist}: module {netlist.top}, {len(netlist.instances)} instances")
    for port in [options.scan_in, options.scan_out, *options.clock, *holds]:
        if port not in netlist.ports:
            raise Failure(f"{options.netlist} has no port {port}")
    span_in = netlist.ports[options.scan_in][1]
    span_out = netlist.ports[options.scan_out][1]
    if not span_in or span_in != span_out or min(span_in) != 0:
        raise Failure(f"{options.scan_in} and {options.scan_out} are not matching vectors from bit 0")
    chains = max(span_in) + 1
    (work / "chain_count").write_text(f"{chains}\n")

    # models
    models = read_models(options.models)
    model_of = {}
    missing = set()
    macros = {}
    for master, name, pins in netlist.instances:
        if master in model_of or master in missing:
            if master in macros:
                macros[master].append((master, name, pins))
            continue
        match = FLAVOUR.match(master)
        model = match.group(1) + "R" if match else master
        if model in models:
            model_of[master] = model
        elif master.startswith("fakeram"):
            macros[master] = [(master, name, pins)]
            missing.add(master)
        else:
            missing.add(master)
    unmodelled = sorted(missing - set(macros))
    if unmodelled:
        raise Failure(f"no cell model for {', '.join(unmodelled)}")
    scan_masters = [master for master, model in model_of.items() if "SI" in models[model]["directions"]]
    if not scan_masters:
        raise Failure("the netlist holds no scan flop")
    for master, name, pins in netlist.instances:
        if master in model_of:
            unknown = set(pins) - set(models[model_of[master]]["pins"])
            if unknown:
                raise Failure(f"{name} ({master}) connects pins {', '.join(sorted(unknown))} that its model lacks")
    print(f"NOTE {len(model_of)} masters modelled, {len(macros)} macro masters stubbed, "
          f"scan flop masters {' '.join(sorted(scan_masters))}")

    # expected lengths
    expected = {}
    if options.expected:
        for line in options.expected.read_text().splitlines():
            fields = line.split()
            if len(fields) != 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
                raise Failure(f"{options.expected}: cannot read '{line}'")
            expected[int(fields[1])] = int(fields[2])
        if sorted(expected) != list(range(chains)):
            raise Failure(f"{options.expected} lists chains {sorted(expected)}, the netlist has {chains}")

    # pattern length
    traced = trace_chains(netlist, models, model_of, options.scan_in, options.scan_out, chains)
    with open(work / "traced.txt", "w") as handle:
        for chain in range(chains):
            handle.write(f"chain {chain} {traced.get(chain, 'none')}\n")
    known = list(traced.values()) + list(expected.values())
    if not known:
        raise Failure("no chain could be traced in the netlist and no expected lengths were given")
    cycles = max(known) + MARGIN
    print(f"NOTE {len(traced)} of {chains} chains traced in the netlist, shifting {cycles} cycles")

    # pattern
    generator = random.Random(options.seed)
    with open(work / "pattern.txt", "w") as handle:
        for _ in range(cycles):
            handle.write("".join(generator.choice("01") for _ in range(chains)) + "\n")

    # netlist copy with model names
    # Flavours share one function, so every master is read as its RVT model. Flops
    # go through a wrapper that delays their outputs, because the clock tree has
    # zero delay and a flop on a later branch would otherwise take the new value.
    rename = {}
    cells = ["`timescale 1ns/10ps", ""]
    for master, model in sorted(model_of.items()):
        if models[model]["sequential"]:
            rename[master] = f"shift_{model}"
        elif master != model:
            rename[master] = model
    for model in sorted({model for model in model_of.values() if models[model]["sequential"]}):
        cells.append(wrapper_module(f"shift_{model}", model, models[model]))
    for master, instances in sorted(macros.items()):
        cells.append(stub_module(master, instances))
    (work / "cells.v").write_text("\n".join(cells))

    # One process simulates each group of chains. Only the fan-in of the group's
    # scan outputs is kept, and a scan flop brings in only its SI, SE and CLK pins.
    # D is ignored while SE is 1, and a flop whose SE is not 1 takes its floating D
    # as unknown, so the shortcut cannot hide a fault of the scan path.
    groups = [list(range(chains))] if options.full else [[] for _ in range(min(options.groups, chains))]
    if not options.full:
        load = [0] * len(groups)
        size = {chain: expected.get(chain, traced.get(chain, cycles)) for chain in range(chains)}
        for chain in sorted(range(chains), key=lambda chain: -size[chain]):
            lightest = load.index(min(load))
            groups[lightest].append(chain)
            load[lightest] += size[chain]
    instance_start = re.compile(r"^ (\S+) (\S+)\s+\(")
    for number, group in enumerate(groups):
        keep = None if options.full else scan_cone(netlist, models, model_of, options.scan_out, sorted(group))
        folder = work / f"group_{number}"
        folder.mkdir(exist_ok=True)
        (folder / "chains.txt").write_text(" ".join(str(chain) for chain in sorted(group)) + "\n")
        kept = len(netlist.instances) if keep is None else len(keep)
        print(f"NOTE group {number}: chains {' '.join(str(chain) for chain in sorted(group))}, "
              f"{kept} of {len(netlist.instances)} instances")
        index = -1
        dropping = False
        with open(options.netlist) as source, open(folder / "netlist.v", "w") as target:
            for line in source:
                match = instance_start.match(line)
                if match:
                    index += 1
                    master, name, _ = netlist.instances[index] if index < len(netlist.instances) else ("", "", None)
                    if (master, name) != match.groups():
                        raise Failure(f"{options.netlist}: instance {match.group(2)} is out of step with the parse")
                    dropping = keep is not None and index not in keep
                    if master in rename:
                        line = f" {rename[master]} {line[len(master) + 2:]}"
                if not dropping:
                    target.write(line)
                if dropping and line.rstrip().endswith(";"):
                    dropping = False
        if index + 1 != len(netlist.instances):
            raise Failure(f"{options.netlist}: found {index + 1} instances in the copy, {len(netlist.instances)} in the parse")

    files = sorted({str(models[model]["file"]) for model in model_of.values()})
    (work / "model_files.txt").write_text("\n".join(files) + "\n")

    # testbench
    connections = []
    for port, (direction, span) in sorted(netlist.ports.items()):
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port == options.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == options.scan_out:
            connections.append(f".{port}(scan_out)")
        elif port in options.clock:
            connections.append(f".{port}(clock)")
        elif port in holds:
            connections.append(f".{port}({width}'b{str(holds[port]) * width})")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = {chains}'b0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {netlist.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #{PERIOD / 2} clock = ~clock;

  // scan_out is read before each new bit goes in, so a chain of N flops returns bit k at cycle k + N
  initial begin
    $readmemb("{(work / 'pattern.txt').resolve()}", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end
endmodule
"""
    (work / "scan_shift_tb.v").write_text(bench)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
