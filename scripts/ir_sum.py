#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
PARTITIONS = ["prach_slice", "prach_correlator"]
TOP = "prach_top"
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


def fail(message):
    print(f"ir_sum: FAIL: {message}")
    sys.exit(1)


def rail_drops(name, path):
    if not path.is_file():
        fail(f"missing input {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} is not readable JSON: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        fail(f"{path} has no ir check (was it run with --only?)")
    ir = checks["ir"]
    items = ir.get("items")
    if not isinstance(items, list):
        fail(f"{path}: the ir check has no items")
    drops = {}
    for item in items:
        item_name = item.get("name", "")
        if not item_name.startswith("drop/"):
            continue
        rail = item_name[len("drop/"):]
        text = item.get("text", "")
        if item.get("status") == "error":
            fail(f"{name}: {item_name} could not be measured: {text}")
        match = DROP_TEXT.match(text)
        if not match:
            fail(f"{name}: cannot read the drop of {item_name} from '{text}'")
        drops[rail] = float(match.group(1))
    if not drops:
        fail(f"{path}: the ir check ({ir.get('status')}) has no drop/NET item")

    # The check's own figure is its worst rail, so it must agree with the items.
    figure = ir.get("figures", {}).get("ir_drop_pct", {})
    value = figure.get("value") if isinstance(figure, dict) else figure
    if value is not None and abs(float(value) - max(drops.values())) > 1e-3 * max(1.0, abs(float(value))):
        fail(f"{name}: ir_drop_pct {value} differs from the worst rail {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-dir", default="build/signoff", help="holds NAME/report.json of each level")
    parser.add_argument("--report", action="append", default=[], metavar="NAME=PATH",
                        help="a level's report.json in place of the default")
    arguments = parser.parse_args()

    paths = {name: Path(arguments.signoff_dir) / name / "report.json" for name in PARTITIONS + [TOP]}
    for entry in arguments.report:
        name, _, path = entry.partition("=")
        if name not in paths or not path:
            fail(f"--report takes NAME=PATH with NAME one of {', '.join(paths)}, not '{entry}'")
        paths[name] = Path(path)
    drops = {name: rail_drops(name, path) for name, path in paths.items()}

    # RAILS
    rails = sorted(drops[TOP])
    for name in PARTITIONS:
        if sorted(drops[name]) != rails:
            fail(f"{name} reports rails {sorted(drops[name])}, the top {rails}")

    # TABLE
    header = ["rail", *PARTITIONS, TOP, "worst sum", "limit"]
    rows = []
    failures = []
    for rail in rails:
        worst = max(drops[name][rail] for name in PARTITIONS) + drops[TOP][rail]
        rows.append([rail, *(f"{drops[name][rail]:.3f}" for name in PARTITIONS + [TOP]), f"{worst:.3f}", f"{LIMIT_PCT:.1f}"])
        if round(worst, 6) > LIMIT_PCT:
            failures.append(f"{rail} {worst:.3f}% over {LIMIT_PCT}%")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print("static IR drop in percent of the supply")
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    if failures:
        fail("; ".join(failures))
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()
