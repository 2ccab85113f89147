# ============================================================================
# grid_run.py : readers for a sign-off run's power and drop files
# ============================================================================

import csv
import json
import math
import re
from collections import defaultdict
from contextlib import contextmanager
from pathlib import Path

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SOURCES_LINE = re.compile(r"^set ::so::sources (.*)$", re.M)
SOURCE_BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


class CheckError(Exception):
    pass


class Run:
    """One finished sign-off run with its power and ir checks."""

    def __init__(self, folder):
        self.folder = Path(folder)
        path = self.folder / "report.json"
        try:
            self.report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"can't read {path}: {error}")
        checks = self.report.get("checks", {})
        for name in ("power", "ir"):
            if checks.get(name, {}).get("status") not in ("pass", "fail", "open"):
                raise CheckError(f"{path}: the {name} check did not run to an end")
        self.top = self.report.get("top")
        self.power_mw = self.figure("power_mw")

        # The drop figures hold the supply that the analysis used
        self.volts = self.figure("ir_drop_mv") / self.figure("ir_drop_pct") / 10.0
        if not 0.5 < self.volts < 5.0:
            raise CheckError(f"{path}: the drop figures give a supply of {self.volts:.3f} V")

    def figure(self, name):
        value = self.report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{self.folder}/report.json has no figure {name}")
        return float(value)

    def rail(self, net):
        return self.volts if net == "VDD" else 0.0

    def voltages(self, net):
        """(instance, x, y, drop in V) of every pin in the analysis.

        The analysis escapes brackets in instance names, and the power
        report does not, so the escapes are dropped."""
        path = self.folder / "ir" / f"{net}.voltage.csv"
        rows = []
        with open_csv(path) as reader:
            if next(reader, None) != VOLTAGE_HEADER:
                raise CheckError(f"{path}: unexpected header")
            for number, row in enumerate(reader, 2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: unread line")
                if len(row) != 6 or not all(map(math.isfinite, (x, y, volts))):
                    raise CheckError(f"{path}:{number}: unread line")
                rows.append((row[0].replace("\\", ""), x, y, abs(volts - self.rail(net))))
        if not rows:
            raise CheckError(f"{path} holds no pin")
        return rows

    def currents(self, net):
        """(x0, y0, x1, y1, A) of every segment of the analysis."""
        path = self.folder / "ir" / f"{net}.current.csv"
        rows = []
        with open_csv(path) as reader:
            if next(reader, None) != CURRENT_HEADER:
                raise CheckError(f"{path}: unexpected header")
            for number, row in enumerate(reader, 2):
                try:
                    values = tuple(float(row[index]) for index in (1, 2, 4, 5, 6))
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: unread line")
                if len(row) != 7 or not all(map(math.isfinite, values)):
                    raise CheckError(f"{path}:{number}: unread line")
                rows.append(values)
        if not rows:
            raise CheckError(f"{path} holds no segment")
        return rows

    def sources(self, net):
        """The feed boxes in um that the analysis placed on the net."""
        path = self.folder / "ir" / f"{net}.tcl"
        try:
            text = path.read_text()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error.strerror}")
        line = SOURCES_LINE.search(text)
        if not line:
            raise CheckError(f"{path} names no feed points")
        boxes = [(layer, tuple(int(value) / 1000.0 for value in values))
                 for layer, *values in SOURCE_BOX.findall(line.group(1))]
        if not boxes:
            raise CheckError(f"{path}: unread feed points")
        return boxes

    def loads(self):
        """Instances that draw power in the run, fill and idle ties left out."""
        path = self.folder / "power" / "instances.tsv"
        found = set()
        with open_csv(path, delimiter="\t") as reader:
            header = next(reader, None)
            if not header or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                raise CheckError(f"{path}: unexpected header")
            for number, row in enumerate(reader, 2):
                try:
                    if float(row[-1]) != 0.0:
                        found.add(row[0])
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: unread line")
        if not found:
            raise CheckError(f"{path} holds no instance that draws power")
        return found

    def instances_of(self, master):
        path = self.folder / "power" / "instances.tsv"
        found = []
        with open_csv(path, delimiter="\t") as reader:
            header = next(reader, None)
            if not header or header[:2] != ["instance", "cell"]:
                raise CheckError(f"{path}: unexpected header")
            for row in reader:
                if len(row) >= 2 and row[1] == master:
                    found.append(row[0])
        return sorted(found)

    def die(self):
        width = self.figure("die_width_um")
        height = self.figure("die_height_um")
        return width, height


@contextmanager
def open_csv(path, delimiter=","):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    with stream:
        yield csv.reader(stream, delimiter=delimiter)


def feed_currents(run, net):
    """Current in A through each feed box.

    The analysis writes no direction with a segment's current, so each feed
    is the sum of the currents that cross its box's edge. A current that
    leaves the box and comes back counts twice, so the sum can exceed the
    feed's own current but never fall short of it."""
    boxes = run.sources(net)
    totals = defaultdict(float)
    for x0, y0, x1, y1, current in run.currents(net):
        for number, (_, box) in enumerate(boxes):
            first = box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
            second = box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
            if first != second:
                totals[number] += current
    return [(box, totals[number]) for number, (_, box) in enumerate(boxes)]
