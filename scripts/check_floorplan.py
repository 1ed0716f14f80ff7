#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 53.0
# The outline is sized before the port buffers, ties and repairs are added, so those get 3 points.
UTILIZATION_TOLERANCE = 3.0
CLOCK_PINS = ("clk_sym", "clk_half", "clk_qtr", "clk_scan")
CLOCK_SPREAD = 0.05
PIN_KEEPOUT = 5.0
ROW_HEIGHT = 3.78
PIN_ROOM = 40.0
TOP_CHANNEL = 40.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CHAINS = {"fec_port": 4, "fec_top": 4}
LEAF_EXCLUDED = re.compile(r"^sg13g2_(fill|decap)")


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    memories = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [platform / "sg13g2_stdcell.lef"] + sorted(memories.glob("RM_IHPSG13_*.lef"))


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orientation)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None, float(place.group(1)) / units, float(place.group(2)) / units)

    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, max(row[1] for row in rows) / units + ROW_HEIGHT)

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append(tuple(float(value) / units for value in box))

    nets = {}
    wire_layers = set()
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        nets[net] = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                     if not re.match(r"-?\d", instance)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return die, core, components, pins, blockages, nets, wire_layers


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def pin_edge(orientation):
    """The side of an SRAM that carries its pins, which lie on the bottom edge of its LEF."""
    return "north" if orientation in ("FS", "S") else "south"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(design, def_path, config_path, lef_paths, legal):
    masters = read_lef(lef_paths)
    die, core, components, pins, blockages, nets, wire_layers = read_def(def_path)
    settings = read_config(config_path)
    failures = []

    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        failures.append("no LEF for " + ", ".join(unknown))
    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    for name, (master, x, y, orientation) in components.items():
        if master not in masters:
            continue
        width, height, kind = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind == "BLOCK":
            macros[name] = (master, box, orientation)
            macro_area += width * height
        elif not LEAF_EXCLUDED.match(master):
            cell_area += width * height
            cells.append((name, box))

    # utilization
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / area
    if design == "fec_port" and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")

    # SRAM pin edges face logic, and neighbours face each other
    memories = {name: value for name, value in macros.items() if value[0].startswith("RM_IHPSG13")}
    for name, (master, box, orientation) in memories.items():
        edge = pin_edge(orientation)
        room = (box[0], box[3], box[2], box[3] + PIN_ROOM) if edge == "north" else (box[0], box[1] - PIN_ROOM, box[2], box[1])
        if room[1] < die[1] or room[3] > die[3]:
            failures.append(f"{name} faces the die edge with its pins")
        for other, (_, other_box, _) in macros.items():
            if other != name and overlaps(room, other_box):
                failures.append(f"{name} has its pins within {PIN_ROOM} um of {other}")
        for other, (_, other_box, other_orientation) in memories.items():
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            above = 0 < other_box[1] - box[3] < 200
            if other != name and overlap_x > 0.5 * (box[2] - box[0]) and above:
                if edge != "north" or pin_edge(other_orientation) != "south":
                    failures.append(f"{name} and {other} do not face each other across their channel")

    # keep-outs: a hard blockage beside each pin edge, and no cell inside one
    for name, (master, box, orientation) in memories.items():
        edge = pin_edge(orientation)
        strip = (box[0] + 1, box[3], box[2] - 1, box[3] + PIN_KEEPOUT) if edge == "north" else (box[0] + 1, box[1] - PIN_KEEPOUT, box[2] - 1, box[1])
        if not any(overlaps(strip, blockage) for blockage in blockages):
            failures.append(f"{name} has no keep-out along its pin edge")
    # global placement still lets cells overlap blockages; legalization moves them out
    inside = [name for name, box in cells if legal
              if any(blockage[0] < (box[0] + box[2]) / 2 < blockage[2] and blockage[1] < (box[1] + box[3]) / 2 < blockage[3]
                     for blockage in blockages)]
    if inside:
        failures.append(f"{len(inside)} cells inside keep-outs, such as {inside[0]}")

    # pins by side
    for pin, (layer, x, y) in pins.items():
        side = "south" if y <= die[1] + 1.0 else "north" if y >= die[3] - 1.0 else "east or west"
        wanted = "south" if pin.startswith("phy") else "north"
        if side != wanted:
            failures.append(f"pin {pin} is on the {side} edge, not the {wanted}")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"pin {pin} is on {layer}")
        centre = (die[0] + die[2]) / 2
        if pin in CLOCK_PINS and abs(x - centre) > CLOCK_SPREAD * (die[2] - die[0]):
            failures.append(f"clock pin {pin} is {x - centre:.0f} um from the centre of the edge")

    # partitions of the top in a row on the south edge, in port order
    partitions = sorted((box[0], name, box) for name, (master, box, _) in macros.items() if master == "fec_port")
    if design == "fec_top":
        names = [name for _, name, _ in partitions]
        if names != sorted(names) or len(names) != 4:
            failures.append(f"partitions are not four in port order from west to east: {names}")
        for (_, first, first_box), (_, second, second_box) in zip(partitions, partitions[1:]):
            if second_box[0] - first_box[2] > TOP_CHANNEL:
                failures.append(f"channel between {first} and {second} is {second_box[0] - first_box[2]:.1f} um")
            if abs(second_box[1] - first_box[1]) > 0.01:
                failures.append(f"{first} and {second} are not in one row")
        if partitions and partitions[0][2][1] - die[1] > 40.0:
            failures.append("partitions do not sit on the south edge")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for layer in wire_layers - set(SIGNAL_LAYERS):
        failures.append(f"signal wires on {layer}")

    # scan chains from scan_in[k] to scan_out[k], through buffers and inverters that repair added
    driven = {}
    loads = {}
    for net, terminals in nets.items():
        loads[net] = terminals
        for instance, pin in terminals:
            if (instance == "PIN" and pin.startswith("scan_in")) or pin in ("Q", "X", "Y"):
                driven[(instance, pin)] = net

    def next_stages(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            master = components.get(instance, ("",))[0]
            if instance == "PIN" or pin == "SCD" or (pin == "D" and master == "sg13g2_dllrq_1"):
                found.append((instance, pin))
            elif re.match(r"sg13g2_(buf|dlygate|inv)", master) and instance not in seen:
                seen.add(instance)
                found += next_stages(driven.get((instance, "Y" if "inv" in master else "X")), seen)
        return found

    chains = 0
    visited = set()
    for pin in sorted(p for p in pins if p.startswith("scan_in")):
        net = driven.get(("PIN", pin))
        last = None
        while net:
            stages = next_stages(net, set())
            ends = [port for instance, port in stages if instance == "PIN" and port.startswith("scan_out")]
            step = [(instance, port) for instance, port in stages if instance != "PIN"]
            if ends:
                if ends[0] != pin.replace("scan_in", "scan_out"):
                    failures.append(f"chain from {pin} ends at {ends[0]}")
                elif last and "first_stage" in last:
                    failures.append(f"chain from {pin} ends on a synchronizer's first stage {last}")
                else:
                    chains += 1
                break
            if len(step) != 1 or step[0][0] in visited:
                break
            last = step[0][0]
            visited.add(last)
            net = driven.get((last, "Q"))
    scan_flops = sum(1 for master, *_ in components.values() if master.startswith("sg13g2_sdf"))
    unchained = scan_flops - sum(1 for name in visited if components.get(name, ("",))[0].startswith("sg13g2_sdf"))
    if chains != CHAINS[design]:
        failures.append(f"{chains} complete scan chains, not {CHAINS[design]}")
    if design == "fec_port" and unchained:
        failures.append(f"{unchained} scan flops in no chain")

    print(f"{design}: utilization {utilization:.1f}%, {len(memories)} SRAMs, {len(partitions)} partitions, "
          f"{len(pins)} pins, {chains} scan chains")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes, by default the kit's cells and SRAMs")
    parser.add_argument("--partition-lef", help="abstract of fec_port, for fec_top")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so no cell may lie in a keep-out")
    arguments = parser.parse_args()

    lefs = arguments.lef or default_lefs()
    if arguments.partition_lef:
        lefs.append(arguments.partition_lef)
    failures = check(arguments.design, arguments.def_path, arguments.config, lefs, arguments.legal)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
