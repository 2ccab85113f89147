#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off files present, abstracts with antenna areas
# ============================================================================

import argparse
import os
import sys


def lef_pins(path):
    """Yield name, direction, use and the antenna keywords of each pin."""
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if pin is None and words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "antenna": set()}
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0].startswith("ANTENNA"):
                    pin["antenna"].add(words[0])
                elif words[0] == "END" and words[1:] == [pin["name"]]:
                    yield pin
                    pin = None
    if pin is not None:
        raise ValueError(f"pin {pin['name']} has no END")


# The chip's antenna check needs the gate area behind each input and the
# diffusion area behind each output. An input that reaches no gate, such as
# the partition's unused test_mode, carries only its diode's diffusion area.
NEEDED = {
    "INPUT":  ("ANTENNAGATEAREA", "ANTENNADIFFAREA"),
    "OUTPUT": ("ANTENNADIFFAREA",),
    "INOUT":  ("ANTENNADIFFAREA",),
}


def check_lef(path):
    failures = []
    pins = 0
    for pin in lef_pins(path):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pins += 1
        keywords = NEEDED.get(pin["direction"])
        if keywords is None:
            failures.append(f"{path}: pin {pin['name']} has direction {pin['direction']}")
        elif not pin["antenna"].intersection(keywords):
            failures.append(f"{path}: {pin['direction'].lower()} {pin['name']} has no {' or '.join(keywords)}")
    if pins == 0:
        failures.append(f"{path}: no signal pin")
    return pins, failures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off files of each level.")
    parser.add_argument("files", nargs="+", help="every file expected in the hand-off")
    arguments = parser.parse_args()

    failures = []
    pins = 0
    for path in arguments.files:
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{path} is empty")
        elif path.endswith(".lef"):
            try:
                count, problems = check_lef(path)
            except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
                problems, count = [f"{path}: can't read: {error}"], 0
            pins += count
            failures += problems

    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if failures:
        print(f"FAIL handoff: {len(failures)} problems in {len(arguments.files)} files")
        return 1
    print(f"PASS handoff: {len(arguments.files)} files, {pins} signal pins with antenna areas")
    return 0


if __name__ == "__main__":
    sys.exit(main())
