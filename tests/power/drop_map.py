#!/usr/bin/env python3
# ============================================================================
# drop_map.py : picture of a level's static drop on both rails
# ============================================================================

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.patches as patches
import matplotlib.pyplot as plt
import numpy as np

from grid_run import NETS, CheckError, Run

POWER_SCALE = 1.25
BINS_ACROSS = 120


def drop_grid(rows, run, width, height, step):
    columns = int(np.ceil(width / step))
    lines = int(np.ceil(height / step))
    grid = np.full((lines, columns), np.nan)
    for _, x, y, drop in rows:
        column = min(max(int(x / step), 0), columns - 1)
        line = min(max(int(y / step), 0), lines - 1)
        value = POWER_SCALE * 100.0 * drop / run.volts
        if np.isnan(grid[line, column]) or value > grid[line, column]:
            grid[line, column] = value
    return grid


def placed_blocks(run, master):
    """Lower left corners in um of the level's instances of a block."""
    path = run.folder / "layout" / "final.def"
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no distance units")
    found = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b",
                       text, re.M)
    if not found:
        raise CheckError(f"{path} places no {master} in orientation N")
    scale = int(units.group(1))
    return [(name, int(x) / scale, int(y) / scale) for name, x, y in found]


def draw(arguments):
    run = Run(arguments.run)
    width, height = run.die()
    blocks = []
    if arguments.partition:
        inner = Run(arguments.partition)
        size = inner.die()
        blocks = [(name, x, y, size) for name, x, y in placed_blocks(run, inner.top)]
    step = max(width, height) / BINS_ACROSS
    tall = height > width
    maps = {net: run.voltages(net) for net in NETS}
    top = max(POWER_SCALE * 100.0 * max(row[3] for row in rows) / run.volts for rows in maps.values())

    figure, axes = plt.subplots(1 if tall else 2, 2 if tall else 1, layout="constrained",
                                figsize=(6.4, 5.2) if tall else (5.6, 6.4), dpi=arguments.dpi)
    for axis, net in zip(axes, NETS):
        grid = drop_grid(maps[net], run, width, height, step)
        axis.set_facecolor("0.85")
        image = axis.imshow(grid, origin="lower", extent=(0, width, 0, height), cmap="viridis",
                            vmin=0.0, vmax=top, interpolation="nearest")
        at_pins = {row[0]: row[3] for row in maps[net]}
        for name, x, y, (block_width, block_height) in blocks:
            axis.add_patch(patches.Rectangle((x, y), block_width, block_height, facecolor="0.7",
                                             edgecolor="0.3", linewidth=0.8))
            if name in at_pins:
                axis.text(x + block_width / 2, y + block_height / 2,
                          f"{name}\n{POWER_SCALE * 100.0 * at_pins[name] / run.volts:.3f}%\nat pins",
                          ha="center", va="center", fontsize=7)
        for _, box in run.sources(net):
            axis.add_patch(patches.Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1],
                                             fill=False, edgecolor="red", linewidth=1.0))
        name, x, y, drop = max(maps[net], key=lambda row: row[3])
        axis.plot([x], [y], marker="x", color="red", markersize=7)
        axis.set_title(f"{net}, worst {POWER_SCALE * 100.0 * drop / run.volts:.3f}%", fontsize=9)
        axis.set_xlim(0, width)
        axis.set_ylim(0, height)
        axis.set_aspect("equal")
        axis.tick_params(labelsize=7)
        axis.set_xlabel("x (um)", fontsize=8)
        axis.set_ylabel("y (um)", fontsize=8)
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label(f"drop at {POWER_SCALE:g} times the power, % of {run.volts:.2f} V", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    figure.suptitle(f"{run.top}: static drop, feeds in red, worst point marked, no cells in grey", fontsize=9)
    figure.savefig(arguments.image, dpi=arguments.dpi,
                   metadata={"Title": f"{run.top} static drop", "Software": "tests/power/drop_map.py"})
    print(f"wrote {arguments.image}: {run.top}, worst {top:.3f}% at {POWER_SCALE:g} times")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw a level's static drop from its sign-off run.")
    parser.add_argument("run", help="the level's sign-off run folder")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--partition", help="the partition's sign-off run, whose outline the top's picture shows")
    parser.add_argument("--dpi", type=int, default=80)
    arguments = parser.parse_args()
    try:
        return draw(arguments)
    except CheckError as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
