#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"handoff_gds: {path} has no cell {name}")
    return cell


def main():
    parser = argparse.ArgumentParser(description="Confirm that a merged GDS holds the partition's own layout.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--count", type=int, required=True)
    arguments = parser.parse_args()

    merged = kdb.Layout()
    merged.read(arguments.gds)
    top = top_cell(merged, arguments.top, arguments.gds)
    placed = top_cell(merged, arguments.partition, arguments.gds)
    own = kdb.Layout()
    own.read(arguments.partition_gds)
    reference = top_cell(own, arguments.partition, arguments.partition_gds)

    # placements of the partition in the top, and its contents against the partition's own GDS
    placements = sum(instance.size() for instance in top.each_inst() if instance.cell_index == placed.cell_index())
    faults = []
    if placements != arguments.count:
        faults.append(f"{placements} placements of {arguments.partition}, expected {arguments.count}")
    merged_instances = sum(instance.size() for instance in placed.each_inst())
    own_instances = sum(instance.size() for instance in reference.each_inst())
    if merged_instances != own_instances:
        faults.append(f"{arguments.partition} holds {merged_instances} cell instances, its own GDS {own_instances}")
    if placed.dbbox() != reference.dbbox():
        faults.append(f"{arguments.partition} spans {placed.dbbox()}, its own GDS {reference.dbbox()}")

    print(f"handoff_gds: {arguments.top} places {arguments.partition} {placements} times, "
          f"with {merged_instances} cell instances in {placed.dbbox()}")
    for fault in faults:
        print(f"handoff_gds: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
