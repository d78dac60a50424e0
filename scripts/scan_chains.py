#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write a shift testbench for them.

    scan_chains.py LEVEL TOP.v [BLOCK.v ...] --log PLACE.LOG --out DIR

The chain lengths that the shift must show come from the stitching log. The
netlist is traced from each scan output back to its scan input as a cross-check,
and every scan flop of the level must lie on some chain.
"""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
SHIFT_CYCLES_AFTER = 96


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (direction, name, msb, lsb)
        self.vectors = {}               # name -> (msb, lsb)
        self.instances = []             # (cell, name, {pin: [bits]})
        self.assigns = []               # (lhs bits, rhs bits)

    def port(self, name):
        for direction, port_name, msb, lsb in self.ports:
            if port_name == name:
                return direction, msb, lsb
        return None


def parse(path, modules):
    words = tokens(open(path).read())
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def expect(word):
        got = take()
        if got != word:
            sys.exit(f"scan: {path}: expected '{word}', found '{got}' at token {position}")

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def range_():
        expect("[")
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def bits(module):
        # One expression of a connection or assign, as a list of bit nets, most significant first.
        word = take()
        if word == "{":
            result = []
            while True:
                result += bits(module)
                word = take()
                if word == "}":
                    return result
                if word != ",":
                    sys.exit(f"scan: {path}: bad concatenation near token {position}")
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> i) & 1}" for i in reversed(range(int(size)))]
        net = name_of(word)
        if position < len(words) and words[position] == "[":
            take()
            msb = int(take())
            if words[position] == ":":
                take()
                lsb = int(take())
                expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]
            expect("]")
            return [f"{net}[{msb}]"]
        if net in module.vectors:
            msb, lsb = module.vectors[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]
        return [net]

    while position < len(words):
        word = take()
        if word != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if words[position] == "[":
                    msb, lsb = range_()
                while True:
                    net = name_of(take())
                    if msb is not None:
                        module.vectors[net] = (msb, lsb)
                    if word != "wire":
                        module.ports.append((word, net, msb, lsb))
                    if take() == ";":
                        break
            elif word == "assign":
                lhs = bits(module)
                expect("=")
                rhs = bits(module)
                expect(";")
                module.assigns.append((lhs, rhs))
            else:
                cell = word
                instance = name_of(take())
                expect("(")
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    pin = take()
                    expect("(")
                    if words[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = bits(module)
                    expect(")")
                expect(";")
                module.instances.append((cell, instance, pins))
        modules[module.name] = module


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.seen = []

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                drivers[target] = ("assign", source)
        for cell, instance, pins in module.instances:
            block = self.modules.get(cell)
            for pin, nets in pins.items():
                if block is not None:
                    port = block.port(pin)
                    if port is None or port[0] != "output":
                        continue
                    direction, msb, lsb = port
                    indices = [None] if msb is None else list(range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))
                    for index, net in zip(indices, nets):
                        port_bit = pin if index is None else f"{pin}[{index}]"
                        drivers[net] = ("block", cell, instance, port_bit, pins)
                elif pin in OUTPUT_PINS:
                    for net in nets:
                        drivers[net] = ("cell", cell, instance, pins)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net, path, crossed=None):
        """Walks back from net to an input port; returns (port bit, flops, inverters).

        Each block port passed is added to crossed as (block, scan output bit)."""
        flops = 0
        inversions = 0
        if crossed is None:
            crossed = []
        drivers = self.driver_map(module)
        for _ in range(1_000_000):
            if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", net):
                base = net.split("[")[0]
                port = module.port(base)
                if port is not None and port[0] == "input":
                    return net, flops, inversions
            if net not in drivers:
                sys.exit(f"scan: {path}: net {net} of {module.name} has no driver")
            driver = drivers[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "block":
                _, cell, instance, port_bit, pins = driver
                block = self.modules[cell]
                crossed.append((cell, port_bit))
                start, inner_flops, inner_inversions = self.trace(block, port_bit, f"{path}/{instance}", crossed)
                flops += inner_flops
                inversions += inner_inversions
                base = start.split("[")[0]
                direction, msb, lsb = block.port(base)
                nets = pins[base]
                if msb is None:
                    net = nets[0]
                else:
                    index = int(start.split("[")[1][:-1])
                    net = nets[msb - index] if msb >= lsb else nets[index - msb]
                continue
            _, cell, instance, pins = driver
            if SCAN_FLOP.match(cell):
                flops += 1
                self.seen.append((path, instance))
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            else:
                sys.exit(f"scan: {path}: chain passes through {cell} {instance}")
        sys.exit(f"scan: {path}: chain through {net} does not end")

    def scan_flops(self, module):
        count = 0
        for cell, _, _ in module.instances:
            if cell in self.modules:
                count += self.scan_flops(self.modules[cell])
            elif SCAN_FLOP.match(cell):
                count += 1
        return count


def stitched_lengths(log):
    lengths = {}
    for line in open(log):
        found = re.match(r"scan: chain scan_in\[(\d+)\] to scan_out\[(\d+)\] on (\S+), (\d+) flops", line)
        if found:
            if found.group(1) != found.group(2):
                sys.exit(f"scan: {log}: chain from scan_in[{found.group(1)}] to scan_out[{found.group(2)}]")
            lengths[f"scan_out[{found.group(2)}]"] = int(found.group(4))
    if not lengths:
        sys.exit(f"scan: {log} reports no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--log", action="append", required=True, help="LEVEL=PLACE_LOG, once for each level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's RVT cell models")
    parser.add_argument("--added", help="an ECO's patch summary, whose new flops join the level's chains")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        parse(path, modules)
    if arguments.level not in modules:
        sys.exit(f"scan: no module {arguments.level} in {arguments.netlists[0]}")
    top = modules[arguments.level]
    tracer = Tracer(modules)
    logs = {}
    for item in arguments.log:
        level, path = item.split("=", 1)
        logs[level] = stitched_lengths(path)
    if arguments.level not in logs:
        sys.exit(f"scan: no stitching log for {arguments.level}")

    # Flops that an ECO added after the stitching, as its patch summary names them
    added = set()
    if arguments.added:
        for line in open(arguments.added):
            found = re.match(r"chain (\S+) ahead of (\S+)$", line.strip())
            if found:
                added.add(found.group(1).replace("\\", ""))
        if not added:
            sys.exit(f"scan: {arguments.added} names no added flop")
    found_added = set()

    # EXPECTED AND TRACED LENGTHS
    # A chain's length is what the stitching reported for the level's own flops on it plus,
    # for a chain that runs through a block, the block's own chain.
    direction, msb, lsb = top.port("scan_out")
    chains = msb - lsb + 1 if msb is not None else 1
    failures = 0
    table = []
    for chain in range(chains):
        crossed = []
        port = f"scan_out[{chain}]"
        tracer.seen = []
        start, flops, inverters = tracer.trace(top, port, arguments.level, crossed)
        on_chain = {instance for path, instance in tracer.seen if path == arguments.level and instance in added}
        found_added |= on_chain
        if start != f"scan_in[{chain}]":
            print(f"scan: chain {chain} of {arguments.level} starts at {start}")
            failures += 1
        expected = logs[arguments.level].get(port, 0)
        for block, block_port in crossed:
            if block not in logs or block_port not in logs[block]:
                sys.exit(f"scan: no stitching log gives {block} {block_port}")
            expected += logs[block][block_port]
        expected += len(on_chain)
        if expected != flops:
            print(f"scan: chain {chain} of {arguments.level}: {flops} flops traced, {expected} stitched")
            failures += 1
        inverting = (expected + inverters) % 2
        through = " through " + ", ".join(f"{b} {p}" for b, p in crossed) if crossed else ""
        print(f"scan: {arguments.level} chain {chain}: {expected} flops{through}, {inverters} inverters, "
              f"{'inverting' if inverting else 'not inverting'}")
        table.append((chain, expected, inverting))

    if added - found_added:
        print(f"scan: {len(added - found_added)} flops of the ECO are on no chain, such as {sorted(added - found_added)[0]}")
        failures += 1
    elif added:
        print(f"scan: {arguments.level}: the {len(added)} flops of the ECO are on the chains")

    total = tracer.scan_flops(top)
    on_chains = sum(flops for _, flops, _ in table)
    print(f"scan: {arguments.level}: {total} scan flops, {on_chains} on the chains")
    if on_chains != total:
        failures += 1

    write_bench(arguments.out, top, table)
    write_threshold_cells(arguments.out, modules, arguments.cells)
    if failures:
        print(f"scan: {arguments.level}: {failures} faults in the netlist's chains")
        sys.exit(1)


def write_threshold_cells(folder, modules, kit_files):
    """LVT cells as wrappers of their RVT twins, which the kit models alone."""
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell.endswith("_ASAP7_75t_L"):
                used.add(cell)
    headers = {}
    for path in kit_files:
        text = open(path).read()
        for found in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", found.group(3), re.M)
            headers[found.group(1)] = ([pin.strip() for pin in found.group(2).split(",")], declarations)
    lines = []
    for cell in sorted(used):
        twin = cell[:-1] + "R"
        if twin not in headers:
            sys.exit(f"scan: no model of {twin} for {cell}")
        pins, declarations = headers[twin]
        lines.append(f"module {cell} ({', '.join(pins)});")
        lines += [f"  {declaration}" for declaration in declarations]
        lines.append(f"  {twin} twin ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        lines.append("endmodule")
        lines.append("")
    with open(f"{folder}/threshold_cells.v", "w") as handle:
        handle.write("\n".join(lines))


def write_bench(folder, top, table):
    inputs = [(name, msb, lsb) for direction, name, msb, lsb in top.ports if direction == "input"]
    outputs = [(name, msb, lsb) for direction, name, msb, lsb in top.ports if direction == "output"]
    clocks = [name for name, _, _ in inputs if name.endswith("_clk")]
    resets = [name for name, _, _ in inputs if name.endswith("rst_n")]
    chains = len(table)
    longest = max(flops for _, flops, _ in table)
    cycles = longest + SHIFT_CYCLES_AFTER

    def width(msb, lsb):
        return "" if msb is None else f"[{msb}:{lsb}] "

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for name, msb, lsb in inputs + outputs:
        lines.append(f"  logic {width(msb, lsb)}{name};")
    lines.append(f"  int length [{chains}] = '{{{', '.join(str(flops) for _, flops, _ in table)}}};")
    lines.append(f"  bit inverting [{chains}] = '{{{', '.join(str(inv) for _, _, inv in table)}}};")
    lines.append(f"  bit pattern [{chains}][{cycles}];")
    lines.append("  int errors;")
    lines.append("  int seen;")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in inputs + outputs))
    lines.append("  );")
    lines.append("")
    lines.append("  // SHIFT")
    lines.append("  // Every input but the clocks and scan pins is held at 0, resets at 1.")
    lines.append("  initial begin")
    for name, _, _ in inputs:
        value = "'1" if name in resets else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_en = 1'b1;")
    lines.append("    errors = 0;")
    lines.append("    seen = 0;")
    lines.append(f"    for (int c = 0; c < {chains}; c++)")
    lines.append(f"      for (int t = 0; t < {cycles}; t++)")
    lines.append("        pattern[c][t] = 1'($urandom);")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    lines.append(f"      for (int c = 0; c < {chains}; c++)")
    lines.append("        scan_in[c] = pattern[c][t];")
    lines.append("      #4;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")
    lines.append(f"      for (int c = 0; c < {chains}; c++)")
    lines.append("        if (t + 1 >= length[c]) begin")
    lines.append("          seen++;")
    lines.append("          if (scan_out[c] !== (pattern[c][t + 1 - length[c]] ^ inverting[c])) begin")
    lines.append("            if (errors < 20)")
    lines.append("              $display(\"scan: chain %0d shift %0d: scan_out %b, expected %b\", c, t + 1, scan_out[c],")
    lines.append("                       pattern[c][t + 1 - length[c]] ^ inverting[c]);")
    lines.append("            errors++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("    end")
    lines.append(f"    $display(\"scan: {top.name}: %0d bits compared, %0d wrong\", seen, errors);")
    lines.append("    if (errors == 0 && seen > 0)")
    lines.append("      $display(\"SCAN PASS\");")
    lines.append("    else")
    lines.append("      $display(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(f"{folder}/scan_shift_tb.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
