#!/usr/bin/env python3
# ============================================================================
# clock_targets.py
# Clock and stall targets at every corner and mode
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "clock_targets.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/flow/6_final.odb")
parser.add_argument("--name", default="clock_targets")
parser.add_argument("--work", default="build/own_checks/clock_targets")
parser.add_argument("--sdc-dir", default="constraints")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="ss,tt,ff")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()


def session(mode, corner):
    work = Path(arguments.work) / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_MODE=mode,
                       CHECK_CORNER=corner, CHECK_SDC_DIR=arguments.sdc_dir)
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(SCRIPT)],
                                env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"RESULT {mode} {corner} error timed out after {arguments.timeout} s\n"
    log.write_text(output)
    lines = [line[len("RESULT "):] for line in output.splitlines() if line.startswith("RESULT ")]
    if f"{mode} {corner} done" not in lines:
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        lines.append(f"{mode} {corner} error the session ended early: {'; '.join(errors[:2]) or log}")
    return lines


misses = []
figures = []
if not Path(arguments.db).exists():
    misses.append(f"{arguments.db} is missing")
else:
    runs = [(mode, corner) for mode in arguments.modes.split(",") for corner in arguments.corners.split(",")]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: session(*run), runs))
    for lines in results:
        for line in lines:
            print(line)
            mode, corner, kind, text = (line.split(" ", 3) + [""])[:4]
            if kind in ("miss", "error"):
                misses.append(f"{mode}/{corner}: {text}")
            elif kind == "skew":
                worst = re.search(r"worst ([-0-9.]+) ps", text)
                figures.append(f"{mode}/{corner} port_skew={worst.group(1) if worst else '?'}ps")
            elif kind == "stall":
                slack = re.search(r"slack ([-0-9.]+) ps", text)
                figures.append(f"{mode}/{corner} stall_slack={slack.group(1) if slack else '?'}ps")
            elif kind == "parasitics" and mode == "func" and corner == "ss":
                figures.append(f"parasitics {text}")
            elif kind == "slew" and mode == "func" and corner == "ss":
                figures.append(text)

verdict = "FAIL" if misses else "PASS"
print(f"CHECK {arguments.name}: {verdict} " + "; ".join(misses + figures))
sys.exit(1 if misses else 0)
