#!/usr/bin/env python3
"""Power that the drop analysis counted for each SRAM of a level, from a sign-off run."""
import csv
import json
import sys
from pathlib import Path

LEAST_MW = 2.0  # each SRAM counts with at least this much in the drop analysis
SRAMS = ("fakeram", "fakeregfile")


def main(out_dir):
    out = Path(out_dir)
    table = out / "power" / "instances.tsv"
    if not table.is_file():
        print(f"CHECK FAIL: no power table at {table}")
        return 1
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"CHECK FAIL: {table} is empty")
        return 1
    columns = rows[0].keys()
    cell_column = next((name for name in columns if name.lower() in ("cell", "master", "lib_cell", "type")), None)
    name_column = next((name for name in columns if name.lower() in ("instance", "name", "inst")), None)
    power_column = next((name for name in columns if "total" in name.lower()), None)
    if not (cell_column and name_column and power_column):
        print(f"CHECK FAIL: unknown columns in {table}: {list(columns)}")
        return 1
    unit = 1000.0 if power_column.lower().endswith("_w") else 1.0
    failed = 0
    found = 0
    for row in rows:
        if not row[cell_column].startswith(SRAMS):
            continue
        found += 1
        milliwatts = float(row[power_column]) * unit
        print(f"check: {row[name_column]} ({row[cell_column]}) counts {milliwatts:.3f} mW")
        if milliwatts < LEAST_MW:
            print(f"CHECK FAIL: {row[name_column]} counts {milliwatts:.3f} mW, under {LEAST_MW} mW")
            failed = 1
    if not found:
        print(f"CHECK FAIL: no SRAM in {table}")
        failed = 1
    report = out / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        for key in ("ir_drop_pct", "ir_drop_mv", "power_mw", "macro_power_mw"):
            if key in figures:
                print(f"check: {key} {figures[key]}")
    print("CHECK FAIL" if failed else "CHECK PASS")
    return failed


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
