import os
import subprocess
import sys
import tempfile
from pathlib import Path

import odb

KIT = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
TECH_LEF = KIT / "asap7_tech_1x_201209.lef"
CELL_LEF = KIT / "asap7sc7p5t_28_L_1x_220121a.lef"


class Failure(Exception):
    pass


# A database of plain cells and delay cells in one row, with the names that the flow gives them
def write_case(path, cells):
    database = odb.dbDatabase.create()
    odb.read_lef(database, str(TECH_LEF))
    library = odb.read_lef(database, str(CELL_LEF))
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "prach_top")
    block.setDieArea(odb.Rect(0, 0, 200000, 27000))
    site = library.getSites()[0]
    odb.dbRow.create(block, "row0", site, 0, 0, "R0", "HORIZONTAL", 500, site.getWidth())
    x = 0
    for index, (master_name, name) in enumerate(cells):
        master = library.findMaster(master_name)
        if master is None:
            raise Failure(f"the kit has no cell {master_name}")
        instance = odb.dbInst.create(block, master, name or f"cell{index}")
        instance.setLocation(x, 0)
        instance.setPlacementStatus("PLACED")
        x += master.getWidth()
    odb.write_db(database, str(path))


def run_shares(path):
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", "scripts/shares.py",
                             f"prach_top={path}"], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# CASES
# Each BUFx2 stands for the plain logic. The delay cells keep the names that the flow's stages give
# them, none of which is repair_timing's hold<N>, so a count by name alone would pass the first case.
plain = [("BUFx2_ASAP7_75t_L", None)] * 40
cases = {
    "delay cells under other names": (plain + [("HB2xp67_ASAP7_75t_L", f"input{k}") for k in range(4)]
                                      + [("HB1xp67_ASAP7_75t_L", "eco_lead_1"), ("HB4xp67_ASAP7_75t_L", "eco_hold_1")],
                                      "FAIL"),
    "repair buffers named hold<N>": (plain + [("BUFx2_ASAP7_75t_L", f"hold{k}") for k in range(6)], "FAIL"),
    "few hold cells": (plain + [("HB1xp67_ASAP7_75t_L", "eco_lead_1"), ("BUFx2_ASAP7_75t_L", "hold1")], "PASS"),
}

failures = []
with tempfile.TemporaryDirectory() as folder:
    for name, (cells, expected) in cases.items():
        path = Path(folder) / (name.replace(" ", "_") + ".odb")
        try:
            write_case(path, cells)
        except Failure as failure:
            failures.append(f"{name}: {failure}")
            continue
        status, output = run_shares(path)
        verdict = "PASS" if "shares: PASS" in output and status == 0 else "FAIL" if "shares: FAIL" in output else "ERROR"
        line = next((text for text in output.splitlines() if text.startswith("prach_top")), "no table row")
        print(f"shares-test: {name}: {verdict} (expected {expected}): {line.strip()}")
        if verdict != expected:
            failures.append(f"{name}: {verdict}, expected {expected}")

if failures:
    print("shares-test: FAIL: " + "; ".join(failures))
    sys.stdout.flush()
    os._exit(1)
print("shares-test: PASS")
sys.stdout.flush()
os._exit(0)
