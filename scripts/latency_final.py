#!/usr/bin/env python3
"""Run a latency measurement of a testbench on routed netlists in gate-level simulation."""

import argparse
import re
import shlex
import subprocess
import sys
import types
from pathlib import Path

from scan_shift import write_models

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.M)

# lines of the bench's log that carry the measured figures
REPORTED = re.compile(r"^(FIGURE |run |top latency|byte that closes|\d* ?\w+ codewords: |downlink bytes|beats )")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the design under test")
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, the package first")
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--plusargs", nargs="+", required=True)
    parser.add_argument("--figures", nargs="+", required=True, help="FIGURE names that the run must print")
    parser.add_argument("--kit-models", nargs="+", required=True, help="the kit's cell models and primitives")
    parser.add_argument("--models", nargs="*", default=[], help="further models, such as the SRAMs'")
    parser.add_argument("--simulator", required=True, help="command that runs the bench, with {files} and {top} in it")
    parser.add_argument("--output", required=True, help="folder for the models, the log and the report")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    name = f"latency final {arguments.top} {' '.join(arguments.plusargs)}"
    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.bench + arguments.kit_models + arguments.models:
        if not Path(path).is_file():
            sys.exit(f"{name}: FAIL, {path} is missing")

    masters = set()
    for path in arguments.netlist:
        masters.update(CELL.findall(Path(path).read_text()))
    if not masters:
        sys.exit(f"{name}: FAIL, no kit cells in {' '.join(arguments.netlist)}")
    model_files, unmodelled = write_models(types.SimpleNamespace(cells={master: master for master in masters}),
                                           arguments.kit_models, folder)
    if unmodelled:
        sys.exit(f"{name}: FAIL, no model for {', '.join(sorted(unmodelled))}")
    files = model_files + [Path(path) for path in arguments.models + arguments.netlist + arguments.bench]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))

    # the bench reads its cases from the project's root
    command = shlex.split(arguments.simulator.format(files=file_list.resolve(), top=arguments.top))
    command += arguments.plusargs
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    print(f"{name}: {len(arguments.netlist)} netlists, {len(masters)} cell types")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        log = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired:
        log = ""
        status = f"a time-out after {arguments.timeout} s"
    except OSError as error:
        log = ""
        status = f"an error at its start ({error})"
    (folder / "simulation.log").write_text(log)

    lines = [line for line in log.splitlines() if line.strip()]
    failures = []
    if status != 0:
        failures.append(f"the simulator ended with {status}")
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    failures += errors[:20]
    bench_lines = [line for line in lines if not re.search(r"\bwarning\b", line)]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        failures.append("the bench did not end with BENCH PASS")
    printed = {match.group(1): match.group(2) for match in re.finditer(r"^FIGURE (\S+) (\S+)\s*$", log, re.M)}
    for figure in arguments.figures:
        if figure not in printed:
            failures.append(f"no FIGURE {figure} in the log")

    rows = [line for line in lines if REPORTED.match(line)]
    rows += [f"FAIL {failure}" for failure in failures]
    rows.append(f"{name}: " + ("FAIL" if failures else "pass"))
    report = "\n".join(rows) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
