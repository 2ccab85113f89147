#!/usr/bin/env python3
# ============================================================================
# finger_density.py : standard cells' Metal1 supply fingers against DC limits
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import current_density
import grid_run
from current_density import (CHECK_CELSIUS, LIMIT_CELSIUS, LIMIT_SHARE, POWER_SCALE, STANDARD_CELL_PREFIX,
                             check_inputs, def_section, limit_layers, read_def_text, read_macro_pins,
                             read_tech_lef, temperature_factor, turn)

FINGER_LAYER = "Metal1"
WORST_COUNT = 10

# A finger is the pin metal that crosses a line this far inside the rail's
# inner edge. The line clears the 5 nm step under part of the inv_16's VDD
# rail, and every finger of the library reaches at least 0.22 um past it.
FINGER_DEPTH = 0.10

OPEN_LIST = Path(__file__).with_name("finger_open.txt")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

CheckErrors = (current_density.CheckError, grid_run.CheckError)


class CheckError(Exception):
    pass


# ============================================================================
# Fingers of a cell master
# ============================================================================

def master_fingers(macro, pin):
    """(line, spans) of the pin's fingers in the cell's own frame."""
    name = macro["name"]
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    boxes = [(box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
             for layer, box in macro["pins"].get(pin, []) if layer == FINGER_LAYER]
    rails = [box for box in boxes if box[0] <= 0 and box[2] >= width]
    if len(rails) != 1:
        raise CheckError(f"{name} {pin}: {len(rails)} {FINGER_LAYER} shapes span the cell, not one rail")
    rail = rails[0]
    if (rail[1] + rail[3]) / 2 > height / 2:
        line = rail[1] - FINGER_DEPTH
    else:
        line = rail[3] + FINGER_DEPTH

    spans = []
    for low, high in sorted((box[0], box[2]) for box in boxes if box[1] < line < box[3]):
        if spans and low <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], high)
        else:
            spans.append([low, high])
    return line, [tuple(span) for span in spans]


# ============================================================================
# Layout and power
# ============================================================================

def supply_connections(text, nets):
    """Pins joined to each net on every instance, and on named ones."""
    shared = defaultdict(set)
    explicit = defaultdict(set)
    section = def_section(text, "SPECIALNETS")
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section, re.M):
        net = match.group(1)
        if net not in nets:
            continue
        for instance, pin in CONNECTION.findall(match.group(2)):
            if instance == "*":
                shared[net].add(pin)
            elif instance != "PIN":
                explicit[(instance.replace("\\", ""), net)].add(pin)
    missing = [net for net in nets if net not in shared and not any(key[1] == net for key in explicit)]
    if missing:
        raise CheckError("the layout joins no instance pin to " + ", ".join(missing))
    return shared, explicit


def placed_cells(text, scale):
    cells = {}
    for statement in def_section(text, "COMPONENTS").split(";"):
        match = COMPONENT.search(statement)
        if not match:
            continue
        instance, master, x, y, orient = match.groups()
        cells[instance.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return cells


def cell_powers(run):
    """Watts of every standard cell that draws power in the run."""
    path = run.folder / "power" / "instances.tsv"
    found = {}
    with grid_run.open_csv(path, delimiter="\t") as reader:
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CheckError(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row[-1])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unread line")
            # Liberty's internal energy can leave an antenna diode a few pW
            # below zero, and such a cell draws nothing here
            if watts > 0 and row[1].startswith(STANDARD_CELL_PREFIX):
                found[row[0].replace("\\", "")] = (row[1], watts)
    if not found:
        raise CheckError(f"{path} holds no standard cell that draws power")
    return found


def place_of(macro, placement, x, y):
    _, left, low, orient = placement
    width, height = macro["size"]
    corner = turn((0.0, 0.0, width, height), orient)
    point = turn((x, y, x, y), orient)
    return (left - corner[0] + point[0], low - corner[1] + point[1])


# ============================================================================
# Open items
# ============================================================================

def read_open_list(path):
    rows = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 3)
        if len(words) < 4:
            raise CheckError(f"{path}:{number}: a row needs a level, an instance, a net and a reason")
        level, instance, net, reason = words
        if (level, instance, net) in rows:
            raise CheckError(f"{path}:{number}: {level} {instance} {net} is listed twice")
        rows[(level, instance, net)] = reason
    return rows


# ============================================================================
# Check
# ============================================================================

def check(arguments):
    run = grid_run.Run(arguments.run)
    level = run.top
    check_inputs(run.report, arguments.lef)
    tech_layers, _ = read_tech_lef(arguments.tech_lef)
    limits = {layer.name: layer.limit for layer in limit_layers(tech_layers)}
    if FINGER_LAYER not in limits:
        raise CheckError(f"the technology LEF gives no limit for {FINGER_LAYER}")
    density = limits[FINGER_LAYER]
    for item in arguments.limit:
        name, _, value = item.partition("=")
        if name != FINGER_LAYER:
            raise CheckError(f"--limit names {name}, and fingers are on {FINGER_LAYER}")
        density = float(value)
        print(f"note: the limit of {name} is set to {value} for this run")
    factor = temperature_factor(LIMIT_CELSIUS, CHECK_CELSIUS)
    density *= factor
    open_rows = read_open_list(arguments.open_list)

    def_path = Path(arguments.def_file) if arguments.def_file else run.folder / "layout" / "final.def"
    text, scale = read_def_text(def_path)
    shared, explicit = supply_connections(text, arguments.nets)
    cells = placed_cells(text, scale)
    powers = cell_powers(run)
    macros = read_macro_pins(arguments.lef, set().union(*shared.values(), *explicit.values()))

    print(f"Level                 {level}")
    print(f"Workload power        {run.power_mw:.2f} mW, supply {run.volts:.3f} V, "
          f"cell currents at {POWER_SCALE:g} times")
    cells_mw = 1e3 * sum(watts for _, watts in powers.values())
    if cells_mw > 1.001 * run.power_mw:
        raise CheckError(f"the standard cells draw {cells_mw:.2f} mW, more than the run's {run.power_mw:.2f} mW")
    print(f"Standard cells        {cells_mw:.2f} mW of it, {len(powers)} cells")
    print(f"Fingers               {FINGER_LAYER} pin metal {FINGER_DEPTH:.2f} um inside the rail, "
          f"the cell's current shared by width")
    print(f"Bound                 {LIMIT_SHARE:.0%} of {density:.3f} mA/um, the limit at {CHECK_CELSIUS:g} C")

    # Every item is (ratio, instance, master, net, finger mA, limit mA, place,
    # fingers, total width, cell mA, one-finger ratio)
    fingers_of = {}
    items = []
    railed = {}
    judged = 0
    for instance, (master, watts) in sorted(powers.items()):
        if instance not in cells:
            raise CheckError(f"{instance} draws power and is not placed in {def_path}")
        placement = cells[instance]
        if placement[0] != master:
            raise CheckError(f"{instance} is a {master} in the power report and a {placement[0]} in the layout")
        if master not in macros:
            raise CheckError(f"no LEF given for {master} ({instance})")
        macro = macros[master]
        current = POWER_SCALE * watts / run.volts * 1e3
        for net in arguments.nets:
            pins = sorted((shared[net] | explicit.get((instance, net), set())) & set(macro["pins"]))
            if len(pins) != 1:
                raise CheckError(f"{instance} ({master}) has {len(pins)} pins on {net}: {' '.join(pins) or 'none'}")
            key = (master, pins[0])
            if key not in fingers_of:
                fingers_of[key] = master_fingers(macro, pins[0])
            line, spans = fingers_of[key]
            if not spans:
                railed[master] = max(railed.get(master, 0.0), current)
                continue
            # The fingers take the cell's current in parallel, shared by their
            # width, which on one layer is their cross-section
            total = sum(high - low for low, high in spans)
            narrow = min(spans, key=lambda span: span[1] - span[0])
            width = narrow[1] - narrow[0]
            finger = current * width / total
            limit = density * width
            place = place_of(macro, placement, (narrow[0] + narrow[1]) / 2, line)
            items.append((finger / limit, instance, master, net, finger, limit, place,
                          len(spans), total, current, current / limit))
            judged += len(spans)

    print(f"Judged                {judged} fingers")
    for master, current in sorted(railed.items()):
        print(f"note: {master} has no finger and draws at most {current:.2e} mA straight from the rail,"
              f" which the first reading holds against the bound")
    print()
    print("Every finger of one cell reads the same share of its limit, so each line names")
    print("the cell's narrowest finger. One finger is the cell's whole current through it.")
    print()

    worst_of = {}
    count_of = defaultdict(set)
    for item in items:
        count_of[item[2]].add(item[1])
        if item[2] not in worst_of or item > worst_of[item[2]]:
            worst_of[item[2]] = item
    print(f"Worst finger of each master, in percent of the limit at {CHECK_CELSIUS:g} C")
    print(f"{'Master':<20} {'Cells':>5} {'Net':<4} {'Fingers':>7} {'Width um':>8} {'Cell mA':>8}"
          f" {'Finger mA':>9} {'Limit mA':>8} {'Ratio':>6} {'One':>6}  Instance and place")
    for item in sorted(worst_of.values(), reverse=True):
        ratio, instance, master, net, finger, limit, place, count, total, current, lumped = item
        print(f"{master:<20} {len(count_of[master]):>5} {net:<4} {count:>7} {total:>8.3f} {current:>8.4f}"
              f" {finger:>9.4f} {limit:>8.4f} {100 * ratio:>6.2f} {100 * lumped:>6.1f}"
              f"  {instance} ({place[0]:.2f}, {place[1]:.2f})")

    print()
    print(f"Worst {arguments.worst} cells of the level")
    for rank, item in enumerate(sorted(items, reverse=True)[:arguments.worst], 1):
        ratio, instance, master, net, finger, limit, place, count, total, current, lumped = item
        print(f"{rank:>2}  {net:<4} {100 * ratio:6.2f}  {finger:.4f} of {limit:.4f} mA, fingers {count},"
              f" one finger {100 * lumped:.1f}  {master} {instance} ({place[0]:.2f}, {place[1]:.2f})")
    for name in arguments.show:
        found = [item for item in items if item[1] == name]
        if not found:
            raise CheckError(f"--show names {name}, which has no judged finger")
        for ratio, instance, master, net, finger, limit, place, count, total, current, lumped in found:
            print(f"Shown {instance} {net} {100 * ratio:.2f}%, {finger:.4f} of {limit:.4f} mA, fingers {count},"
                  f" cell {current:.4f} mA, one finger {100 * lumped:.1f}%, {master} ({place[0]:.2f}, {place[1]:.2f})")
    for net in arguments.nets:
        found = [item for item in items if item[3] == net]
        if found:
            ratio, instance, master, _, finger, limit, place, *_ = max(found)
            print(f"Worst finger, {net:<4}  {100 * ratio:.2f}% of the limit, {finger:.4f} of {limit:.4f} mA,"
                  f" {master} {instance} ({place[0]:.2f}, {place[1]:.2f})")

    print()
    failed = []
    over = {(item[1], item[3]): item for item in items if item[0] > LIMIT_SHARE}
    for (instance, net), item in sorted(over.items()):
        ratio, _, master, _, finger, limit, place, *_ = item
        reason = open_rows.get((level, instance, net))
        line = (f"{instance} {net} ({master}) {finger:.4f} of {limit:.4f} mA, {ratio:.1%},"
                f" at ({place[0]:.2f}, {place[1]:.2f})")
        if reason:
            print(f"open: {line}: {reason}")
        else:
            failed.append(f"over: {line}")
    for (row_level, instance, net), reason in sorted(open_rows.items()):
        if row_level == level and (instance, net) not in over:
            failed.append(f"stale: {arguments.open_list} lists {instance} {net}, which is under the bound")
    for line in failed:
        print(line)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check standard cells' supply fingers of a sign-off run "
                                                 "against the DC limits.")
    parser.add_argument("run", help="output folder of a sign-off run with its power and ir checks")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF with the supply pins")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: RUN/layout/final.def)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--open-list", default=str(OPEN_LIST), help="fingers over the bound held open")
    parser.add_argument("--limit", action="append", default=[], metavar="LAYER=MA",
                        help="replace the fingers' limit at the LEF's temperature, to see the check fail")
    parser.add_argument("--worst", type=int, default=WORST_COUNT, help="cells listed for the level")
    parser.add_argument("--show", action="append", default=[], metavar="INSTANCE",
                        help="also list the fingers of this instance")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (CheckError, *CheckErrors) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
