#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAIN_LIMIT = 250
EXTRA_CYCLES = 10
HOLD_HIGH = {"scan_en", "test_mode", "core_rst_n", "axi_rst_n"}
CLOCKS = {"core_clk", "axi_clk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*", "", netlist.read())
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(rf"module\s+({IDENTIFIER})", statement)
            if match:
                module = Module(clean(match.group(1)))
                modules[module.name] = module
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                match = re.match(rf"module\s+({IDENTIFIER})", statement)
                if match:
                    module = Module(clean(match.group(1)))
                    modules[module.name] = module
                continue
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if msb is None:
                        module.ports[name] = (direction, None)
                    else:
                        module.ports[name] = (direction, (int(msb), int(lsb)))
                continue
            if re.match(r"(wire|reg|supply0|supply1)\b", statement):
                continue
            match = re.match(rf"assign\s+({NET})\s*=\s*({NET})?\s*$", statement)
            if match:
                if match.group(2):
                    module.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, instance, body = clean(match.group(1)), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{NET})?\s*\)", body):
                if net.startswith("{"):
                    pins[pin] = [clean(bit) for bit in net.strip("{}").split(",")]
                elif net:
                    pins[pin] = clean(net)
            module.instances[instance] = (cell, pins)

    # bus pins of submodules, bit by bit, most significant bit first
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            if cell not in modules:
                for pin in [pin for pin, nets in pins.items() if isinstance(nets, list)]:
                    nets = pins.pop(pin)
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                continue
            for pin in list(pins):
                width = modules[cell].ports.get(pin, ("", None))[1]
                if width is None:
                    continue
                msb, lsb = width
                bits = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                nets = pins.pop(pin)
                if not isinstance(nets, list):
                    nets = [f"{nets}[{bit}]" for bit in bits]
                if len(nets) != len(bits):
                    raise ValueError(f"{instance}.{pin}: {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    pins[f"{pin}[{bit}]"] = net
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                module.loads.setdefault(module.net(net), []).append((instance, pin))
        for target in list(module.alias):
            module.loads.setdefault(module.net(target), [])
    return modules


def port_bits(module, direction, prefix):
    bits = []
    for name, (port_direction, width) in module.ports.items():
        if port_direction != direction or name != prefix:
            continue
        if width is None:
            bits.append(name)
        else:
            msb, lsb = width
            bits.extend(f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1))
    return bits


# Scan loads of a net: SI pins, scan_out ports, and the input of a
# submodule, seen through buffers and inverters.
def successors(modules, module, net, parity, depth=0):
    if depth > 64:
        raise ValueError(f"buffer depth over 64 at {module.name}/{net}")
    found = []
    aliases = [name for name in module.alias if module.net(name) == net]
    for name in [net] + aliases:
        if name in module.ports and module.ports[name][0] == "output":
            found.append(("port", name, parity))
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in module.ports and module.ports[match.group(1)][0] == "output":
            found.append(("port", name, parity))
    for instance, pin in module.loads.get(net, []):
        cell, pins = module.instances[instance]
        if cell in modules:
            if pin.startswith("scan_in"):
                found.append(("submodule", (instance, pin), parity))
        elif pin == "SI":
            found.append(("flop", instance, parity))
        elif pin == "A" and re.match(r"(BUF|HB)", cell) and "Y" in pins:
            found.extend(successors(modules, module, module.net(pins["Y"]), parity, depth + 1))
        elif pin == "A" and cell.startswith("INV") and "Y" in pins:
            found.extend(successors(modules, module, module.net(pins["Y"]), 1 - parity, depth + 1))
    return [entry for entry in found if entry[0] != "port" or entry[1].startswith("scan_out")]


# Drivers of a net written under a port's name: instance outputs and assigns.
def output_drivers(module, name):
    drivers = [f"assign {source}" for target, source in module.alias.items() if target == name]
    for instance, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if net == name and pin in OUTPUT_PINS:
                drivers.append(f"{instance}/{pin}")
    return drivers


def trace(modules, module, net, visited, depth=0):
    parity = 0
    length = 0
    while True:
        following = successors(modules, module, module.net(net), parity)
        if not following:
            return None, length, parity, f"no scan load on {module.name}/{net}"
        if len(following) > 1:
            return None, length, parity, f"fork at {module.name}/{net} into {len(following)} scan loads"
        kind, target, parity = following[0]
        if kind == "port":
            return target, length, parity, ""
        if kind == "submodule":
            instance, pin = target
            cell, pins = module.instances[instance]
            end, inner, inner_parity, problem = trace(modules, modules[cell], pin, visited, depth + 1)
            length += inner
            parity ^= inner_parity
            if end is None:
                return None, length, parity, f"inside {instance}: {problem}"
            if end not in pins:
                return None, length, parity, f"{instance}/{end} is unconnected"
            net = pins[end]
            continue
        key = (module.name, target, depth)
        if key in visited:
            return None, length, parity, f"loop at {target}"
        visited.add(key)
        length += 1
        parity ^= 1
        cell, pins = module.instances[target]
        if "QN" not in pins:
            return None, length, parity, f"{target} QN unconnected"
        net = pins["QN"]


def prbs15(seed, count):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def prepare(arguments):
    modules = read_netlists(arguments.netlists)
    top = modules[arguments.top]
    inputs = port_bits(top, "input", "scan_in")
    chains = []
    longest = 0
    for port in sorted(inputs, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        end, length, parity, problem = trace(modules, top, port, set())
        if end != f"scan_out[{index}]" and not problem:
            problem = f"ends at {end}"
        drivers = output_drivers(top, f"scan_out[{index}]")
        if len(drivers) > 1 and not problem:
            problem = f"scan_out[{index}] has {len(drivers)} drivers: {' '.join(drivers[:3])}"
        chains.append({"index": index, "length": length, "parity": parity, "problem": problem})
        longest = max(longest, length)
    cycles = max(longest, CHAIN_LIMIT) + EXTRA_CYCLES
    width = len(chains)

    # patterns: a PRBS15 stream per chain, from its own start
    streams = [prbs15(0x1D3 + 613 * chain["index"], cycles) for chain in chains]
    with open(f"{arguments.out}/stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[position][cycle]) for position in reversed(range(width))) + "\n")

    connections = []
    for name, (direction, size) in top.ports.items():
        if direction == "input":
            if name in CLOCKS:
                connections.append(f"    .{name} (clock)")
            elif name == "scan_in":
                connections.append(f"    .{name} (scan_in)")
            elif name in HOLD_HIGH:
                connections.append(f"    .{name} ('1)")
            else:
                connections.append(f"    .{name} ('0)")
        elif name == "scan_out":
            connections.append(f"    .{name} (scan_out)")
    half = arguments.period / 2
    bench = f"""`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  {arguments.top} dut (
{(',' + chr(10)).join(connections)}
  );

  always #{half} clock = !clock;

  // one bit into every chain per shift cycle; the outputs are sampled
  // before the next bit is applied
  initial begin
    $readmemb("{arguments.out}/stimulus.txt", pattern);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle + 1 < {cycles}) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(f"{arguments.out}/scan_shift_tb.sv", "w") as file:
        file.write(bench)
    with open(f"{arguments.out}/chains.json", "w") as file:
        json.dump({"cycles": cycles, "chains": chains, "streams": streams}, file)
    print(f"scan_shift: {arguments.top}, {width} chains, longest {longest} flops, {cycles} shift cycles at {arguments.period} ns")
    return 0


def judge(arguments):
    with open(f"{arguments.out}/chains.json") as file:
        plan = json.load(file)
    chains = plan["chains"]
    width = len(chains)
    samples = {}
    done = False
    problem = "no exit status"
    with open(arguments.log) as log:
        for line in log:
            if line.startswith("OUT "):
                _, cycle, bits = line.split()
                samples[int(cycle)] = bits
            elif line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("EXIT "):
                problem = "" if line.split()[1] == "0" else f"vvp exit {line.split()[1]}"
            elif line.startswith("COMPILE "):
                problem = f"iverilog: {line[len('COMPILE '):].strip()}"
    failures = 0
    if problem or not done or len(samples) != plan["cycles"]:
        print(f"FAIL simulation: {problem or 'incomplete'}, {len(samples)} of {plan['cycles']} shift cycles seen")
        failures += 1
    for position, chain in enumerate(chains):
        index = chain["index"]
        stream = plan["streams"][position]
        seen = [samples.get(cycle, "x" * width)[width - 1 - position] for cycle in range(plan["cycles"])]

        # The bit applied before edge k is at scan_out after edge k + length - 1.
        def matches(delay, parity):
            return all(seen[cycle] == str(stream[cycle - delay + 1] ^ parity) for cycle in range(delay - 1, plan["cycles"]))

        found = [(delay, parity) for delay in range(1, plan["cycles"] - EXTRA_CYCLES + 1) for parity in (0, 1) if matches(delay, parity)]
        length, parity = chain["length"], chain["parity"]
        shown = f"emerges after {found[0][0]} cycles{' inverted' if found[0][1] else ''}" if found else "pattern never emerges"
        if chain["problem"]:
            print(f"FAIL chain {index}: {length} flops, {chain['problem']}, {shown}")
            failures += 1
        elif length > CHAIN_LIMIT:
            print(f"FAIL chain {index}: {length} flops, over the limit of {CHAIN_LIMIT}, {shown}")
            failures += 1
        elif (length, parity) in found:
            print(f"PASS chain {index}: pattern of {plan['cycles']} bits emerges{' inverted' if parity else ''} after exactly {length} shift cycles")
        else:
            print(f"FAIL chain {index}: {length} flops{' inverting' if parity else ''} expected, {shown}")
            failures += 1
    if failures:
        print(f"scan_shift {arguments.top}: FAIL ({failures} failures over {width} chains)")
        return 1
    print(f"scan_shift {arguments.top}: PASS ({width} chains)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift bench from a netlist, and its verdict")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--period", type=float, default=10.0)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except Exception as error:
        print(f"FAIL scan_shift: {error!r}")
        print(f"scan_shift {arguments.top}: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
