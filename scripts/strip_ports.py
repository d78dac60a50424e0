#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports made inner wires.

    strip_ports.py PORT [PORT ...] < netlist.v > copy.v

The equivalence check compares scan outputs nowhere, since the RTL ties them low.
"""
import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
    if not count:
        sys.exit("strip_ports: %s is not a port" % port)
    body, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    if not count:
        sys.exit("strip_ports: %s is not an output" % port)
header = re.sub(r",\s*$", "", header)
sys.stdout.write(header + body)
