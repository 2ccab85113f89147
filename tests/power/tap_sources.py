#!/usr/bin/env python3
# ============================================================================
# tap_sources.py : sign-off feed points against the layout's supply taps
# ============================================================================

import argparse
import sys
import tomllib

from current_density import CheckError, read_block_pins, read_def_text


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def offset(point, centre):
    return max(abs(point[0] - centre[0]), abs(point[1] - centre[1]))


def check(arguments):
    try:
        with open(arguments.config, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"can't read {arguments.config}: {error}")
    sources = config.get("power", {}).get("sources", {})
    text, scale = read_def_text(arguments.def_file)
    pins = read_block_pins(text, scale, set(arguments.nets))

    failed = []
    print(f"{'Net':<5} {'Tap centre (um)':<22} Source")
    for net in arguments.nets:
        taps = sorted(pins.get(net, []), key=lambda pin: pin[1][0])
        points = sources.get(net, [])
        for point in points:
            if not (isinstance(point, list) and len(point) == 3
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise CheckError(f"sources.{net} holds {point}, not [layer, x, y]")
        others = [layer for layer, _ in taps if layer != arguments.layer]
        taps = [box for layer, box in taps if layer == arguments.layer]
        if others:
            failed.append(f"{net} has pins on {', '.join(sorted(set(others)))} besides its taps")
        if len(taps) != arguments.count:
            failed.append(f"{net} has {len(taps)} pins on {arguments.layer}, not {arguments.count}")
        used = [0] * len(points)
        for box in taps:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            held = [number for number, point in enumerate(points)
                    if point[0] == arguments.layer and inside(point[1:], box)]
            for number in held:
                used[number] += 1
            found = ", ".join(f"({points[number][1]:.3f}, {points[number][2]:.3f})" for number in held) or "none"
            print(f"{net:<5} ({centre[0]:9.3f}, {centre[1]:8.3f})  {found}")
            if len(held) != 1:
                failed.append(f"{net} tap at ({centre[0]:.3f}, {centre[1]:.3f}) holds {len(held)} sources")
            elif offset(points[held[0]][1:], centre) > arguments.tolerance:
                failed.append(f"{net} source {points[held[0]]} lies off the centre of its tap")
        for point, count in zip(points, used):
            if count == 0:
                failed.append(f"{net} source {point} lies on no tap")

    print()
    for item in failed:
        print(f"mismatch: {item}")
    if failed:
        for net in arguments.nets:
            taps = sorted(box for layer, box in pins.get(net, []) if layer == arguments.layer)
            points = ", ".join(f'["{arguments.layer}", {(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}]'
                               for box in taps)
            print(f"layout's taps: sources.{net} = [{points}]")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare power.sources of a sign-off configuration with the taps of a DEF.")
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF whose supply pins are the taps")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest offset from a tap's centre, in um")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
