#!/usr/bin/env python3
"""Print the RTL files of a level that synthesis reads, from designs/LEVEL.json.

With a commit as second argument, the files are taken from that commit into
build/rtl/COMMIT/, so a run does not depend on edits in the working tree.
"""
import json
import os
import subprocess
import sys

level = sys.argv[1]
commit = sys.argv[2] if len(sys.argv) > 2 else ""

def read(path):
    if not commit:
        with open(path) as handle:
            return handle.read()
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True,
                          capture_output=True, text=True).stdout

# The level's file list is the working tree's; only the RTL comes from the commit.
with open(os.path.join("designs", level + ".json")) as handle:
    design = json.load(handle)

# Simulation models of the kit's macros are no part of the netlist.
models = set()
for macro in design.get("macros") or []:
    if isinstance(macro, dict):
        models.update(macro.get("model") or [])
files = [name for name in design["files"] if name not in models]

if commit:
    root = os.path.join("build", "rtl", commit)
    placed = []
    for name in files:
        target = os.path.join(root, name)
        if not os.path.exists(target):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            try:
                text = read(name)
            except subprocess.CalledProcessError:
                # A file that no commit holds yet is taken from the working tree, and said so.
                print(f"rtl_files: {name} is not in {commit}, taken from the working tree", file=sys.stderr)
                with open(name) as handle:
                    text = handle.read()
            with open(target, "w") as handle:
                handle.write(text)
        placed.append(target)
    files = placed

missing = [name for name in files if not os.path.exists(name)]
if missing:
    sys.exit("rtl_files: missing " + " ".join(missing))
print(" ".join(files))
