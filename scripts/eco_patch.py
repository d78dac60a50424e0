#!/usr/bin/env python3
"""Write the functional patch of a routed database as layout commands.

    eco_patch.py --new NEW.txt --start START.txt --changed eco/changed_registers.txt
                 --twins flow/settings.tcl --out EDIT.tcl --summary SUMMARY.txt

NEW.txt and START.txt are connectivity dumps (flow/eco_dump.tcl) of the resynthesized
netlist and of the released database. Registers keep their names in both, while gates
and nets do not. The patch copies the input cone of every new register, and of every
register named in the changed list, from the new netlist into the database, stopping at
registers, blocks and ports, which it pairs by name. New registers become scan flops
beside a register of their clock, and join its chain just ahead of it. Gates of the
database that then drive nothing are removed.
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DFFASR)")
CLOCK_PINS = {"CLK"}
PREFIX = "eco_"


class Design:
    def __init__(self, path):
        self.master = {}
        self.kind = {}
        self.place = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.port_dir = {}
        self.nets = set()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "B" and len(fields) == 4:
                    _, name, direction, net = fields
                    self.ports[name] = net
                    self.port_dir[name] = direction
                    self.nets.add(net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "I" and len(fields) == 8:
                    _, name, master, kind, status, x, y, orient = fields
                    self.master[name] = master
                    self.kind[name] = kind
                    self.place[name] = (status, int(x), int(y), orient)
                elif fields[0] == "P" and len(fields) == 5:
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = (direction, net)
                    self.nets.add(net)
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                else:
                    sys.exit(f"eco_patch: {path}:{number}: unparsed line: {line.strip()}")

    def sequential(self, inst):
        return self.kind[inst] == "BLOCK" or bool(SEQUENTIAL.match(self.master[inst]))


def read_twins(path):
    text = open(path).read()
    block = re.search(r"set scan_twins \{([^}]*)\}", text)
    if not block:
        sys.exit(f"eco_patch: no scan_twins in {path}")
    words = block.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def local_name(name):
    parent, _, leaf = name.rpartition("/")
    return f"{parent}/{PREFIX}{leaf}" if parent else f"{PREFIX}{leaf}"


def common_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--twins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    new = Design(args.new)
    start = Design(args.start)
    twins = read_twins(args.twins)
    changed = [line.split()[0] for line in open(args.changed)
               if line.strip() and not line.startswith("#")]

    new_registers = sorted(i for i in new.master if new.sequential(i) and i not in start.master)
    lost = sorted(i for i in start.master if start.sequential(i) and i not in new.master)
    if lost:
        sys.exit("eco_patch: registers of the database missing from the new netlist: " + " ".join(lost[:10]))
    for name in changed:
        if name not in new.master or name not in start.master:
            sys.exit(f"eco_patch: changed register {name} is not in both designs")
    if not new_registers and not changed:
        sys.exit("eco_patch: nothing to patch")

    taken_names = set(start.master) | start.nets
    net_map = {}
    created_nets = []
    copied = []

    def fresh(name):
        candidate = local_name(name)
        while candidate in taken_names:
            candidate += "_"
        taken_names.add(candidate)
        return candidate

    def map_net(net):
        if net in net_map:
            return net_map[net]
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        inst, pin = source
        if inst == "port":
            if pin not in start.ports:
                sys.exit(f"eco_patch: port {pin} is not in the database")
            net_map[net] = start.ports[pin]
            return net_map[net]
        if new.sequential(inst) and inst in start.master:
            if pin not in start.pins[inst]:
                sys.exit(f"eco_patch: {inst}/{pin} is unconnected in the database")
            net_map[net] = start.pins[inst][pin][1]
            return net_map[net]
        name = fresh(net)
        net_map[net] = name
        created_nets.append(name)
        if new.sequential(inst):
            return name
        copied.append(inst)
        for input_pin, (direction, input_net) in new.pins[inst].items():
            if direction != "OUTPUT":
                map_net(input_net)
        return name

    # Registers of each clock net in the new netlist
    clocked = defaultdict(list)
    for inst in new.master:
        if new.sequential(inst) and "CLK" in new.pins[inst]:
            clocked[new.pins[inst]["CLK"][1]].append(inst)

    created = []       # (name, master)
    connections = []   # (inst, pin, net)
    disconnections = []  # (inst, pin)
    places = {}
    chain_notes = []
    scan_in_now = {}

    for register in new_registers:
        clock_net = new.pins[register]["CLK"][1]
        peers = [r for r in clocked[clock_net] if r in start.master and "SI" in start.pins[r]]
        if not peers:
            sys.exit(f"eco_patch: no scan flop of the database shares the clock of {register}")
        peer = sorted(peers, key=lambda r: (-common_prefix(r, register), r))[0]
        master = new.master[register]
        base, _, vt = master.partition("_ASAP7_75t_")
        if base not in twins:
            sys.exit(f"eco_patch: {master} of {register} has no scan twin")
        created.append((register, f"{twins[base]}_ASAP7_75t_{vt}"))
        connections.append((register, "CLK", start.pins[peer]["CLK"][1]))
        connections.append((register, "SE", start.pins[peer]["SE"][1]))
        output = new.pins[register]["QN"][1]
        connections.append((register, "QN", map_net(output)))
        connections.append((register, "D", map_net(new.pins[register]["D"][1])))
        scan_net = scan_in_now.get(peer, start.pins[peer]["SI"][1])
        connections.append((register, "SI", scan_net))
        disconnections.append((peer, "SI"))
        connections.append((peer, "SI", net_map[output]))
        scan_in_now[peer] = net_map[output]
        chain_notes.append((register, peer))
        places[register] = start.place[peer][1:3]

    # Changed registers take their new input cones; their old drivers may fall idle.
    idle_nets = []
    for register in changed:
        for pin, (direction, net) in new.pins[register].items():
            if direction == "OUTPUT" or pin in CLOCK_PINS:
                continue
            target = map_net(net)
            old = start.pins[register].get(pin, (None, None))[1]
            if old != target:
                disconnections.append((register, pin))
                connections.append((register, pin, target))
                if old is not None:
                    idle_nets.append(old)

    # Copied gates
    gate_names = {}
    for inst in copied:
        gate_names[inst] = fresh(inst)
        created.append((gate_names[inst], new.master[inst]))
        for pin, (direction, net) in new.pins[inst].items():
            connections.append((gate_names[inst], pin, net_map[net]))

    # Outputs of new registers must feed only what the patch copies.
    copied_set = set(copied) | set(new_registers) | set(changed)
    for register in new_registers:
        for load, pin in new.loads[new.pins[register]["QN"][1]]:
            if load not in copied_set:
                sys.exit(f"eco_patch: {register} feeds {load}/{pin}, outside the patch; list it as changed")

    # Gates of the database that drive nothing once the changed registers are rewired
    removed_pins = set(disconnections)
    load_count = {}

    def live_loads(net):
        if net not in load_count:
            load_count[net] = sum(1 for load in start.loads[net] if load not in removed_pins)
        return load_count[net]

    removed = []
    queue = list(idle_nets)
    while queue:
        net = queue.pop()
        if live_loads(net) > 0:
            continue
        source = start.driver.get(net)
        if source is None or source[0] == "port":
            continue
        inst = source[0]
        if start.sequential(inst) or inst in removed:
            continue
        outputs = [n for p, (d, n) in start.pins[inst].items() if d == "OUTPUT"]
        if any(live_loads(n) > 0 for n in outputs):
            continue
        removed.append(inst)
        for pin, (direction, input_net) in start.pins[inst].items():
            if direction != "OUTPUT":
                removed_pins.add((inst, pin))
                load_count.pop(input_net, None)
                queue.append(input_net)

    # Places: beside the peer for registers, at the mean of placed neighbours for gates
    net_members = defaultdict(list)
    for inst, pin, net in connections:
        net_members[net].append(inst)
    for net in set(net_members):
        for load in start.loads.get(net, []):
            if load[0] != "port" and load not in removed_pins:
                net_members[net].append(load[0])
        source = start.driver.get(net)
        if source and source[0] != "port":
            net_members[net].append(source[0])
    inst_nets = defaultdict(set)
    for inst, pin, net in connections:
        inst_nets[inst].add(net)
    for _ in range(20):
        for inst in gate_names.values():
            points = []
            for net in inst_nets[inst]:
                for member in net_members[net]:
                    if member == inst:
                        continue
                    if member in start.place:
                        points.append(start.place[member][1:3])
                    elif member in places:
                        points.append(places[member])
            if points:
                places[inst] = (sum(p[0] for p in points) // len(points),
                                sum(p[1] for p in points) // len(points))

    # Nets whose pins change: routed again, or removed when no pin is left
    touched = set(net for _, _, net in connections) | set(idle_nets)
    for inst in removed:
        touched.update(net for _, net in start.pins[inst].values())
    for inst, pin in disconnections:
        if pin in start.pins[inst]:
            touched.add(start.pins[inst][pin][1])
    touched = sorted(touched)

    # Edit script
    with open(args.out, "w") as out:
        out.write("# Functional patch, written by scripts/eco_patch.py from the connectivity dumps.\n")
        out.write("set eco_db [ord::get_db]\nset eco_block [ord::get_db_block]\nset eco_cells {}\n")
        for inst, pin in disconnections:
            out.write(f"[[$eco_block findInst {{{inst}}}] findITerm {pin}] disconnect\n")
        for inst in removed:
            out.write(f"odb::dbInst_destroy [$eco_block findInst {{{inst}}}]\n")
        for net in created_nets:
            out.write(f"odb::dbNet_create $eco_block {{{net}}}\n")
        for name, master in created:
            x, y = places.get(name, (0, 0))
            out.write(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {{{name}}}]\n")
            out.write(f"$cell setLocation {x} {y}\n$cell setPlacementStatus PLACED\nlappend eco_cells $cell\n")
        for inst, pin, net in connections:
            out.write(f"[[$eco_block findInst {{{inst}}}] findITerm {pin}] connect [$eco_block findNet {{{net}}}]\n")
        out.write(f"set eco_removed {len(removed)}\n")
        out.write("set eco_nets {\n")
        for net in sorted(touched):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")

    with open(args.summary, "w") as out:
        out.write(f"new registers {len(new_registers)}\n")
        out.write(f"changed registers {len(changed)}\n")
        out.write(f"copied gates {len(copied)}\n")
        out.write(f"cells added {len(created)}\n")
        out.write(f"cells removed {len(removed)}\n")
        out.write(f"nets created {len(created_nets)}\n")
        out.write(f"nets touched {len(touched)}\n")
        for register, peer in chain_notes:
            out.write(f"chain {register} ahead of {peer}\n")
        for inst in removed:
            out.write(f"removed {inst} {start.master[inst]}\n")
        for net in touched:
            out.write(f"net {net}\n")


if __name__ == "__main__":
    main()
