#!/usr/bin/env python3
import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"handoff_scale_spef: unparsed line: {line.rstrip()}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                nets += 1
            section = keyword
        elif section == "*CAP" and fields:
            # ground capacitance has three fields, coupling four
            if len(fields) not in (3, 4):
                sys.exit(f"handoff_scale_spef: unparsed line: {line.rstrip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by one factor.")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        nets = scale(source, target, arguments.factor)
    if nets == 0:
        sys.exit(f"handoff_scale_spef: no net in {arguments.input}")
    print(f"handoff_scale_spef: {nets} nets of {arguments.input} at {arguments.factor} times their capacitance")


if __name__ == "__main__":
    main()
