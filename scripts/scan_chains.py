#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace and shift harness
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")


class Broken(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def identifiers(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", text)


def bits(name, widths):
    base = name.split("[")[0]
    if "[" in name or base not in widths:
        return [name]
    high, low = widths[base]
    step = -1 if high >= low else 1
    return [f"{base}[{i}]" for i in range(high, low + step, step)]


def parse(paths):
    modules = {}
    text = "\n".join(open(path).read() for path in paths)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "widths": {}, "insts": [], "alias": {}, "unparsed": []}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for signal in identifiers(names):
                    if high is not None:
                        module["widths"][signal] = (int(high), int(low))
                    if kind != "wire":
                        module["ports"][signal] = kind
                continue
            assignment = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assignment:
                module["alias"][assignment.group(1)] = assignment.group(2)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", instance.group(3)))
                module["insts"].append((instance.group(1), instance.group(2), pins))
            elif statement:
                module["unparsed"].append(" ".join(statement.split())[:80])
        modules[name] = module
    return modules


class Module:
    def __init__(self, name, modules):
        self.name = name
        self.data = modules[name]
        self.modules = modules
        self.loads = {}
        self.insts = {}
        for cell, instance, pins in self.data["insts"]:
            bit_pins = {}
            for pin, net in pins.items():
                bit_pins.update(self.expand(cell, pin, net))
            self.insts[instance] = bit_pins
            for pin, net in bit_pins.items():
                self.loads.setdefault(net, []).append((cell, instance, pin, bit_pins))
        self.port_nets = {}
        for port in self.data["ports"]:
            for bit in bits(port, self.data["widths"]):
                self.port_nets.setdefault(self.canonical(bit), []).append(bit)

    def canonical(self, net):
        seen = set()
        while net in self.data["alias"] and net not in seen:
            seen.add(net)
            net = self.data["alias"][net]
        return net

    # A vector pin of a partition is split into one entry a bit.
    def expand(self, cell, pin, net):
        width = self.modules[cell]["widths"].get(pin) if cell in self.modules else None
        if width is None:
            return {pin: self.canonical(net.strip())}
        high, low = width
        indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        if net.startswith("{"):
            members = [member.strip() for member in net.strip("{}").split(",")]
        else:
            members = bits(net.strip(), self.data["widths"])
        if len(members) != len(indices):
            raise Broken(f"{cell} pin {pin} has {len(indices)} bits and {len(members)} nets")
        return {f"{pin}[{index}]": self.canonical(member) for index, member in zip(indices, members)}


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# From a net, every scan continuation reached through buffers and
# inverters, with its inversion parity.
def continuations(module, net, visited_flops):
    found = []
    pending = [(module.canonical(net), 0)]
    reached = set()
    while pending:
        current, parity = pending.pop()
        if current in reached:
            continue
        reached.add(current)
        for port in module.port_nets.get(current, []):
            if re.match(r"^scan_out\[\d+\]$", port) and module.data["ports"].get("scan_out") == "output":
                found.append(("port", port, parity, None))
        for cell, instance, pin, pins in module.loads.get(current, []):
            if SCAN_FLOP.match(cell) and pin == "SI" and instance not in visited_flops:
                found.append(("flop", instance, parity, pins))
            elif cell in module.modules and re.match(r"^scan_in\[\d+\]$", pin):
                found.append(("block", instance, parity, (cell, pin)))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], parity))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], parity ^ 1))
    return found


# Flops and inversions from input port 'start' of module 'name' to the
# scan_out that the chain reaches.
def trace(modules, name, start, memo):
    if (name, start) in memo:
        return memo[(name, start)]
    if name not in memo:
        memo[name] = Module(name, modules)
    module = memo[name]
    net = start
    length = 0
    parity = 0
    visited = set()
    while True:
        options = continuations(module, net, visited)
        if not options:
            raise Broken(f"{start} of {name} breaks after {length} flops, at net {net}")
        if len(options) > 1:
            raise Broken(f"{start} of {name} forks after {length} flops, at net {net}")
        kind, target, step, extra = options[0]
        parity ^= step
        if kind == "port":
            memo[(name, start)] = (length, parity, target)
            return memo[(name, start)]
        if kind == "flop":
            length += 1
            parity ^= 1
            visited.add(target)
            net = extra["QN"]
        else:
            inner_length, inner_parity, inner_out = trace(modules, extra[0], extra[1], memo)
            length += inner_length
            parity ^= inner_parity
            net = module.insts[target][inner_out]


# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

# Every scan flop's SE must reach the scan_en port through buffers and
# inverter pairs alone. Then scan_en at 0 puts every SE at 0, so that in
# functional mode a flop takes D and its SI wiring has no effect on the
# function. Returns (flops, deepest path, offenders).
def enables(module):
    drivers = {}
    for cell, instance, pin, pins in (load for loads in module.loads.values() for load in loads):
        if pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
            drivers[pins["Y"]] = (instance, pins["A"], 1 if INVERTER.match(cell) else 0)
    flops = 0
    deepest = 0
    offenders = []
    for cell, instance, pins in module.data["insts"]:
        if not SCAN_FLOP.match(cell):
            continue
        flops += 1
        net = module.insts[instance].get("SE")
        if net is None:
            offenders.append(f"{instance} has no SE connection")
            continue
        parity = 0
        depth = 0
        while True:
            if "scan_en" in module.port_nets.get(net, []):
                if parity:
                    offenders.append(f"{instance} SE is scan_en inverted")
                deepest = max(deepest, depth)
                break
            if net not in drivers or depth > 64:
                offenders.append(f"{instance} SE reaches net {net}, not driven by a buffer or inverter from scan_en")
                break
            _, net, step = drivers[net]
            parity ^= step
            depth += 1
    return flops, deepest, offenders


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

def harness(modules, top, chains, extra_cycles):
    ports = modules[top]["ports"]
    widths = modules[top]["widths"]
    longest = max(length for _, length, _ in chains)
    cycles = longest + extra_cycles
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    for port, kind in sorted(ports.items()):
        width = f"[{widths[port][0]}:{widths[port][1]}] " if port in widths else ""
        lines.append(f"  {'logic' if kind == 'input' else 'wire '} {width}{port};")
    lines += ["", "  logic shift_clock = 1'b0;", "  always #5 shift_clock = ~shift_clock;", ""]
    for port, kind in sorted(ports.items()):
        if kind != "input":
            continue
        if re.match(r"^(rx_clk\d?|core_clk|apb_clk)$", port):
            lines.append(f"  assign {port} = shift_clock;")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in sorted(ports)))
    lines += ["  );", ""]
    lines += [
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  int chain_index  [CHAINS] = '{{{', '.join(str(index) for index, _, _ in chains)}}};",
        f"  int chain_length [CHAINS] = '{{{', '.join(str(length) for _, length, _ in chains)}}};",
        f"  bit chain_invert [CHAINS] = '{{{', '.join(str(parity) for _, _, parity in chains)}}};",
        "  bit pattern [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "",
        "  initial begin",
    ]
    for port, kind in sorted(ports.items()):
        if kind != "input" or re.match(r"^(rx_clk\d?|core_clk|apb_clk)$", port):
            continue
        if port in ("scan_en", "test_mode") or re.match(r"^rst_\w*_n$", port):
            lines.append(f"    {port} = '1;")
        else:
            lines.append(f"    {port} = '0;")
    lines += [
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      logic [15:0] lfsr;",
        "      lfsr = 16'hACE1 ^ (16'h1F35 * (c + 1));",
        "      mismatches[c] = 0;",
        "      compared[c] = 0;",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        pattern[c][t] = lfsr[0];",
        "        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};",
        "      end",
        "    end",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      @(negedge shift_clock);",
        "      if (t > 0)",
        "        for (int c = 0; c < CHAINS; c++)",
        "          if (t - 1 >= chain_length[c] - 1) begin",
        "            compared[c]++;",
        "            if (scan_out[chain_index[c]] !== (pattern[c][t - chain_length[c]] ^ chain_invert[c])) begin",
        "              if (mismatches[c] < 3)",
        "                $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain_index[c], t - 1,",
        "                         scan_out[chain_index[c]], pattern[c][t - chain_length[c]] ^ chain_invert[c]);",
        "              mismatches[c]++;",
        "            end",
        "          end",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[chain_index[c]] = pattern[c][t];",
        "    end",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d\",",
        "               chain_index[c], chain_length[c], chain_invert[c], compared[c], mismatches[c]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--enables", action="store_true",
                        help="check every scan flop's SE against scan_en instead of tracing the chains")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = parse(options.netlists)
    if options.top not in modules:
        sys.exit(f"FAIL  scan shift: module {options.top} not in {' '.join(options.netlists)}")

    for name, module in modules.items():
        if module["unparsed"]:
            print(f"FAIL  scan shift {options.top}: unparsed statement in {name}: {module['unparsed'][0]}")
            return 1
    try:
        memo = {options.top: Module(options.top, modules)}
    except Broken as error:
        print(f"FAIL  scan shift {options.top}: {error}")
        return 1

    if options.enables:
        flops, deepest, offenders = enables(memo[options.top])
        if flops == 0:
            print(f"FAIL  scan enable {options.top}: no scan flop found")
            return 1
        for text in offenders[:5]:
            print(f"FAIL  scan enable {options.top}: {text}")
        if offenders:
            print(f"FAIL  scan enable {options.top}: {len(offenders)} of {flops} scan flops")
            return 1
        print(f"PASS  scan enable {options.top}: the SE pins of all {flops} scan flops reach scan_en "
              f"through {deepest} buffers at most, with no inversion")
        return 0

    chains = []
    unstitched = []
    broken = []
    for index in range(options.chains):
        start = f"scan_in[{index}]"
        try:
            length, parity, out_port = trace(modules, options.top, start, memo)
        except Broken as error:
            if not continuations(memo[options.top], start, set()):
                unstitched.append(start)
            else:
                broken.append(str(error))
            continue
        if out_port != f"scan_out[{index}]":
            broken.append(f"{start} ends at {out_port}")
            continue
        chains.append((index, length, parity))
        print(f"chain {index:2d}  {length:5d} flops  {'inverted' if parity else 'true'}")

    if unstitched:
        print(f"FAIL  scan shift {options.top}: chains not stitched, "
              + ", ".join(unstitched) + " reach no scan flop")
        return 1
    for text in broken:
        print(f"FAIL  scan shift {options.top}: {text}")
    if broken:
        return 1

    with open(options.harness, "w") as stream:
        stream.write(harness(modules, options.top, chains, options.extra_cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
