#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "FF": "fast"}
TAP_WINDOW_PS = 25.0
INSERTION_LIMIT_PS = 590.0
SKEW_LIMIT_PS = 100.0
LEVEL_OF = {"u_slice0": "prach_slice", "u_slice1": "prach_slice", "u_slice2": "prach_slice",
            "u_slice3": "prach_slice", "u_correlator": "prach_correlator"}
COLUMNS = ["group", "kind", "name", "sinks", "min_ps", "max_ps", "late_ps"]


def fail(message):
    print(f"clock_arrivals: FAIL: {message}")
    sys.exit(1)


def read_budget(level, path):
    if not path.is_file():
        fail(f"missing input {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+clock_latency\((\w+)\)\s+(\S+)\s*(;.*|#.*)?$", line)
        if match:
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"{path}: clock_latency({match.group(1)}) is '{match.group(2)}', not a number")
    missing = [role for role in CORNERS.values() if role not in found]
    if missing:
        fail(f"{path} sets no clock_latency({', '.join(missing)}) for {level}")
    return {corner: found[role] for corner, role in CORNERS.items()}


def read_arrivals(path):
    if not path.is_file():
        fail(f"missing input {path} (run make flat-timing first)")
    rows = {}
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                values = {key: float(row[key]) for key in ("min_ps", "max_ps", "late_ps")}
                values["sinks"] = int(row["sinks"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
            if row["kind"] not in ("port", "flops", "macro"):
                fail(f"{path} line {number} has kind '{row['kind']}'")
            rows[(row["group"], row["kind"], row["name"])] = values
    if not rows:
        fail(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/flat_timing", help="holds arrivals.func.CORNER.tsv from flat_timing.tcl")
    parser.add_argument("--budget", action="append", default=[], metavar="LEVEL=SS,FF",
                        help="assumed latency at a partition's clk pin in ps, in place of its budget file")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    # BUDGETS
    budgets = {}
    for entry in arguments.budget:
        level, _, values = entry.partition("=")
        try:
            slow, fast = (float(value) for value in values.split(","))
        except ValueError:
            fail(f"--budget takes LEVEL=SS,FF in ps, not '{entry}'")
        budgets[level] = {"SS": slow, "FF": fast}
    for level in sorted(set(LEVEL_OF.values())):
        if level not in budgets:
            budgets[level] = read_budget(level, Path(f"constraints/budgets/{level}.tcl"))

    # ARRIVALS
    arrivals = {corner: read_arrivals(folder / f"arrivals.func.{corner}.tsv") for corner in CORNERS}
    keys = list(arrivals["SS"])
    if set(keys) != set(arrivals["FF"]):
        fail("the SS and FF arrival files list different sinks")
    ports = [key for key in keys if key[1] == "port"]
    if sorted(key[0] for key in ports) != sorted(LEVEL_OF):
        fail(f"the arrival files have clk pins of {sorted(key[0] for key in ports)}, not {sorted(LEVEL_OF)}")

    # CHECKS
    failures = []
    notes = []
    for corner in CORNERS:
        table = arrivals[corner]
        for key in ports:
            budget = budgets[LEVEL_OF[key[0]]][corner]
            error = table[key]["min_ps"] - budget
            if abs(error) > TAP_WINDOW_PS:
                failures.append(f"{key[2]} at {corner} arrives {table[key]['min_ps']:.1f} ps against {budget:.0f} assumed")
        sinks = [key for key in keys if key[1] != "port"]
        latest = max(sinks, key=lambda key: table[key]["late_ps"])
        earliest = min(sinks, key=lambda key: table[key]["min_ps"])
        last = max(sinks, key=lambda key: table[key]["max_ps"])
        skew = table[last]["max_ps"] - table[earliest]["min_ps"]
        notes.append(f"{corner}: insertion {table[latest]['late_ps']:.1f} ps (late) at {latest[0]} {latest[1]},"
                     f" skew {skew:.1f} ps from {earliest[0]} {earliest[1]} to {last[0]} {last[1]}")
        if table[latest]["late_ps"] > INSERTION_LIMIT_PS:
            where = latest[2] if latest[1] == "macro" else f"{latest[0]} flops"
            failures.append(f"insertion at {corner} is {table[latest]['late_ps']:.1f} ps at {where}")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"skew at {corner} is {skew:.2f} ps")

    # TABLE
    def span(values):
        if values["min_ps"] == values["max_ps"]:
            return f"{values['min_ps']:.1f}"
        return f"{values['min_ps']:.1f} to {values['max_ps']:.1f}"

    header = ["sink", "kind", "count", "SS (ps)", "SS late", "SS assumed", "FF (ps)", "FF late", "FF assumed"]
    rows = []
    for key in keys:
        group, kind, name = key
        assumed = budgets[LEVEL_OF[group]] if kind == "port" else None
        rows.append([name if kind != "flops" else f"{group} flops", kind, str(arrivals["SS"][key]["sinks"]),
                     span(arrivals["SS"][key]), f"{arrivals['SS'][key]['late_ps']:.1f}",
                     f"{assumed['SS']:.0f}" if assumed else "",
                     span(arrivals["FF"][key]), f"{arrivals['FF'][key]['late_ps']:.1f}",
                     f"{assumed['FF']:.0f}" if assumed else ""])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)

    (folder / "clock_arrivals.rst").write_text("\n".join(lines) + "\n")
    with (folder / "clock_arrivals.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "kind", "name", "sinks", *(f"{corner}_{column}" for corner in CORNERS for column in ("min_ps", "max_ps", "late_ps")), "SS_assumed_ps", "FF_assumed_ps"])
        for key in keys:
            group, kind, name = key
            assumed = budgets[LEVEL_OF[group]] if kind == "port" else {"SS": "", "FF": ""}
            writer.writerow([group, kind, name, arrivals["SS"][key]["sinks"],
                             *(arrivals[corner][key][column] for corner in CORNERS for column in ("min_ps", "max_ps", "late_ps")),
                             assumed["SS"], assumed["FF"]])

    print("\n".join(lines))
    for note in notes:
        print(note)
    print(f"limits: clk pins within {TAP_WINDOW_PS:g} ps of their assumed latency, insertion at most"
          f" {INSERTION_LIMIT_PS:g} ps, skew at most {SKEW_LIMIT_PS:g} ps over every flop and macro")
    print(f"written: {folder / 'clock_arrivals.rst'}, {folder / 'clock_arrivals.csv'}")
    if failures:
        fail("; ".join(failures))
    print("clock_arrivals: PASS")


if __name__ == "__main__":
    main()
