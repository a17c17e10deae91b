#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_strict.py : strict antenna deck on a top GDS
# ------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DECK_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"

RULE_LIMIT = 200.0
TOLERATED = 220.0
TIMEOUT_S = 3600
THREADS = 4

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Cumulative ratio that each category's items carry
RATIO_OF = {}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = ratio
    RATIO_OF[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = ratio
    RATIO_OF[f"Ant.f_{via}"] = ratio
CATEGORIES = ["Ant.a", "Ant.c", *RATIO_OF, "Ant.g", "Ant.h", "Ant.i"]


class Failure(Exception):
    pass


def key(name, value):
    print(f"{name:32s} {value}", flush=True)


# ------------------------------------------------------------------
# Strict deck
# ------------------------------------------------------------------

# Each net's ratio on a layer counts as 0 once a diode is joined up to
# that layer, and the deck's own diode flag is forced to 0. The kit's
# deck clears a net as soon as any layer reaches a diode, which passes
# a gate whose driver only a higher metal joins.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(path):
    source = DECK_DIR / "antenna.drc"
    if not source.is_file():
        raise Failure(f"missing {source}")
    text = source.read_text()

    # The deck is copied out of the kit, so it must find its helpers there.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'", text)
    if count != 1:
        raise Failure(f"{source}: {count} script_dir lines, expected one")

    # A kit update that moves any of these lines would leave the kit's
    # own rule in place, so every edit must match exactly once.
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise Failure(f"{source}: '{old}' found {count} times, expected once")
        text = text.replace(old, new)

    path.write_text(text)


# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

def run_deck(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    key("command", " ".join(command))
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"klayout timed out after {timeout} s")
    seconds = time.time() - start
    key("run_seconds", f"{seconds:.0f}")

    text = Path(log).read_text(errors="replace")
    for line in text.splitlines()[-15:]:
        print(f"  {line}")
    if status != 0:
        raise Failure(f"klayout exited with status {status}")
    problems = [line for line in text.splitlines() if re.search(r"\bERROR\b|Error:|error:", line)]
    if problems:
        raise Failure(f"klayout reported: {problems[0]}")
    if "Executing rule Ant.i" not in text:
        raise Failure("the deck stopped before its last rule")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def read_report(path, top):
    if not path.is_file():
        raise Failure(f"missing report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path}: {error}")
    if root.tag != "report-database":
        raise Failure(f"{path}: not a report database")

    top_cell = (root.findtext("top-cell") or "").strip()
    if top_cell != top:
        raise Failure(f"{path}: top cell '{top_cell}', expected '{top}'")

    listing = root.find("categories")
    if listing is None:
        raise Failure(f"{path}: no category list")
    categories = [(element.findtext("name") or "").strip("' ") for element in listing.findall("category")]
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise Failure(f"{path}: no category {', '.join(missing)}")
    unknown = [name for name in categories if name not in CATEGORIES]
    if unknown:
        raise Failure(f"{path}: unknown category {', '.join(unknown)}")

    items = []
    for element in root.iter("item"):
        category = (element.findtext("category") or "").strip("' ")
        if category not in CATEGORIES:
            raise Failure(f"{path}: item in unknown category '{category}'")
        cell = (element.findtext("cell") or "").strip()
        values = {}
        place = None
        for value in element.iter("value"):
            text = (value.text or "").strip()
            number = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+)", text)
            shape = re.match(r"(?:polygon|box|edge|edge-pair): \(([-0-9.]+),([-0-9.]+)", text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif shape:
                place = place or (float(shape.group(1)), float(shape.group(2)))
            else:
                raise Failure(f"{path}: unparsed value '{text}' in {category}")
        if place is None:
            raise Failure(f"{path}: item of {category} in {cell} without a shape")
        ratio = values.get(RATIO_OF.get(category, ""))
        items.append((category, cell, place, ratio))
    return items


def judge(items):
    """(listed, failed): items that pass within the tolerance, and those that fail"""
    listed = []
    failed = []
    for category, cell, place, ratio in items:
        # Only the cumulative metal rules, whose limit is 200, get the
        # tolerance. Every other rule's item fails as it stands.
        if category.startswith("Ant.b_") and ratio is not None and ratio <= TOLERATED:
            listed.append((category, cell, place, ratio))
        else:
            failed.append((category, cell, place, ratio))
    return listed, failed


def print_items(title, rows):
    print()
    print(title)
    print(f"  {'category':18s} {'cell':20s} {'x (um)':>10s} {'y (um)':>10s} {'ratio':>8s}")
    for category, cell, (x, y), ratio in sorted(rows, key=lambda row: -(row[3] or 1e9))[:40]:
        shown = "-" if ratio is None else f"{ratio:.1f}"
        print(f"  {category:18s} {cell:20s} {x:10.2f} {y:10.2f} {shown:>8s}")
    if len(rows) > 40:
        print(f"  ... {len(rows) - 40} more")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Kit antenna deck in its strict form")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    deck = work / "antenna_strict.drc"
    report = work / "antenna_strict.lyrdb"
    log = work / "antenna_strict.log"

    try:
        gds = arguments.gds.resolve()
        if not gds.is_file():
            raise Failure(f"missing {arguments.gds}")
        work.mkdir(parents=True, exist_ok=True)
        for stale in (report, log):
            stale.unlink(missing_ok=True)
        key("gds", gds)
        key("top", arguments.top)

        write_deck(deck)
        key("deck", deck)

        run_deck(deck, gds, arguments.top, report, log, arguments.threads, arguments.timeout)
        items = read_report(report, arguments.top)
    except Failure as error:
        key("antenna_error", error)
        key("antenna_result", "FAIL")
        return 1

    listed, failed = judge(items)
    worst = max((ratio for _, _, _, ratio in items if ratio is not None), default=0.0)
    key("report", report)
    key("antenna_items", len(items))
    key("antenna_worst_ratio", f"{worst:.1f}")
    key("antenna_items_tolerated", len(listed))
    key("antenna_items_failed", len(failed))
    if listed:
        print_items(f"Items over the rule's {RULE_LIMIT:.0f} and within {TOLERATED:.0f}:", listed)
    if failed:
        print_items("Items that fail:", failed)
    print()
    passed = not failed
    detail = f"{len(failed)} items over {TOLERATED:.0f} or outside the metal ratio rules"
    key("antenna_check_items", f"{'PASS' if passed else 'FAIL'} {detail}")
    key("antenna_result", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
