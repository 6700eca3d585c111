#!/usr/bin/env python3
# PTU own layout check summary

import argparse
import pathlib
import re
import sys

ITEMS = [
    "slvt_share",
    "hold_buffer_area",
    "utilization_core",
    "utilization_free",
    "port_skew_clk_core",
    "insertion_clk_core",
    "port_skew_clk_apb",
    "insertion_clk_apb",
    "clock_slew_clk_core",
    "clock_slew_clk_apb",
]
OPTIONAL = ["clock_slew_unmeasured"]
RESULTS = {"PASS", "FAIL", "INFO"}

# The clock tree is kept by the second stepping, so its limit is 90 ps in
# every session. A report written at a looser limit is refused.
CLOCK_SLEW_LIMIT_PS = 90.0
CLOCK_SLEW_ITEMS = ["clock_slew_clk_core", "clock_slew_clk_apb"]


def read_report(path, session):
    """Return the parasitics line and the items of one report, or a list of problems."""
    corner, mode = session.split("_")
    lines = path.read_text().splitlines()
    problems = []
    if not lines or lines[0] != f"Own layout checks, {corner} corner, {mode} mode":
        problems.append("the title line does not name this corner and mode")
    parasitics = next((line for line in lines if line.startswith("parasitics: ")), None)
    if parasitics is None:
        problems.append("no parasitics line")

    # Parse the item lines
    items = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("item "):
            continue
        fields = [field.strip() for field in line[5:].split(" | ")]
        if len(fields) != 4 or fields[3] not in RESULTS:
            problems.append(f"line {number} is not an item: {line}")
            continue
        name, figure, limit, result = fields
        if name in items:
            problems.append(f"{name} is reported twice")
        items[name] = (figure, limit, result)

    # Require every item and the closing line
    for name in ITEMS:
        if name not in items:
            problems.append(f"{name} is missing")
    for name in items:
        if name not in ITEMS + OPTIONAL:
            problems.append(f"{name} is not a known item")

    # Refuse a clock slew limit looser than the tree's own
    for name in CLOCK_SLEW_ITEMS:
        if name not in items:
            continue
        match = re.fullmatch(r"at most ([0-9.]+) ps", items[name][1])
        if match is None or float(match.group(1)) > CLOCK_SLEW_LIMIT_PS:
            problems.append(f"{name} is judged at '{items[name][1]}', "
                            f"not at most {CLOCK_SLEW_LIMIT_PS:.0f} ps")

    failed = sum(1 for figure, limit, result in items.values() if result == "FAIL")
    closing = f"complete: {len(items)} items, {failed} failed"
    if not lines or lines[-1] != closing:
        problems.append(f"the report does not end with '{closing}'")
    return parasitics, items, problems


def stop_reason(log):
    """Return the line on which a session stopped."""
    if not log.is_file():
        return "no log"
    stops = [line for line in log.read_text(errors="replace").splitlines()
             if line.startswith(("FAIL", "Error", "[ERROR"))]
    return stops[-1] if stops else f"no error in {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check_dir", type=pathlib.Path)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    summary = []
    failures = 0
    for session in arguments.sessions:
        path = arguments.check_dir / f"{session}.txt"
        print(f"own checks summary: reading {path}")
        if not path.is_file():
            reason = stop_reason(arguments.check_dir / f"{session}.log")
            print(f"own checks summary: FAIL, {path} is missing, {reason}")
            summary.append(f"{session} | report missing, {reason} | | FAIL")
            failures += 1
            continue
        parasitics, items, problems = read_report(path, session)
        for problem in problems:
            print(f"own checks summary: FAIL, {path}: {problem}")
            summary.append(f"{session} | report unreadable, {problem} | | FAIL")
            failures += 1
        if parasitics:
            summary.append(f"{session} {parasitics}")
        for name, (figure, limit, result) in items.items():
            summary.append(f"{session}.{name} | {figure} | {limit} | {result}")
            if result == "FAIL":
                failures += 1

    # Write and judge
    summary_file = arguments.check_dir / "summary.txt"
    summary_file.write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        print(f"own checks summary: FAIL, {failures} failed, see {summary_file}")
        return 1
    print(f"own checks summary: PASS, see {summary_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
