#!/usr/bin/env python3
# ============================================================================
# grid_drop.py : both levels' static drop at 1.25 times the power
# ============================================================================

import argparse
import sys
import tomllib

from grid_run import NETS, CheckError, Run, feed_currents

POWER_SCALE = 1.25
SUM_LIMIT_PCT = 2.0
WORST_COUNT = 5

# The currents that cross the feed boxes may exceed the net's current by
# what they count twice, but may not fall short of it
FEED_SHORTFALL = 0.01


def share(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path} has no limits.ir_drop_pct")
    return float(value)


def pct(drop, run):
    return 100.0 * drop / run.volts


def check(arguments):
    partition = Run(arguments.partition)
    top = Run(arguments.top)
    shares = {"partition": share(arguments.share[0]), "top": share(arguments.share[1])}
    if abs(partition.volts - top.volts) > 1e-3:
        raise CheckError(f"the runs analysed {partition.volts:.3f} V and {top.volts:.3f} V")
    instances = top.instances_of(partition.top)
    if not instances:
        raise CheckError(f"the top's run has no instance of {partition.top}")
    failed = []

    print(f"Partition run         {partition.folder}, {partition.power_mw:.2f} mW")
    print(f"Top run               {top.folder}, {top.power_mw:.2f} mW, {len(instances)} partitions")
    print(f"Supply                {top.volts:.3f} V")
    print(f"Scale                 {POWER_SCALE:g} times the workload's power; the static analysis is "
          f"linear, so each drop and current scales by the same factor")

    # ==========================================================================
    # Worst drop of each level
    # ==========================================================================

    # Worst points are taken among the cells that draw current. A filler on
    # the same rail shows the same drop and adds nothing.
    levels = (("partition", partition), ("top", top))
    loads = {level: run.loads() for level, run in levels}
    worst = {}
    at_pins = {}
    print()
    print(f"{'Level':<10} {'Net':<4} {'At 1x':>7} {'At 1.25x':>9} {'Limit':>6}  Worst point (um)")
    for level, run in levels:
        for net in NETS:
            rows = run.voltages(net)
            ranked = sorted((row for row in rows if row[0] in loads[level]), key=lambda row: row[3], reverse=True)
            if not ranked:
                raise CheckError(f"the {level}'s {net} analysis holds no cell that draws power")
            worst[(level, net)] = ranked[0]
            name, x, y, drop = ranked[0]
            scaled = POWER_SCALE * pct(drop, run)
            limit = POWER_SCALE * shares[level]
            print(f"{level:<10} {net:<4} {pct(drop, run):6.3f}% {scaled:8.3f}% {limit:5.2f}%  "
                  f"{name} ({x:.2f}, {y:.2f})")
            if scaled > limit:
                failed.append(f"{level} {net}: {scaled:.3f}% at 1.25 times, over its share of {limit:.2f}%")
            if level == "top":
                at_pins[net] = {row[0]: row[3] for row in rows if row[0] in instances}
                missing = [name for name in instances if name not in at_pins[net]]
                if missing:
                    raise CheckError(f"the top's {net} analysis has no voltage at " + ", ".join(missing))

    print()
    print(f"Worst {WORST_COUNT} points of each level at 1.25 times")
    for level, run in levels:
        for net in NETS:
            rows = sorted((row for row in run.voltages(net) if row[0] in loads[level]),
                          key=lambda row: row[3], reverse=True)[:WORST_COUNT]
            for rank, (name, x, y, drop) in enumerate(rows, 1):
                print(f"{level:<10} {net:<4} {rank}  {POWER_SCALE * pct(drop, run):6.3f}%  "
                      f"({x:8.2f}, {y:8.2f})  {name}")

    # ==========================================================================
    # Sum of the levels
    # ==========================================================================

    # The bound adds each level's worst drop, wherever it lies. Along a real
    # path the top's drop at a partition's pins adds to that partition's own.
    print()
    print(f"{'Net':<4} {'Partition':>10} {'Top':>7} {'Sum':>7} {'Limit':>6}   worst of each level, 1.25 times")
    for net in NETS:
        inner = POWER_SCALE * pct(worst[("partition", net)][3], partition)
        outer = POWER_SCALE * pct(worst[("top", net)][3], top)
        total = inner + outer
        print(f"{net:<4} {inner:9.3f}% {outer:6.3f}% {total:6.3f}% {SUM_LIMIT_PCT:5.1f}%")
        if total > SUM_LIMIT_PCT:
            failed.append(f"{net}: the levels' drops add to {total:.3f}%, over {SUM_LIMIT_PCT}%")

    print()
    print(f"{'Net':<4} {'Partition':<10} {'At pins':>8} {'Inside':>7} {'Sum':>7}   along each partition's path, 1.25 times")
    for net in NETS:
        inner = POWER_SCALE * pct(worst[("partition", net)][3], partition)
        for name in instances:
            outer = POWER_SCALE * pct(at_pins[net][name], top)
            print(f"{net:<4} {name:<10} {outer:7.3f}% {inner:6.3f}% {outer + inner:6.3f}%")

    # ==========================================================================
    # Feed currents
    # ==========================================================================

    print()
    print(f"{'Level':<10} {'Net':<4} {'Feed centre (um)':<22} {'At 1x mA':>9} {'At 1.25x mA':>12}")
    for level, run in levels:
        for net in NETS:
            feeds = feed_currents(run, net)
            for box, current in sorted(feeds, key=lambda feed: feed[0][0]):
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                print(f"{level:<10} {net:<4} ({centre[0]:8.2f}, {centre[1]:8.2f})  "
                      f"{1e3 * current:9.3f} {1e3 * POWER_SCALE * current:12.3f}")
            total = sum(current for _, current in feeds)
            expected = run.power_mw / run.volts
            print(f"{level:<10} {net:<4} {len(feeds)} feeds carry {1e3 * total:.2f} mA against the "
                  f"{expected:.2f} mA that {run.power_mw:.2f} mW draws")
            if 1e3 * total < (1 - FEED_SHORTFALL) * expected:
                failed.append(f"{level} {net}: the feeds carry {1e3 * total:.2f} mA, short of {expected:.2f} mA")

    print()
    for item in failed:
        print(f"over: {item}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Add the static drop of both levels at 1.25 times their power.")
    parser.add_argument("partition", help="the partition's sign-off run folder")
    parser.add_argument("top", help="the top's sign-off run folder")
    parser.add_argument("--share", nargs=2, required=True, metavar=("PARTITION", "TOP"),
                        help="limits files that hold each level's ir_drop_pct")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
