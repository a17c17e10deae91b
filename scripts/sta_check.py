#!/usr/bin/env python3
# ------------------------------------------------------------------
# sta_check.py : clock, flat timing and scan control sessions
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STA_DIR = Path(os.environ.get("STA_DIR", "build/own/sta"))

TIMEOUT_S = 1800
THREADS = 4


def sessions(arguments):
    """(name, script, environment) of every sta session asked for"""
    if arguments.check == "clock":
        return [(f"clock_{level}_{corner}", "scripts/clock_report.tcl", {"LEVEL": level, "CORNER": corner})
                for level in arguments.levels for corner in arguments.corners]
    if arguments.check == "controls":
        return [(f"controls_{corner}", "scripts/scan_controls.tcl", {"CORNER": corner})
                for corner in arguments.corners]
    return [(f"flat_{mode}_{corner}", "scripts/flat_timing.tcl", {"MODE": mode, "CORNER": corner})
            for mode in arguments.modes for corner in arguments.corners]


def run(name, script, settings, threads, timeout):
    """Runs one session and returns (name, verdict, seconds, log)"""
    log = STA_DIR / f"{name}.log"
    env = dict(os.environ, STA_DIR=str(STA_DIR), **settings)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env=env, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return name, f"FAIL timed out after {timeout} s", time.time() - start, log
    seconds = time.time() - start

    # The script's own verdict must be there and agree with its exit status.
    text = log.read_text(errors="replace")
    results = re.findall(r"^\S+_result(?:_\S+)? (PASS|FAIL)$", text, re.MULTILINE)
    if status < 0:
        return name, f"FAIL sta died on signal {-status}", seconds, log
    if len(results) != 1:
        return name, f"FAIL {len(results)} result lines, expected one", seconds, log
    if (results[0] == "PASS") != (status == 0):
        return name, f"FAIL result {results[0]} with exit status {status}", seconds, log
    return name, results[0], seconds, log


def main():
    parser = argparse.ArgumentParser(description="Clock report, flat timing and scan controls in sta")
    commands = parser.add_subparsers(dest="check", required=True)
    clock = commands.add_parser("clock", help="clock insertion and skew against the targets")
    clock.add_argument("levels", nargs="*", default=["hpd_part", "hpd_top"])
    clock.add_argument("--corners", nargs="+", default=["slow"], choices=["slow", "typical", "fast"],
                       help="one session each; the limits are judged at the slow corner")
    flat = commands.add_parser("flat", help="top timing with the partition netlists")
    flat.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    flat.add_argument("--corners", nargs="+", default=["slow", "fast"],
                      choices=["slow", "typical", "fast"])
    controls = commands.add_parser("controls", help="scan_en and test_mode arrival, flat, without case analysis")
    controls.add_argument("--corners", nargs="+", default=["slow", "fast"],
                          choices=["slow", "typical", "fast"])
    for command in (clock, flat, controls):
        command.add_argument("--threads", type=int, default=THREADS)
        command.add_argument("--timeout", type=int, default=TIMEOUT_S)
    arguments = parser.parse_args()
    if arguments.check == "clock" and not set(arguments.levels) <= {"hpd_part", "hpd_top"}:
        parser.error("levels are hpd_part and hpd_top")

    STA_DIR.mkdir(parents=True, exist_ok=True)
    runs = sessions(arguments)

    # Sessions run side by side, sharing the thread budget.
    workers = max(1, min(len(runs), arguments.threads))
    threads = max(1, arguments.threads // workers)
    with ThreadPoolExecutor(max_workers=workers) as pool:
        outcomes = list(pool.map(lambda item: run(*item, threads, arguments.timeout), runs))

    failed = 0
    for name, verdict, seconds, log in outcomes:
        print(f"==== {name} ({seconds:.0f} s, {log})")
        for line in log.read_text(errors="replace").splitlines():
            print(line)
    print()
    for name, verdict, seconds, log in outcomes:
        print(f"{name + '_session':32s} {verdict} {seconds:.0f} s")
        failed += verdict != "PASS"
    print(f"{arguments.check + '_sessions_failed':32s} {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
