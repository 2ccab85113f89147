#!/usr/bin/env python3
# ============================================================================
# points.py : differing registers and ports from an equivalence report
# ============================================================================

import json
import sys

# Exit 0 is equivalent, 1 not equivalent and 2 no answer; the last comes
# with registers that have no partner, which is what a new register gives.
ANSWERED = {0, 1, 2}


def fail(message):
    sys.exit(f"points: {message}")


if len(sys.argv) != 3:
    fail("usage: points.py REPORT.json STATUS")

report_path, status = sys.argv[1], int(sys.argv[2])
if status not in ANSWERED:
    fail(f"the checker ended with {status}, see the log beside {report_path}")
try:
    with open(report_path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")

# One line a point: the candidate's name, then 'point', 'new' or 'open'.
# A register's point reads NAME:data.
lines = []
if status != 0:
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        fail(f"no diagnosis in {report_path}, so the changed points are unknown")
    for point in diagnosis.get("failing", []):
        lines.append(f"{point['candidate']} point")
    for register in diagnosis.get("unmatched", []):
        if register.get("design") == "candidate":
            lines.append(f"{register['register']} new")
    for point in diagnosis.get("open", []):
        name = point if isinstance(point, str) else point.get("candidate", point.get("golden", ""))
        lines.append(f"{name} open")
    if diagnosis.get("undecided", 0) > len(diagnosis.get("open", [])):
        fail(f"{diagnosis['undecided']} points undecided, but not all named")
    if not lines:
        fail(f"verdict {report.get('verdict')} without a point that differs")

print("\n".join(lines))
