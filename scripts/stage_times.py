#!/usr/bin/env python3
"""Stage times of a flow build, from the ORFS step logs in WORK/logs.

Usage: stage_times.py WORK

Each step log ends with "Elapsed time: [H:]MM:SS.ss[h:]min:sec."; the steps
are summed by stage. A log without that line (a step that is still running
or that stopped) is an error, so that a partial build never reads as done.
"""
import pathlib
import re
import sys

STAGES = [
    ("synthesis", "1_"),
    ("floorplan", "2_"),
    ("placement", "3_"),
    ("clock tree", "4_"),
    ("global route", "5_1_"),
    ("detailed route", "5_2_"),
    ("fill", "5_3_"),
    ("final", "6_"),
]
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def seconds(log):
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours, minutes, secs = match.groups()
            found = int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    if found is None:
        raise SystemExit(f"stage_times: {log} has no elapsed time; the step did not finish")
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    logs = pathlib.Path(sys.argv[1]) / "logs"
    if not logs.is_dir():
        raise SystemExit(f"stage_times: no {logs}")
    total = 0.0
    for name, prefix in STAGES:
        files = sorted(p for p in logs.glob(prefix + "*.log") if not p.name.endswith(".tmp.log"))
        if not files:
            print(f"{name:15s} -")
            continue
        stage = sum(seconds(p) for p in files)
        total += stage
        print(f"{name:15s} {stage / 60:7.1f} min  ({len(files)} steps)")
    print(f"{'total':15s} {total / 60:7.1f} min")


if __name__ == "__main__":
    main()
