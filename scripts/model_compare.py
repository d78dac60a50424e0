#!/usr/bin/env python3
"""Compare the port paths of a level's Liberty view with flat timing of the same layout.

    model_compare.py LIMITS.toml REPORT FLAT_DIR MODEL_DIR CORNER...

FLAT_DIR holds ports_func_CORNER.txt of the flat run, MODEL_DIR ports_CORNER.txt of the view's
wrapper, both written by scripts/port_paths.tcl. The flat run places each port budget from the
mean clock arrival; the view's times are moved to the same external delays and required times,
so both slacks answer the same question. The budgets of the limits file are checked against
what the flat run applied. The view may read at most a clock's hold uncertainty better than the
flat run at any port, since a chip that times the slice by its view would otherwise pass a hold
miss that the uncertainty does not cover.
"""
import fnmatch
import sys
import tomllib
from pathlib import Path

# Scan ports carry nothing in functional mode, where scan_en is held at 0, and the functional
# constraints time them all against core_clk, though the view relates the CSR chain to csr_clk.
UNCOMPARED = ("scan_*",)
# Input budgets of one clock must sit on one reference arrival, to within rounding of the reports.
REFERENCE_SPREAD_PS = 0.01


def read_ports(path):
    if not path.is_file():
        raise SystemExit(f"MODEL FAIL: {path} is missing")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "check", "clock", "slack", "time"]:
        raise SystemExit(f"MODEL FAIL: {path} has no column line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6:
            raise SystemExit(f"MODEL FAIL: {path}:{number}: line not understood: {line}")
        port, direction, check, clock, slack, time = words
        if clock == "none":
            rows[(port, check)] = None
            continue
        rows[(port, check)] = {"direction": direction, "clock": clock, "slack": float(slack), "time": float(time)}
    return rows


def budget_of(port, direction, entries):
    """The first functional entry of the limits whose name matches, as the sign-off command reads them."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]) or not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        if key not in entry:
            return None, None
        return entry["name"], [value * 1000 for value in entry[key]]
    return None, None


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    limits_path, report_path, flat_dir, model_dir = sys.argv[1:5]
    corners = sys.argv[5:]
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {entry["name"]: entry for entry in limits["timing"]["clock"] if "func" in entry.get("modes", ["func"])}
    entries = limits["timing"]["port"]
    faults = []
    lines = []
    rows = []
    tolerance = float("inf")

    for corner in corners:
        flat = read_ports(Path(flat_dir) / f"ports_func_{corner}.txt")
        view = read_ports(Path(model_dir) / f"ports_{corner}.txt")
        references = {}
        unpathed = []
        for (port, check), flat_row in sorted(flat.items()):
            view_row = view.get((port, check))
            direction = (flat_row or view_row or {}).get("direction")
            if direction is None:
                unpathed.append(port)
                continue
            group, budget = budget_of(port, direction, entries)
            if budget is None or group in UNCOMPARED:
                continue
            if flat_row is None or view_row is None:
                side = "the flat run" if flat_row is None else "the view"
                faults.append(f"{corner} {check}: {port} has no path in {side}")
                continue
            if flat_row["clock"] != view_row["clock"]:
                faults.append(f"{corner} {check}: {port} is timed on {flat_row['clock']} flat and on {view_row['clock']} by the view")
                continue
            clock = clocks[flat_row["clock"]]
            period = clock["period_ns"] * 1000
            hold_margin, setup_margin = [value * 1000 for value in clock["uncertainty_ns"]]
            tolerance = min(tolerance, hold_margin)

            # Both slacks against the flat run's external delay (input) or required time (output).
            # Output budgets are not checked against the references, as the required times carry
            # the flat run's credit for the clock path that the launching register shares with them.
            if direction == "input":
                moved = flat_row["time"] - view_row["time"]
                view_slack = view_row["slack"] - moved if check == "setup" else view_row["slack"] + moved
                reference = flat_row["time"] - (budget[1] if check == "setup" else budget[0])
                references.setdefault((flat_row["clock"], check), []).append(reference)
            elif check == "setup":
                view_slack = flat_row["time"] + flat_row["slack"] - view_row["time"]
            else:
                view_slack = view_row["time"] - (flat_row["time"] - flat_row["slack"])
            difference = view_slack - flat_row["slack"]
            rows.append((corner, check, group, direction, port, flat_row["slack"], view_slack, difference))
            if view_slack < 0:
                faults.append(f"{corner} {check}: {port} misses its budget by {-view_slack:.1f} ps in the view")
            if difference > hold_margin:
                faults.append(f"{corner} {check}: the view reads {port} {difference:.1f} ps better than the flat run")

        names = sorted(set(unpathed))
        lines.append(f"corner {corner}: no path in either at {len(names)} ports: {' '.join(names) or 'none'}")
        for (clock, check), values in sorted(references.items()):
            spread = max(values) - min(values)
            lines.append(f"corner {corner}: {clock} input {check} budgets from {min(values):.1f} ps after the clock edge at the pin")
            if spread > REFERENCE_SPREAD_PS:
                faults.append(f"{corner}: {clock} input {check} budgets sit on references {spread:.2f} ps apart, not as the limits give them")

    # TABLE BY INTERFACE
    lines.append("")
    lines.append(f"{'corner':6} {'check':5} {'ports':9} {'dir':3} {'count':>5} {'flat':>8} {'view':>8} {'view-flat':>17}  largest at")
    groups = {}
    for row in rows:
        groups.setdefault(row[:4], []).append(row)
    for key, members in sorted(groups.items()):
        corner, check, group, direction = key
        flat_worst = min(row[5] for row in members)
        view_worst = min(row[6] for row in members)
        low = min(row[7] for row in members)
        high = max(row[7] for row in members)
        largest = max(members, key=lambda row: abs(row[7]))
        lines.append(f"{corner:6} {check:5} {group:9} {direction[:3]:3} {len(members):5d} {flat_worst:+8.1f} {view_worst:+8.1f}"
                     f" {low:+8.1f} {high:+8.1f}  {largest[4]}")
    if not rows:
        faults.append("no port with a budget was compared")

    for fault in faults[:40]:
        lines.append(f"MODEL FAIL: {fault}")
    if len(faults) > 40:
        lines.append(f"MODEL FAIL: {len(faults) - 40} more")
    verdict = f"MODEL FAIL ({len(faults)})" if faults else "MODEL PASS: every budgeted port within its budget in the view, and the view at most " \
        f"{tolerance:.0f} ps better than flat timing"
    lines.append(verdict)
    header = [f"timing view against flat timing, slacks in ps, {len(rows)} port checks",
              "view-flat is the view's slack less the flat run's; a positive figure is optimism of the view"]
    Path(report_path).write_text("\n".join(header + lines) + "\n")
    print("\n".join(header + lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
