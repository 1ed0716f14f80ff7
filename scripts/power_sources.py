#!/usr/bin/env python3
"""Feed points of both levels for the sign-off's static drop, from the routed top and the partition's abstract."""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")

# the chip grid meets the block's TopMetal2 straps this far inside the west and east edges
EDGE_INSET = 2.0


def def_units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def die_area(text, units):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    return [int(value) / units for value in match.groups()]


def horizontal_straps(text, units, layer):
    """Centre y, west and east x of each horizontal strap of each supply net on one layer."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                continue
            west, east = sorted((int(x0), int(x1)))
            straps[net].append((int(y0) / units, int(width) / units, west / units, east / units))
    for net in NETS:
        if not straps[net]:
            sys.exit(f"power sources: no {layer} strap of {net} in the top's DEF")
    return straps


def partitions(text, units, master):
    found = re.findall(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not found:
        sys.exit(f"power sources: no {master} placed in the top's DEF")
    for name, _, _, orientation in found:
        if orientation != "N":
            sys.exit(f"power sources: {name} is placed {orientation}, only N is handled")
    return [(name, int(x) / units, int(y) / units) for name, x, y, _ in found]


def abstract_pins(path, master, layer):
    """Size of the partition and the x span of each vertical supply strap on one layer."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.S | re.M).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups())
    spans = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", body, re.S | re.M)
        if not pin:
            sys.exit(f"power sources: no pin {net} in {path}")
        rects = re.findall(rf"LAYER {layer} ;((?:\s*RECT [^;]+;)+)", pin.group(1))
        boxes = set()
        for group in rects:
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", group):
                x0, y0, x1, y1 = map(float, rect)
                if y1 - y0 > height / 2:
                    boxes.add((x0, x1))
        if not boxes:
            sys.exit(f"power sources: no full-height {layer} strap of {net} in {path}")
        spans[net] = sorted(boxes)
    return (width, height), spans


def toml_points(net, layer, points):
    lines = [f"sources.{net} = ["]
    for index in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for x, y in points[index:index + 4])
        lines.append(f"  {row},")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--top-output", required=True)
    parser.add_argument("--partition-output", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.top_def).read_text()
    units = def_units(text)
    die = die_area(text, units)
    straps = horizontal_straps(text, units, "TopMetal2")
    placed = partitions(text, units, "fec_port")
    (width, height), spans = abstract_pins(arguments.partition_lef, "fec_port", "TopMetal1")

    # top: both ends of every TopMetal2 strap that reaches the west and east edges
    top = {}
    for net in NETS:
        points = []
        for y, _, west, east in sorted(straps[net]):
            if west > die[0] + EDGE_INSET or east < die[2] - EDGE_INSET:
                continue
            points += [(die[0] + EDGE_INSET, y), (die[2] - EDGE_INSET, y)]
        top[net] = points

    # partition: every crossing of the top's TopMetal2 straps with its own TopMetal1 straps of the same
    # net, in the partition's coordinates, so it is fed as the top feeds it
    # Every partition stands at the same height, so the first gives the crossings of all four.
    _, _, partition_y = placed[0]
    if any(abs(y - partition_y) > 1e-6 for _, _, y in placed):
        sys.exit("power sources: the partitions stand at different heights")
    partition = {}
    for net in NETS:
        points = []
        for y, strap_width, _, _ in sorted(straps[net]):
            local = y - partition_y
            if local - strap_width / 2 < 0 or local + strap_width / 2 > height:
                continue
            points += [((x0 + x1) / 2, local) for x0, x1 in spans[net]]
        partition[net] = sorted(points)

    note = (f"# generated by scripts/power_sources.py from the routed top ({Path(arguments.top_def).name}) "
            f"and the partition's abstract")
    for path, name, layer, points in ((arguments.top_output, "fec_top", "TopMetal2", top),
                                      (arguments.partition_output, "fec_port", "TopMetal1", partition)):
        lines = [note, "[power]"]
        for net in NETS:
            if not points[net]:
                sys.exit(f"power sources: no feed point of {net} for {name}")
            lines += toml_points(net, layer, points[net])
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")
        print(f"{name}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points on {layer}")


if __name__ == "__main__":
    main()
