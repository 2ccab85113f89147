#!/usr/bin/env python3
# ============================================================================
# workload_activity.py : SRAM and aperture activity in the locked window
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

APERTURES = 4
SRAMS_PER_APERTURE = 3

# Share by which the probe's window counts of the enables may differ from
# the static probabilities in the sign-off activity
AGREEMENT = 0.005

SRAM_LINE = re.compile(r"^SRAM \S*\.(u_ap\d)\.u_buffer\.g_sram\[(\d)\]\.u_sram\.u_macro\.sram_probe "
                       r"edges (\d+) (\d+) writes (\d+) (\d+) reads (\d+) (\d+) a_men (\d+) b_men (\d+)$")
APERTURE_LINE = re.compile(r"^APERTURE \S*\.(u_ap\d)\.aperture_probe edges (\d+) valid (\d+) "
                           r"usable (\d+) joined (\d+) peak (\d+) clipped (\d+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class CheckError(Exception):
    pass


def read_report(run):
    path = Path(run) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read {path}: {error}")


def figure(report, name, run):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{run}/report.json has no figure {name}")
    return float(value)


def window_of(run):
    report = read_report(run)
    start = figure(report, "bench_locked_from_ns", run)
    end = figure(report, "bench_locked_to_ns", run)
    period = figure(report, "period_clk_ns", run)
    if not 0 <= start < end:
        raise CheckError(f"{run}: locked window {start} to {end} ns is empty")
    return start, end, period


# ============================================================================
# Probe log
# ============================================================================

def read_probe(path, simulated):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    if simulated != 0:
        raise CheckError(f"the probe run ended with status {simulated}, see {path}")
    if "BENCH PASS" not in lines:
        raise CheckError(f"the workload run in {path} did not end with BENCH PASS")
    failures = [line for line in lines if line.startswith("PROBE FAIL")]
    if failures:
        raise CheckError(failures[0])

    srams = {}
    apertures = {}
    for line in lines:
        match = SRAM_LINE.match(line)
        if match:
            key = (match.group(1), int(match.group(2)))
            srams[key] = [int(value) for value in match.groups()[2:]]
            continue
        match = APERTURE_LINE.match(line)
        if match:
            apertures[match.group(1)] = [int(value) for value in match.groups()[1:]]
    wanted = [(f"u_ap{aperture}", sram) for aperture in range(APERTURES) for sram in range(SRAMS_PER_APERTURE)]
    missing = [f"{name}.g_sram[{sram}]" for name, sram in wanted if (name, sram) not in srams]
    if missing:
        raise CheckError(f"{path} has no count for " + ", ".join(missing))
    missing = [f"u_ap{aperture}" for aperture in range(APERTURES) if f"u_ap{aperture}" not in apertures]
    if missing:
        raise CheckError(f"{path} has no aperture count for " + ", ".join(missing))
    return srams, apertures


# ============================================================================
# Sign-off activity
# ============================================================================

def measured_instance(report, run):
    for item in report.get("checks", {}).get("bench", {}).get("items", []):
        match = re.search(r"stand as \S+\.(u_ap\d)\b", item.get("text", ""))
        if item.get("name") == "dut" and match:
            return match.group(1)
    raise CheckError(f"{run}/report.json does not say which partition instance the workload measured")


def read_activity(run):
    path = Path(run) / "activity" / "activity.tcl"
    activity = {}
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}:{number}: unread line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


# ============================================================================
# Check
# ============================================================================

def percent(count, total):
    return 100.0 * count / total if total else 0.0


def check(arguments):
    start, end, period = window_of(arguments.ap_run)
    cycles = (end - start) / period
    srams, apertures = read_probe(arguments.probe_log, arguments.simulated)
    failed = []

    print(f"Locked window         {start:.0f} to {end:.0f} ns, {cycles:.0f} cycles of {period:g} ns")
    print()
    print(f"{'SRAM':<20} {'Window write':>12} {'Window read':>12} {'Run write':>10} {'Run read':>9}")
    for (name, sram), counts in sorted(srams.items()):
        edges_all, edges_window, writes_all, writes_window, reads_all, reads_window, _, _ = counts
        print(f"{name}.g_sram[{sram}]      {percent(writes_window, edges_window):11.2f}% "
              f"{percent(reads_window, edges_window):11.2f}% {percent(writes_all, edges_all):9.2f}% "
              f"{percent(reads_all, edges_all):8.2f}%")
        if abs(edges_window - cycles) > 1:
            failed.append(f"{name}.g_sram[{sram}] saw {edges_window} clock edges in the window, not {cycles:.0f}")
        if writes_window != edges_window or reads_window != edges_window:
            failed.append(f"{name}.g_sram[{sram}] rests in {edges_window - min(writes_window, reads_window)} "
                          f"cycles of the window")

    print()
    print(f"{'Aperture':<9} {'Valid':>8} {'Usable':>8} {'Joined':>8} {'Peak':>5} {'Clipped':>8}")
    for name, counts in sorted(apertures.items()):
        edges, valid, usable, joined, peak, clipped = counts
        print(f"{name:<9} {percent(valid, edges):7.2f}% {percent(usable, edges):7.2f}% "
              f"{percent(joined, edges):7.2f}% {peak:>5} {clipped:>8}")
        if min(valid, usable, joined) != edges or abs(edges - cycles) > 1:
            failed.append(f"{name} is not valid, usable and joined in every cycle of the window")

    # The probe's window counts of the functional enables are held against
    # the static probabilities that the sign-off run's power came from. Both
    # span the locked window, which the power windows below confirm.
    ap_report = read_report(arguments.ap_run)
    instance = measured_instance(ap_report, arguments.ap_run)
    activity = read_activity(arguments.ap_run)
    print()
    print(f"Sign-off activity of {instance}, locked window, against the probe")
    for sram in range(SRAMS_PER_APERTURE):
        _, edges_window, _, _, _, _, a_men, b_men = srams[(instance, sram)]
        for pin, probed in (("A_MEN", a_men), ("B_MEN", b_men)):
            key = f"u_buffer.g_sram[{sram}].u_sram.u_macro.{pin}"
            if key not in activity:
                raise CheckError(f"the sign-off activity has no {key}")
            share = activity[key][1]
            print(f"g_sram[{sram}] {pin}   {share:.4f} sign-off, {probed / edges_window:.4f} probe")
            if abs(share - probed / edges_window) > AGREEMENT:
                failed.append(f"g_sram[{sram}] {pin}: the probe does not match the sign-off activity")

    rings = [line for line in Path(arguments.probe_log).read_text().splitlines() if line.startswith("RING ")]
    if rings:
        print()
        print("Ring frames over the whole run, functional mode")
        for line in rings:
            print(line[len("RING "):])

    print()
    print("Power window of each run")
    for run in (arguments.ap_run, arguments.top_run):
        report = read_report(run)
        length = figure(report, "workload_ns", run)
        print(f"{run}: {length:.0f} ns against the window's {end - start:.0f} ns")
        if abs(length - (end - start)) > 2 * period:
            failed.append(f"{run} took power over {length:.0f} ns, not the locked window of {end - start:.0f} ns")

    print()
    for item in failed:
        print(f"miss: {item}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the workload's activity in its locked window.")
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="print the probe's plusargs for a run's locked window")
    window.add_argument("ap_run")
    checked = commands.add_parser("check", help="judge the probe's counts")
    checked.add_argument("ap_run", help="the partition's sign-off run")
    checked.add_argument("top_run", help="the top's sign-off run")
    checked.add_argument("probe_log")
    checked.add_argument("--simulated", type=int, required=True, help="exit status of the probe run")
    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            start, end, period = window_of(arguments.ap_run)
            print(f"+window_from_ns={start:.3f} +window_to_ns={end:.3f} +period_ns={period:g}")
            return 0
        return check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
