#!/usr/bin/env python3
# ============================================================================
# leakage.py : leakage of both levels at 125 C from Liberty
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from grid_run import CheckError, Run, open_csv

POWER_SCALE = 1.25

# The sign-off power is at the typical corner's 1.2 V. A supply at the top of
# its +10% range raises switching and internal power by the square of 1.1.
SUPPLY_RISE = 1.1

UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
CELL_LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:\s*([-+.\deE]+)\s*;", re.M)
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1\s*(\w+)\"?\s*;")
TEMPERATURE = re.compile(r"nom_temperature\s*:\s*([-+.\d]+)\s*;")


def read_library(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    unit = UNIT.search(text)
    if not unit or unit.group(1) not in UNITS:
        raise CheckError(f"{path} gives no leakage_power_unit")
    temperature = TEMPERATURE.search(text)
    if not temperature:
        raise CheckError(f"{path} gives no nom_temperature")
    cells = {}
    starts = list(CELL.finditer(text))
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        leakage = CELL_LEAKAGE.search(text, start.end(), end)
        if leakage:
            cells[start.group(1)] = float(leakage.group(1)) * UNITS[unit.group(1)]
    if not cells:
        raise CheckError(f"{path} has no cell_leakage_power")
    return cells, float(temperature.group(1))


def instance_power(run):
    path = run.folder / "power" / "instances.tsv"
    rows = []
    with open_csv(path, delimiter="\t") as reader:
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], row[1], float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unread line")
    return rows


def level_leakage(run, cells, blocks):
    """Leakage in W of a level's own cells, and of its hardened blocks."""
    own = 0.0
    typical = 0.0
    block_count = 0
    missing = set()
    for name, cell, leakage, _ in instance_power(run):
        if cell in blocks:
            block_count += 1
            continue
        typical += leakage
        if cell in cells:
            own += cells[cell]
        elif leakage != 0.0:
            missing.add(cell)
    if missing:
        raise CheckError(f"no 125 C leakage for {', '.join(sorted(missing))}")
    return own, typical, block_count


def check(arguments):
    partition = Run(arguments.partition)
    top = Run(arguments.top)
    cells = {}
    for path in arguments.lib:
        found, temperature = read_library(path)
        if temperature != 125.0:
            raise CheckError(f"{path} is characterised at {temperature:g} C, not 125 C")
        cells.update(found)

    inner, inner_typical, _ = level_leakage(partition, cells, set())
    outer, outer_typical, blocks = level_leakage(top, cells, {partition.top})
    if blocks == 0:
        raise CheckError(f"the top's run has no instance of {partition.top}")
    block = outer + blocks * inner
    block_typical = outer_typical + blocks * inner_typical

    print(f"{'Level':<22} {'Power mW':>9} {'Leakage 25 C mW':>16} {'Leakage 125 C mW':>17}")
    print(f"{'partition':<22} {partition.power_mw:9.3f} {1e3 * inner_typical:16.4f} {1e3 * inner:17.4f}")
    print(f"{'top, own cells':<22} {'':>9} {1e3 * outer_typical:16.4f} {1e3 * outer:17.4f}")
    print(f"{'block':<22} {top.power_mw:9.3f} {1e3 * block_typical:16.4f} {1e3 * block:17.4f}")

    # The bound: power at the raised supply with the leakage at 125 C in place
    # of the typical corner's, against 1.25 times the sign-off power
    failed = []
    print()
    print(f"{'Level':<10} {'Raised supply and 125 C, mW':>28} {'1.25 times, mW':>15}")
    for name, run, hot, cool in (("partition", partition, inner, inner_typical),
                                 ("block", top, block, block_typical)):
        dynamic = run.power_mw - 1e3 * cool
        bound = SUPPLY_RISE ** 2 * dynamic + 1e3 * hot
        print(f"{name:<10} {bound:28.3f} {POWER_SCALE * run.power_mw:15.3f}")
        if bound > POWER_SCALE * run.power_mw:
            failed.append(f"{name}: {bound:.3f} mW exceeds {POWER_SCALE:g} times the power")

    print()
    for item in failed:
        print(f"over: {item}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Sum both levels' leakage at 125 C from Liberty.")
    parser.add_argument("partition", help="the partition's sign-off run folder")
    parser.add_argument("top", help="the top's sign-off run folder")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file at 125 C")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
