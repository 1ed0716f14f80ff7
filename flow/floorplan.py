#!/usr/bin/env python3
"""Floorplan of fec_port or fec_top as make settings and Tcl for the layout flow."""

import argparse
import math
import re
import sys
from pathlib import Path

# The top's outline, held by the chip floorplan since release 1.0, is four partitions wide, so the
# partition keeps the core sized then for 53% of its routed area (port_route_5). Spare cells and the
# repairs under the 0.6 ns edge limit count against that same core.
PORT_CORE = (1243.68, 1512.0)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48}
CORE_MARGIN_X = 21 * SITE_WIDTH
CORE_MARGIN_Y = 3 * ROW_HEIGHT

# scan replaces every flop right after the floorplan, so the outline counts the scan twin
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

TOP_ASPECT = 2.5
TOP_CHANNEL = 30.0

MACRO_HALO = 10.0
PIN_KEEPOUT = 6.0
PORT_AB_CHANNEL = 100.0
PORT_NORTH_ZONE = 0.17
TOP_SRAM_GAP = 40.0
TOP_SOUTH_ROWS = 4
ROUTE_TILE = 7.2
TOP_SRAM_CHANNEL = 100.0
TOP_NORTH_ZONE = 100.0
PIN_BUFFER_ROWS = 3
PIN_GROUP_GAP = 40.0
PIN_WINDOW_MARGIN = 8.0
CLOCK_WINDOW_MARGIN = 50.0

CLOCK_CLEARANCE = 20.0
CLOCK_GROUP = ("clk_sym", "clk_half", "clk_qtr", "clk_scan", "host_clk", "rst_sym_n", "rst_half_n", "rst_qtr_n")


def snap(value, grid):
    return round(value / grid) * grid


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_pins(path, macro):
    """Centre x of each signal pin of one macro in its LEF."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.S | re.M).group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if "USE SIGNAL" not in pin:
            continue
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin)
        pins[name] = (float(rect.group(1)) + float(rect.group(3))) / 2
    return pins


def read_netlist(path, top):
    """Ports in declaration order with their widths, and the instances of the top module."""
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append((name, direction, [name]))
            else:
                step = 1 if int(msb) >= int(lsb) else -1
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + step, step)]
                ports.append((name, direction, bits))

    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def netlist_area(instances, cell_areas, macro_sizes):
    cells = 0.0
    macros = 0.0
    unknown = set()
    for master, _ in instances:
        if master in macro_sizes and master not in cell_areas:
            width, height = macro_sizes[master]
            macros += width * height
        elif master in cell_areas:
            cells += cell_areas[SCAN_TWIN.get(master, master)]
        else:
            unknown.add(master)
    if unknown:
        sys.exit("floorplan: no area for " + ", ".join(sorted(unknown)))
    return cells, macros


def find_macro(instances, macro_sizes, pattern):
    found = [name for master, name in instances if master in macro_sizes and re.search(pattern, name)]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one macro matching {pattern}, found {found}")
    return found[0]


def macros_of(instances, macro_sizes, master):
    return sorted(name for kind, name in instances if kind == master and master in macro_sizes)


class Plan:
    def __init__(self, die_width, die_height):
        self.die_width = die_width
        self.die_height = die_height
        self.core = (CORE_MARGIN_X, CORE_MARGIN_Y, die_width - CORE_MARGIN_X, die_height - CORE_MARGIN_Y)
        self.macro_lines = []
        self.pin_lines = []

    def place_macro(self, name, size, x, y, orientation):
        """Place a macro with its lower left corner at x y; orientation R0 (pins south) or MX (pins north)."""
        width, height = size
        x = snap(x, SITE_WIDTH)
        y = snap(y, ROW_HEIGHT)
        self.macro_lines.append(
            f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact"
        )
        pin_side = "south" if orientation == "R0" else "north"
        sides = {
            "west": (x - MACRO_HALO, y - MACRO_HALO, x, y + height + MACRO_HALO),
            "east": (x + width, y - MACRO_HALO, x + width + MACRO_HALO, y + height + MACRO_HALO),
            "south": (x, y - MACRO_HALO, x + width, y),
            "north": (x, y + height, x + width, y + height + MACRO_HALO),
        }
        low_x, low_y, high_x, high_y = sides[pin_side]
        if pin_side == "south":
            sides["south"] = (low_x, y - PIN_KEEPOUT, high_x, y)
        else:
            sides["north"] = (low_x, y + height, high_x, y + height + PIN_KEEPOUT)
        for box in sides.values():
            box = self.clip(box)
            if box:
                self.macro_lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % box)
        return (x, y, x + width, y + height)

    def clip(self, box):
        low_x = max(box[0], self.core[0])
        low_y = max(box[1], self.core[1])
        high_x = min(box[2], self.core[2])
        high_y = min(box[3], self.core[3])
        if high_x - low_x < 0.5 or high_y - low_y < 0.5:
            return None
        return (low_x, low_y, high_x, high_y)

    def pins_along(self, side, bits, start, end, layer="Metal4"):
        """Spread pins evenly from start to end along the north or south edge, in the given order."""
        if not bits:
            return
        pitch = TRACK_PITCH[layer]
        y = self.die_height if side == "north" else 0.0
        step = (end - start) / max(len(bits) - 1, 1)
        for index, bit in enumerate(bits):
            x = snap(start + index * step, pitch)
            self.pin_lines.append(
                f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"
            )

    def pins_packed(self, side, bits, centre, pitch_tracks=6, layer="Metal4"):
        """Pins close together around a centre; returns half the span they take."""
        pitch = TRACK_PITCH[layer] * pitch_tracks
        span = pitch * (len(bits) - 1)
        self.pins_along(side, bits, centre - span / 2, centre + span / 2, layer)
        return span / 2

    def write(self, folder, cell_area, macro_area):
        """Write the three files, leaving those that did not change alone so that the flow keeps its stages."""
        folder.mkdir(parents=True, exist_ok=True)
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        files = {
            "floorplan.mk": f"export DIE_AREA = 0 0 {self.die_width:.3f} {self.die_height:.3f}\n"
                            f"export CORE_AREA = {self.core[0]:.3f} {self.core[1]:.3f} {self.core[2]:.3f} {self.core[3]:.3f}\n"
                            f"# cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                            f"synthesized utilization {100 * (cell_area + macro_area) / core_area:.1f}%\n",
            "macros.tcl": "\n".join(self.macro_lines) + "\n",
            "pins.tcl": "\n".join(self.pin_lines) + "\n",
        }
        for name, text in files.items():
            path = folder / name
            if not path.exists() or path.read_text() != text:
                path.write_text(text)


def bits_of(ports, names):
    return [bit for name, _, bits in ports if name in names for bit in bits]


def plan_port(ports, instances, cell_area, macro_area, macro_sizes):
    core_width, core_height = PORT_CORE
    plan = Plan(core_width + 2 * CORE_MARGIN_X, core_height + 2 * CORE_MARGIN_Y)
    left, bottom, right, top = plan.core

    sram_a = find_macro(instances, macro_sizes, r"(sram_a|sram_even)\b")
    sram_b = find_macro(instances, macro_sizes, r"(sram_b|sram_odd)\b")
    sram_c = find_macro(instances, macro_sizes, r"(sram_c|codeword)")
    size = macro_sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]

    # deinterleaver pair near the PHY pins, pin edges facing one channel
    # The SRAMs sit flush with the west core edge, because rails cut off beside them reach no strap.
    x = left
    box_a = plan.place_macro(sram_a, size, x, bottom, "MX")
    box_b = plan.place_macro(sram_b, size, x, box_a[3] + PORT_AB_CHANNEL, "R0")

    # codeword buffer between the key equation (below) and Chien, Forney and read-out (above)
    north_zone = PORT_NORTH_ZONE * core_height
    plan.place_macro(sram_c, size, x, top - north_zone - size[1], "MX")

    phy = [name for name, _, _ in ports if name.startswith("phy_")]
    receive = bits_of(ports, [name for name in phy if name.startswith("phy_rx")])
    transmit = bits_of(ports, [name for name in phy if name.startswith("phy_tx")])
    east_column = box_a[2] + MACRO_HALO
    plan.pins_along("south", receive, east_column + 10, east_column + 0.3 * (right - east_column))
    plan.pins_along("south", transmit, east_column + 0.5 * (right - east_column), right - 20)

    # The top centres its two buffer SRAMs over the partition just above this edge, so the data pins
    # stay clear of their span, where wires could not leave upwards. Only the clock pins sit there.
    clocks = bits_of(ports, CLOCK_GROUP)
    others = bits_of(ports, [name for name, _, _ in ports if name not in CLOCK_GROUP and name not in phy])
    centre = plan.die_width / 2
    plan.pins_packed("north", clocks, centre)
    shadow = macro_sizes["RM_IHPSG13_1P_256x64_c2_bm_bist"][0] / 2 + MACRO_HALO + 10

    # the uplink stream and what follows it go east, above the uplink column
    west_count = next(index for index, bit in enumerate(others) if bit.startswith("up_"))
    plan.pins_along("north", others[:west_count], left + 20, centre - shadow)
    plan.pins_along("north", others[west_count:], centre + shadow, right - 20)
    return plan


def plan_top(ports, instances, macro_sizes, partition_pins):
    partition_width, partition_height = macro_sizes["fec_port"]
    partitions = sorted(name for master, name in instances if master == "fec_port")
    if len(partitions) != 4:
        sys.exit(f"floorplan: expected four fec_port instances, found {partitions}")

    core_width = snap(4 * partition_width + 3 * TOP_CHANNEL, SITE_WIDTH)
    die_width = core_width + 2 * CORE_MARGIN_X
    die_height = snap(die_width / TOP_ASPECT, ROW_HEIGHT)
    plan = Plan(die_width, die_height)
    left, bottom, right, top = plan.core

    sram_size = macro_sizes["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    memories = macros_of(instances, macro_sizes, "RM_IHPSG13_1P_256x64_c2_bm_bist")

    # The router's tiles are counted from the die origin, and a tile that the partition's top edge cuts
    # keeps only a sliver of tracks where its north pins are reached. The partition is raised from
    # the lowest row that leaves room for the PHY buffers until its top edge lies in the first row of
    # a tile.
    partition_y = snap(bottom + TOP_SOUTH_ROWS * ROW_HEIGHT, ROW_HEIGHT)
    while (partition_y + partition_height) % ROUTE_TILE >= ROW_HEIGHT:
        partition_y += ROW_HEIGHT
    stack_top = partition_y + partition_height + TOP_SRAM_GAP + 2 * sram_size[1] + TOP_SRAM_CHANNEL
    if top - stack_top < TOP_NORTH_ZONE:
        sys.exit(f"floorplan: {top - stack_top:.0f} um left for the north logic, under {TOP_NORTH_ZONE} um")

    # partitions in port order along the south edge
    # The row is kept free of cells but for the strip under each partition's PHY pins, where the port
    # buffers go. Logic in the channels or the rest of the strip pulled its wires across the
    # partitions, which have no tracks to spare.
    phy_span = [x for name, x in partition_pins.items() if name.startswith("phy_")]
    open_strips = [(left + index * (partition_width + TOP_CHANNEL) + min(phy_span) - 20,
                    left + index * (partition_width + TOP_CHANNEL) + max(phy_span) + 20) for index in range(4)]
    plan.macro_lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % plan.clip(
        (left, partition_y, right, partition_y + partition_height + 2)))

    # The strip between the partitions and the buffer SRAMs carries the wires from the partitions' north
    # pins sideways to the gaps between the SRAMs, and cells placed there took its tracks. It keeps one
    # row for the clock trunk, blocked until the trunk is built in it, and above it a window of a few
    # rows over each group of north pins, where every data pin gets its buffer straight above it.
    # Elsewhere it is free of cells.
    trunk_row = bottom + math.ceil((partition_y + partition_height + 2 - bottom) / ROW_HEIGHT) * ROW_HEIGHT
    window_top = trunk_row + (1 + PIN_BUFFER_ROWS) * ROW_HEIGHT
    plan.macro_lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % plan.clip(
        (left, trunk_row, right, trunk_row + ROW_HEIGHT)))
    plan.macro_lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % plan.clip(
        (left, window_top, right, partition_y + partition_height + TOP_SRAM_GAP)))
    north_pins = sorted(x for name, x in partition_pins.items() if not name.startswith("phy_"))
    groups = [[north_pins[0], north_pins[0]]]
    for x in north_pins[1:]:
        if x - groups[-1][1] > PIN_GROUP_GAP:
            groups.append([x, x])
        groups[-1][1] = x
    # The window over the clock and reset pins also holds the top's copies of the phase and reset
    # registers that drive those pins, so it reaches further to either side.
    clock_x = partition_pins["clk_sym"]
    margins = [CLOCK_WINDOW_MARGIN if low <= clock_x <= high else PIN_WINDOW_MARGIN for low, high in groups]
    windows = [(left + index * (partition_width + TOP_CHANNEL) + low - margin,
                left + index * (partition_width + TOP_CHANNEL) + high + margin)
               for index in range(4) for (low, high), margin in zip(groups, margins)]
    edges = [left] + [edge for window in windows for edge in window] + [right]
    for low, high in zip(edges[::2], edges[1::2]):
        if high > low:
            plan.macro_lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % plan.clip(
                (low, trunk_row + ROW_HEIGHT, high, window_top)))
    edges = [left] + [edge for strip in open_strips for edge in strip] + [right]
    for low, high in zip(edges[::2], edges[1::2]):
        plan.macro_lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % plan.clip(
            (low, bottom, high, partition_y)))
    for index, partition in enumerate(partitions):
        x = snap(left + index * (partition_width + TOP_CHANNEL), SITE_WIDTH)
        plan.macro_lines.append(
            f"place_macro -macro_name {{{partition}}} -location {{{x:.3f} {partition_y:.3f}}} -orientation R0 -exact"
        )

        # its two buffer SRAMs above it, facing each other across the port's buffer logic
        own = [name for name in memories if re.search(rf"buffer\[{index}\]|buffer{index}\b", name)]
        if len(own) != 2:
            sys.exit(f"floorplan: expected two buffer SRAMs for port {index}, found {own}")
        sram_x = x + (partition_width - sram_size[0]) / 2
        lower_y = partition_y + partition_height + TOP_SRAM_GAP
        plan.place_macro(own[0], sram_size, sram_x, lower_y, "MX")
        plan.place_macro(own[1], sram_size, sram_x, lower_y + sram_size[1] + TOP_SRAM_CHANNEL, "R0")

        # PHY pins straight below the partition's own, and its scan pins straight above
        for name, _, bits in ports:
            if name.startswith(f"phy{index}_"):
                for bit in bits:
                    inner = partition_pins[bit.replace(f"phy{index}_", "phy_", 1)]
                    plan.pins_along("south", [bit], x + inner, x + inner)
            if name in ("scan_in", "scan_out"):
                for bit in bits[4 * index:4 * index + 4]:
                    inner = partition_pins[f"{name}[{int(bit[len(name) + 1:-1]) % 4}]"]
                    plan.pins_along("north", [bit], x + inner, x + inner)

    # host streams on both sides of the clock pins, over the arbiter and the configuration engine
    clocks = bits_of(ports, CLOCK_GROUP)
    centre = die_width / 2
    half = plan.pins_packed("north", clocks, centre) + CLOCK_CLEARANCE
    output_stream = bits_of(ports, [name for name, _, _ in ports if name.startswith("m_axis")])
    input_stream = bits_of(ports, [name for name, _, _ in ports if name.startswith("s_axis")])
    pitch = 6 * TRACK_PITCH["Metal4"]

    # The chip floorplan holds release 1.0's pins, which had one TUSER bit. User bit 0 takes its place
    # and the other 31 stand west of the output stream, so no pin of that release moves.
    added = sorted((bit for bit in output_stream if bit.startswith("m_axis_tuser[") and bit != "m_axis_tuser[0]"),
                   key=lambda bit: int(bit[len("m_axis_tuser["):-1]))
    kept = [bit for bit in output_stream if bit not in added]
    plan.pins_along("north", kept, centre - half - pitch * len(kept), centre - half)
    plan.pins_along("north", added, centre - half - pitch * (len(kept) + len(added)), centre - half - pitch * (len(kept) + 1))
    plan.pins_along("north", input_stream, centre + half, centre + half + pitch * len(input_stream))

    # the top's own chains and the test controls east of the input stream
    chained = 16
    test = bits_of(ports, ["scan_mode", "scan_en"])
    test += [bit for bit in bits_of(ports, ["scan_in", "scan_out"]) if int(bit.split("[")[1][:-1]) >= chained]
    start = centre + half + pitch * (len(input_stream) + 4)
    plan.pins_along("north", test, start, start + pitch * len(test))
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=["fec_port", "fec_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-lef", help="abstract of the placed fec_port, for fec_top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cell_areas = read_liberty_areas(arguments.liberty)
    macro_sizes = read_lef_sizes(arguments.lef + ([arguments.partition_lef] if arguments.partition_lef else []))
    ports, instances = read_netlist(arguments.netlist, arguments.design)
    cell_area, macro_area = netlist_area(instances, cell_areas, macro_sizes)

    if arguments.design == "fec_port":
        plan = plan_port(ports, instances, cell_area, macro_area, macro_sizes)
    else:
        plan = plan_top(ports, instances, macro_sizes, read_lef_pins(arguments.partition_lef, "fec_port"))
    plan.write(Path(arguments.output), cell_area, macro_area)
    print(f"{arguments.design}: die {plan.die_width:.2f} x {plan.die_height:.2f} um, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")


if __name__ == "__main__":
    main()
