#!/usr/bin/env python3
# ============================================================================
# judge.py : one PASS or FAIL line a fifth-review run
# ============================================================================

import glob
import os
import re
import sys

LOG_DIR = sys.argv[1]
# Further arguments name the only runs to judge; a run not named is not
# judged even where its log lies in the folder.
ONLY = set(sys.argv[2:])


def read(name, seed):
    path = os.path.join(LOG_DIR, f"{name}_{seed}.log")
    if not os.path.exists(path):
        return None
    text = open(path).read()
    run = {"text": text, "path": path, "groups": {}, "apertures": {}}
    run["exit"] = int(re.search(r"^exit (\d+)", text, re.M).group(1)) if re.search(r"^exit \d+", text, re.M) else -1
    run["done"] = "REVIEW5 loop cycles" in text
    errors = re.findall(r"decision errors (\d+)", text)
    run["bench_errors"] = int(errors[-1]) if errors else -1
    for match in re.finditer(r"REVIEW5 group (\w+) symbols (\d+) errors (\d+) outer ([\d.]+) inner ([\d.]+) rms ([\d.]+)", text):
        run["groups"][match.group(1)] = {
            "symbols": int(match.group(2)), "errors": int(match.group(3)),
            "outer": float(match.group(4)), "inner": float(match.group(5)), "rms": float(match.group(6))}
    match = re.search(r"REVIEW5 all symbols (\d+) errors (\d+) rms ([\d.]+)", text)
    if match:
        run["all"] = {"symbols": int(match.group(1)), "errors": int(match.group(2)), "rms": float(match.group(3))}
    for match in re.finditer(r"REVIEW5 aperture (\d) window ([\d.]+) out_of_sum ([\d.]+) fine_rms ([\d.]+) fine_span (-?\d+)"
                             r" would_leave (\d+) kept_erased (\d+)", text):
        run["apertures"][int(match.group(1))] = {
            "window": float(match.group(2)), "out": float(match.group(3)),
            "fine_rms": float(match.group(4)), "fine_span": int(match.group(5)),
            "would_leave": int(match.group(6)), "kept": int(match.group(7))}
    match = re.search(r"REVIEW5 levels compared (\d+) levelled (\d+) misses (\d+) worst ([\d.]+)% mean ([\d.]+)%", text)
    if match:
        run["levels"] = {"compared": int(match.group(1)), "levelled": int(match.group(2)),
                         "misses": int(match.group(3)), "worst": float(match.group(4)), "mean": float(match.group(5))}
    match = re.search(r"REVIEW5 loop cycles (\d+) error_rms ([\d.]+) filter_rms ([\d.]+) empty_weight (\d+) lost_symbols (\d+)", text)
    if match:
        run["loop"] = {"cycles": int(match.group(1)), "error_rms": float(match.group(2)),
                       "filter_rms": float(match.group(3)), "empty": int(match.group(4)), "lost": int(match.group(5))}
    joins = re.findall(r"joined ([01]{4})", text)
    run["joined"] = joins[-1] if joins else "0000"
    return run


def seeds_of(name):
    found = []
    if ONLY and name not in ONLY and not (name.startswith("r2a") and "r8" in ONLY):
        return found
    for path in glob.glob(os.path.join(LOG_DIR, f"{name}_*.log")):
        tail = os.path.basename(path)[len(name) + 1:-4]
        if tail.isdigit():
            found.append(int(tail))
    return sorted(found)


failed = 0
judged = 0


def line(ok, name, seed, text):
    global failed, judged
    judged += 1
    if not ok:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name} seed {seed}: {text}")


def broken(run, name, seed):
    if run is None:
        line(False, name, seed, "no log")
        return True
    if not run["done"]:
        line(False, name, seed, f"no figures, exit {run['exit']}, see {run['path']}")
        return True
    return False


def group_text(group, name):
    return f"{name} {group['symbols']} symbols, outer {group['outer']:.1f}, inner {group['inner']:.1f}, errors {group['errors']}"


# ----------------------------------------------------------------------------
# Rule on against rule off
# ----------------------------------------------------------------------------

def leave_pair(prefix, group_name):
    for seed in seeds_of(prefix + "_on"):
        on = read(prefix + "_on", seed)
        off = read(prefix + "_off", seed)
        if broken(on, prefix + "_on", seed) or broken(off, prefix + "_off", seed):
            continue
        group = on["groups"][group_name]
        off_group = off["groups"][group_name]
        ok = (group["symbols"] > 0 and group["outer"] > 80.0 and group["errors"] == 0
              and on["bench_errors"] <= off["bench_errors"])
        line(ok, prefix + "_on", seed,
             f"{group_text(group, group_name)}; rule off {group_text(off_group, group_name)}; "
             f"decision errors {on['bench_errors']} on, {off['bench_errors']} off")
        line(True, prefix + "_off", seed, f"reference run, decision errors {off['bench_errors']}")


leave_pair("r2a", "leave")
leave_pair("r2b", "leave_erased")

# ----------------------------------------------------------------------------
# Stale table after a level change without a window
# ----------------------------------------------------------------------------

for name, group_name in (("r3_fade", "erased"), ("r3_step", "self_erased")):
    for seed in seeds_of(name):
        run = read(name, seed)
        if broken(run, name, seed):
            continue
        group = run["groups"][group_name]
        clean = run["groups"]["clean"]["outer"]
        ratio = group["outer"] / clean if clean else 0.0
        ok = group["symbols"] > 0 and group["errors"] == 0 and 0.9 <= ratio <= 1.1
        line(ok, name, seed, f"{group_text(group, group_name)}, {100.0 * ratio:.0f}% of clean outer {clean:.1f}; "
                             f"decision errors {run['bench_errors']}")

# ----------------------------------------------------------------------------
# Reference loss with the others in their windows
# ----------------------------------------------------------------------------

for seed in seeds_of("r4_on"):
    on = read("r4_on", seed)
    off = read("r4_off", seed)
    if broken(on, "r4_on", seed) or broken(off, "r4_off", seed):
        continue
    ok = on["loop"]["empty"] == 0 and on["loop"]["lost"] <= off["loop"]["lost"]
    line(ok, "r4_on", seed, f"weight sum 0 in {on['loop']['empty']} cycles, {on['loop']['lost']} symbols without a decision; "
                            f"rule off {off['loop']['empty']} and {off['loop']['lost']}; decision errors "
                            f"{on['bench_errors']} on, {off['bench_errors']} off")
    line(True, "r4_off", seed, f"reference run, decision errors {off['bench_errors']}")

# ----------------------------------------------------------------------------
# Window occupancy in steady state and under scintillation
# ----------------------------------------------------------------------------

for prefix in ("r5_steady", "r5_scint"):
    for seed in seeds_of(prefix + "_on"):
        on = read(prefix + "_on", seed)
        off = read(prefix + "_off", seed)
        if broken(on, prefix + "_on", seed) or broken(off, prefix + "_off", seed):
            continue
        windows = " ".join(f"{on['apertures'][a]['window']:.3f}" for a in range(4))
        outs = " ".join(f"{on['apertures'][a]['out']:.4f}" for a in range(4))
        ok = on["all"]["errors"] <= off["all"]["errors"] and on["all"]["rms"] <= off["all"]["rms"] * 1.02
        if prefix == "r5_steady":
            ok = ok and max(on["apertures"][a]["window"] for a in range(4)) < 0.01
        line(ok, prefix + "_on", seed,
             f"window {windows}, out of the sum {outs}; soft rms {on['all']['rms']:.2f} on, {off['all']['rms']:.2f} off; "
             f"errors {on['all']['errors']} on, {off['all']['errors']} off")
        line(True, prefix + "_off", seed, f"reference run, decision errors {off['bench_errors']}")

# ----------------------------------------------------------------------------
# Timing loops and trackers against single-cycle leaves
# ----------------------------------------------------------------------------

for seed in seeds_of("r2a_on"):
    on = read("r2a_on", seed)
    off = read("r2a_off", seed)
    if on is None or off is None or not on["done"] or not off["done"]:
        line(False, "r8", seed, "no figures from r2a")
        continue
    joined = [a for a in range(4) if on["joined"][3 - a] == "1"]
    worse = [f"error rms {on['loop']['error_rms']:.0f} against {off['loop']['error_rms']:.0f}",
             f"filter rms {on['loop']['filter_rms']:.0f} against {off['loop']['filter_rms']:.0f}"]
    ok = (on["loop"]["error_rms"] <= 1.05 * off["loop"]["error_rms"]
          and on["loop"]["filter_rms"] <= 1.05 * off["loop"]["filter_rms"])
    for a in joined:
        worse.append(f"fine rms {a} {on['apertures'][a]['fine_rms']:.0f} against {off['apertures'][a]['fine_rms']:.0f}")
        if on["apertures"][a]["fine_rms"] > 1.05 * off["apertures"][a]["fine_rms"]:
            ok = False
    line(ok, "r8", seed, ", ".join(worse))

# ----------------------------------------------------------------------------
# Partitions whose labels disagree
# ----------------------------------------------------------------------------

# Since release 1.3 the top's sticky STATUS.third_lane flags the cycles
# that the slicer's assertion reports. The run passes only where the host's
# read of STATUS after the skew shows the flag set.
for seed in seeds_of("r6_label"):
    run = read("r6_label", seed)
    if broken(run, "r6_label", seed):
        continue
    fired = len(re.findall(r"on-time lanes in one cycle", run["text"]))
    status = re.search(r"^REVIEW5 third_lane STATUS ([0-9a-fA-F]{4}) flag ([01]) read at cycle (\d+)$", run["text"], re.M)
    if status is None:
        line(False, "r6_label", seed, f"no read of STATUS.third_lane ({fired} assertion messages, exit {run['exit']})")
        continue
    flag = status.group(2) == "1"
    line(flag, "r6_label", seed, f"STATUS {status.group(1)} at cycle {status.group(3)}, third_lane "
                                 f"{'set' if flag else 'clear'}, {fired} assertion messages, exit {run['exit']}, "
                                 f"decision errors {run['bench_errors']}")

# ----------------------------------------------------------------------------
# Status flag of a third on-time lane (release 1.3)
# ----------------------------------------------------------------------------

# The slicer's assertion reports each cycle with a third on-time lane, which
# makes the simulator exit with an error. The run passes where the bench
# passes its own checks of the flag and of the lost lanes, some lanes were
# checked, and the assertion fired in exactly the cycles that the bench
# counted at the combiner.
for seed in seeds_of("third_lane"):
    run = read("third_lane", seed)
    if broken(run, "third_lane", seed):
        continue
    fired = len(re.findall(r"on-time lanes in one cycle", run["text"]))
    counted = re.search(r"^FIGURE third_lane_cycles (\d+)$", run["text"], re.M)
    lost = re.search(r"^FIGURE third_lane_lost_lanes (\d+)$", run["text"], re.M)
    bench_errors = re.findall(r"^ERROR(?!:).*$", run["text"], re.M)
    passed = re.search(r"^BENCH PASS$", run["text"], re.M) is not None
    cycles = int(counted.group(1)) if counted else -1
    lanes = int(lost.group(1)) if lost else -1
    ok = (passed and not bench_errors and cycles > 0 and lanes > 0 and fired == cycles
          and run["exit"] in (0, 1))
    detail = bench_errors[0][:120] if bench_errors else ("bench pass" if passed else "no bench verdict")
    line(ok, "third_lane", seed, f"{cycles} cycles with a third lane counted, {fired} assertion messages, "
                                 f"{lanes} lost lanes checked, {detail}, exit {run['exit']}")

# ----------------------------------------------------------------------------
# Skips after a join
# ----------------------------------------------------------------------------

# Each non-reference aperture leaves and joins again with skips forced in
# the 255 cycles after the join. Release 1.3 took it out of the sum in those
# cycles. Now every such cycle keeps it in the sum with the skipped lanes
# flagged erased, the port weight is never 0 while the weight in use is
# not, and the lanes that the rule would have taken out are decided
# without error.
for watched in (1, 2, 3):
    name = f"join_ap{watched}"
    for seed in seeds_of(name):
        run = read(name, seed)
        if broken(run, name, seed):
            continue
        figures = run["apertures"].get(watched)
        group = run["groups"].get("leave")
        if figures is None or group is None:
            line(False, name, seed, "no aperture figures")
            continue
        ok = (figures["would_leave"] > 0 and figures["kept"] == figures["would_leave"] and figures["out"] == 0
              and group["symbols"] > 0 and group["errors"] == 0)
        line(ok, name, seed, f"aperture {watched}: {figures['kept']} of {figures['would_leave']} cycles of the "
             f"window kept in the sum and erased, out of the sum {figures['out']:.4f}; "
             f"{group_text(group, 'leave')}")

# ----------------------------------------------------------------------------
# Normalized samples against the lane levels
# ----------------------------------------------------------------------------

# Every lane of the run against 110 c / P (2% and one LSB), or the weight-sum
# normalization where P is 0. The bad run holds the normalized bus at 0 for
# 50 cycles and must be caught.
for name in ("r7_levels", "r7_erased", "r7_levels_bad"):
    if not seeds_of(name) and (not ONLY or name in ONLY):
        line(False, name, 1, "no log")
    for seed in seeds_of(name):
        run = read(name, seed)
        if broken(run, name, seed):
            continue
        levels = run.get("levels")
        if levels is None:
            line(False, name, seed, "no level figures")
            continue
        text = (f"{levels['compared']} lanes compared, {levels['levelled']} with a level, {levels['misses']} misses, "
                f"worst {levels['worst']:.3f}%, mean {levels['mean']:.3f}%")
        if name == "r7_levels_bad":
            line(levels["misses"] > 0, name, seed, f"stuck normalized bus {'caught' if levels['misses'] else 'not caught'}, {text}")
        else:
            line(levels["misses"] == 0 and levels["levelled"] >= 10000, name, seed, text)

if judged == 0:
    failed += 1
    print(f"FAIL no run judged in {LOG_DIR}" + (f" among {' '.join(sorted(ONLY))}" if ONLY else ""))
sys.exit(1 if failed else 0)
