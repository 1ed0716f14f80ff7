#!/usr/bin/env python3
"""Turn output ports of a structural netlist's top module into plain wires.

Usage: drop_ports.py PORT... < netlist.v > copy.v
"""

import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    ports = [port.strip() for port in header[1].split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, flags=re.M)
    return text


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), set(sys.argv[1:])))
