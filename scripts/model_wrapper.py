#!/usr/bin/env python3
"""Write a wrapper netlist and constraints that time a level's Liberty view at its ports.

    model_wrapper.py VIEW.lib LIMITS.toml OUTDIR

The wrapper instantiates the view's cell once, with every pin on a port of the same name. Each
data port gets a delay of 0 against the clock that the view relates it to, so the timer gives
the view's own port times; the port budgets are applied when they are compared.
"""
import re
import sys
import tomllib
from pathlib import Path


def read_view(path):
    text = Path(path).read_text()
    cell = re.search(r'\n  cell \("?([\w]+)"?\) \{', text)
    if not cell:
        raise SystemExit(f"MODEL FAIL: no cell in {path}")
    widths = {}
    for name, body in re.findall(r'\n  type \("?(\w+)"?\) \{(.*?)\n  \}', text, re.S):
        first = int(re.search(r"bit_from : (\d+);", body).group(1))
        last = int(re.search(r"bit_to : (\d+);", body).group(1))
        widths[name] = (first, last)
    ports = {}
    bits = {}
    body = text[cell.end():]
    # A bus holds a pin group for each of its bits, named with the index.
    for kind, name, block in re.findall(r'\n +(pin|bus)\("?([^"\)]+)"?\) \{(.*?)(?=\n +(?:pin|bus)\(|\n  \}|\Z)', body, re.S):
        direction = re.search(r"direction : (\w+);", block)
        related = re.search(r'related_pin : "(\w+)";', block)
        if kind == "bus":
            bus_type = re.search(r"bus_type : \"?(\w+)\"?;", block).group(1)
            ports[name] = {"direction": direction.group(1), "range": widths[bus_type]}
            continue
        if "[" not in name:
            ports[name] = {"direction": direction.group(1), "range": None, "clock": "clock : true;" in block}
        bits[name] = {"direction": direction.group(1), "clock": related.group(1) if related else None}
    return cell.group(1), ports, bits


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    view, limits_path, out = sys.argv[1:]
    cell, ports, bits = read_view(view)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)

    # NETLIST
    lines = [f"module {cell}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, port in ports.items():
        span = f" [{port['range'][0]}:{port['range'][1]}]" if port["range"] else ""
        lines.append(f"  {port['direction']}{span} {name};")
    lines.append(f"  {cell} u_view (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    (out / "wrapper.v").write_text("\n".join(lines) + "\n")

    # CONSTRAINTS
    # Periods, uncertainty, derates, driver and load are the functional mode's limits; times in ps.
    sdc = []
    clock_names = sorted(name for name, port in ports.items() if port.get("clock"))
    for entry in limits["timing"]["clock"]:
        if entry["name"] in clock_names and "func" in entry.get("modes", ["func"]):
            hold, setup = entry["uncertainty_ns"]
            sdc.append(f"create_clock -name {entry['name']} -period {entry['period_ns'] * 1000:g} [get_ports {entry['name']}]")
            sdc.append(f"set_clock_uncertainty -setup {setup * 1000:g} [get_clocks {entry['name']}]")
            sdc.append(f"set_clock_uncertainty -hold {hold * 1000:g} [get_clocks {entry['name']}]")
    default = next(entry for entry in limits["timing"]["port"] if entry["name"] == "*" and "func" in entry.get("modes", []))
    derate = limits["limits"]["derate_percent"] / 100
    sdc.append(f"set_timing_derate -early {1 - derate:g}")
    sdc.append(f"set_timing_derate -late {1 + derate:g}")
    sdc.append(f"set_driving_cell -lib_cell {default['driver']} -pin Y [all_inputs]")
    sdc.append(f"set_load {default['load_ff']:g} [all_outputs]")
    sdc.append("set_propagated_clock [all_clocks]")
    groups = {}
    for name, bit in bits.items():
        base = name.split("[")[0]
        if ports[base].get("clock") or not bit["clock"]:
            continue
        groups.setdefault((bit["direction"], bit["clock"]), []).append(name)
    for (direction, clock), names in sorted(groups.items()):
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        listed = " ".join("{" + name + "}" for name in sorted(names))
        sdc.append(f"{command} 0 -clock {clock} [get_ports [list {listed}]]")
    (out / "wrapper.sdc").write_text("\n".join(sdc) + "\n")
    unrelated = sorted(name for name, bit in bits.items() if not bit["clock"])
    print(f"model: {cell}, {len(ports)} ports, clocks {' '.join(clock_names)}; no arc at {' '.join(unrelated) or 'none'}")


if __name__ == "__main__":
    main()
