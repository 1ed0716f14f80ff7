#!/usr/bin/env python3
"""Measure the channels between the top's partitions, which the floorplan check bounds only from above."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import default_lefs, read_def, read_lef, TOP_CHANNEL  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-lef", required=True, help="abstract of fec_port")
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.partition_lef):
        if not Path(path).is_file():
            sys.exit(f"floorplan measure: FAIL, {path} is missing")
    masters = read_lef(default_lefs() + [arguments.partition_lef])
    if "fec_port" not in masters:
        sys.exit(f"floorplan measure: FAIL, {arguments.partition_lef} holds no fec_port")
    size = masters["fec_port"][:2]
    components = read_def(arguments.def_path)[2]

    partitions = []
    for name, (master, x, y, orientation) in components.items():
        if master == "fec_port":
            width, height = reversed(size) if orientation in ("E", "W", "FE", "FW") else size
            partitions.append((x, name, (x, y, x + width, y + height)))
    partitions.sort()

    failures = []
    if len(partitions) != 4:
        failures.append(f"{len(partitions)} partitions, not 4")
    print(f"{'channel':<22s} {'width_um':>9s}  result")
    for (_, first, first_box), (_, second, second_box) in zip(partitions, partitions[1:]):
        channel = second_box[0] - first_box[2]
        overlap = min(first_box[3], second_box[3]) - max(first_box[1], second_box[1])
        result = "pass"
        if channel < 0 and overlap > 0:
            failures.append(f"{first} and {second} overlap by {-channel:.2f} um")
            result = "FAIL"
        elif channel > TOP_CHANNEL:
            failures.append(f"channel between {first} and {second} is {channel:.2f} um, over {TOP_CHANNEL:.0f} um")
            result = "FAIL"
        print(f"{first + ' ' + second:<22s} {channel:9.2f}  {result}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan measure: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
