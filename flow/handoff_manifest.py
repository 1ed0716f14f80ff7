#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes, digests and origins.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--port-run", required=True)
    parser.add_argument("--port-views", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    tree = "clean" if not changed else f"{len(changed)} tracked files changed"

    # the partition's abstract and timing views come from its own views folder
    rows = []
    for view in sorted(arguments.views):
        if not os.path.isfile(view):
            sys.exit(f"handoff_manifest: no view {view}")
        name = os.path.basename(view)
        if name == "fec_port.lef" or (name.startswith("fec_port_") and name.endswith(".lib")):
            run = arguments.port_views
        elif name.startswith("fec_port"):
            run = arguments.port_run
        elif name.startswith("fec_top"):
            run = arguments.top_run
        else:
            sys.exit(f"handoff_manifest: {view} belongs to no level")
        rows.append((os.path.relpath(view, arguments.folder), os.path.getsize(view), digest(view), run))

    with open(arguments.output, "w") as manifest:
        manifest.write("# Written by flow/handoff_manifest.py.\n")
        manifest.write(f"commit {commit} ({tree})\n")
        manifest.write(f"runs fec_port {arguments.port_run}, fec_top {arguments.top_run}\n\n")
        width = max(len(row[0]) for row in rows)
        manifest.write(f"{'view':<{width}}  {'bytes':>10}  {'sha256':<64}  run\n")
        for view, size, sha, run in rows:
            manifest.write(f"{view:<{width}}  {size:>10}  {sha}  {run}\n")
    print(f"handoff_manifest: {len(rows)} views at commit {commit[:12]} ({tree})")


if __name__ == "__main__":
    main()
