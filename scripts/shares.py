import os
import re
import sys
import tomllib
from pathlib import Path

import odb

LEVELS = ["prach_slice", "prach_correlator", "prach_top"]
HOLD_LIMIT_PCT = 10.0                   # below, of each level's cell area
SLVT_LIMIT_PCT = 25.0                   # at most, of each level's cells
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# A hold cell is any of the kit's delay cells, whatever placed or swapped it, and any buffer that
# repair_timing -hold added (it names them hold1, hold2 and so on).
HOLD_MASTER = re.compile(r"^HB\d")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")


class Failure(Exception):
    pass


def database_of(level):
    config = Path(f"signoff/{level}.toml")
    if not config.is_file():
        raise Failure(f"missing input {config}")
    files = tomllib.loads(config.read_text()).get("files", {})
    if "odb" not in files:
        raise Failure(f"{config} names no [files] odb; give {level}=PATH")
    return Path(files["odb"])


def hold_kind(instance, master):
    name = instance.getName()
    if HOLD_NAME.search(name):
        return "repair"
    if HOLD_MASTER.match(master.getName()):
        return "delay"
    return None


def measure(level, path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing input {path} for {level}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != level:
        raise Failure(f"{path} holds {block.getName()}, not {level}")
    micron = block.getDbUnitsPerMicron()

    cells = 0
    cell_area = 0.0
    hold_count = 0
    hold_area = 0.0
    kinds = {"repair": 0, "delay": 0}
    slvt = 0
    unplaced = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / micron**2
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        cells += 1
        cell_area += area
        if not instance.isPlaced():
            unplaced += 1
        if master.getName().endswith("_SL"):
            slvt += 1
        kind = hold_kind(instance, master)
        if kind:
            kinds[kind] += 1
            hold_count += 1
            hold_area += area
    if cells == 0:
        raise Failure(f"{path} has no standard cells")

    # Rows are cut around the macros and their halos, so their area is the
    # core less both.
    row_area = sum(row.getSite().getWidth() * row.getSiteCount() * row.getSite().getHeight() for row in block.getRows()) / micron**2
    return {
        "level": level,
        "cells": cells,
        "cell_area": cell_area,
        "hold_count": hold_count,
        "repair": kinds["repair"],
        "delay": kinds["delay"],
        "hold_pct": 100 * hold_area / cell_area,
        "slvt": slvt,
        "slvt_pct": 100 * slvt / cells,
        "utilization": 100 * cell_area / row_area if row_area > 0 else float("nan"),
        "unplaced": unplaced,
        "path": path,
    }


def main():
    arguments = sys.argv[1:]
    databases = {}
    for argument in arguments:
        level, _, path = argument.partition("=")
        if level not in LEVELS or not path:
            raise Failure(f"arguments are LEVEL=ODB with LEVEL one of {', '.join(LEVELS)}, not '{argument}'")
        databases[level] = Path(path)
    if not databases:
        databases = {level: database_of(level) for level in LEVELS}
    results = [measure(level, path) for level, path in databases.items()]

    # TABLE
    header = ["level", "cells", "cell area um2", "hold cells", "repair buffers", "other delay cells", "hold %",
              "SLVT cells", "SLVT %", "utilization %"]
    rows = [[result["level"], str(result["cells"]), f"{result['cell_area']:.1f}", str(result["hold_count"]),
             str(result["repair"]), str(result["delay"]), f"{result['hold_pct']:.2f}", str(result["slvt"]),
             f"{result['slvt_pct']:.2f}", f"{result['utilization']:.1f}"]
            for result in results]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print(f"limits: hold cells under {HOLD_LIMIT_PCT:g}% of cell area, SLVT at most {SLVT_LIMIT_PCT:g}% of cells;"
          " hold cells are repair_timing's hold buffers and every HB* delay cell; utilization is the standard-cell"
          " area over the core less macros and halos, not judged here")

    # VERDICT
    failures = []
    for result in results:
        if result["hold_pct"] >= HOLD_LIMIT_PCT:
            failures.append(f"{result['level']} hold cells {result['hold_pct']:.2f}% of cell area")
        if result["slvt_pct"] > SLVT_LIMIT_PCT:
            failures.append(f"{result['level']} SLVT {result['slvt_pct']:.2f}% of cells")
        if result["unplaced"]:
            print(f"shares: note: {result['level']} has {result['unplaced']} unplaced cells in {result['path']}")
    if failures:
        raise Failure("; ".join(failures))
    print("shares: PASS")


# openroad -python exits 0 after an uncaught exception, so every ending sets
# the status itself.
try:
    main()
    status = 0
except Failure as failure:
    print(f"shares: FAIL: {failure}")
    status = 1
except BaseException as error:
    print(f"shares: FAIL: {type(error).__name__}: {error}")
    status = 1
sys.stdout.flush()
os._exit(status)
