#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_doc.py : clock report document from the clock sessions
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORNERS = {"slow": "1.08 V, 125 C", "typical": "1.20 V, 25 C", "fast": "1.32 V, -40 C"}
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
GATES = ["u_rg_part0", "u_rg_part1", "u_rg_part2", "u_rg_part3", "u_rg_top"]
SCRIPTS = ["scripts/clock_report.tcl", "scripts/sta_design.tcl"]

# Each limit: its checks by name, and the figure behind them for every
# member of a session
MEMBERS = {
    "groups": {"hpd_top": ["top"] + PARTITIONS, "hpd_part": ["part"]},
    "gates": {"hpd_top": GATES, "hpd_part": []},
    "partitions": {"hpd_top": PARTITIONS, "hpd_part": []},
    "monitored": {"hpd_top": PARTITIONS, "hpd_part": ["part"]},
}
LIMITS = [
    ("clk_core insertion, port to any sink", r"core_insertion_", "core_insertion_max_ns_{}", "groups"),
    ("regional gate clock pin from the port", r"gate_u_rg_", "gate_in_ns_{}", "gates"),
    ("clk_core skew within a level", r"core_skew_(?!top_)", "core_skew_ns_{}", "groups"),
    ("clk_core skew, top to partition", r"core_skew_top_", "core_skew_ns_top_{}", "partitions"),
    ("clk_mon insertion", r"mon_insertion_", "mon_insertion_max_ns_{}", "monitored"),
    ("clk_mon skew", r"mon_skew_", "mon_skew_ns_{}", "monitored"),
]
LIMIT_DETAIL = re.compile(r"^(-?\d+\.\d+) <= (\d+(?:\.\d+)?)$")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

class Session:
    def __init__(self, level, corner, log):
        self.level = level
        self.corner = corner
        self.log = log
        self.values = {}
        self.inputs = []
        self.checks = {}
        self.read()

    def read(self):
        if not self.log.is_file():
            raise Failure(f"{self.log} does not exist; run sta_check.py clock for {self.level} at {self.corner}")
        text = self.log.read_text(errors="replace")
        suffix = f"_{self.corner}"
        results = []
        for line in text.splitlines():
            if line.startswith(f"clock_error{suffix} "):
                raise Failure(f"{self.log}: {line}")
            match = re.match(rf"^clock_check_(\S+){suffix} (PASS|FAIL) ?(.*)$", line)
            if match:
                self.checks[match.group(1)] = (match.group(2), match.group(3).strip())
                continue
            match = re.match(rf"^clock_result{suffix} (PASS|FAIL)$", line)
            if match:
                results.append(match.group(1))
                continue
            match = re.match(r"^clock_input_file (\S+)$", line)
            if match:
                self.inputs.append(match.group(1))
                continue
            match = re.match(r"^(clock_[a-z]\w*) (\S+)$", line)
            if match:
                name, value = match.groups()
                if name in self.values and self.values[name] != value:
                    raise Failure(f"{self.log} gives {name} twice")
                self.values[name] = value
        if len(results) != 1:
            raise Failure(f"{self.log} holds {len(results)} result lines, so the session did not finish")
        if self.values.get("clock_level") != self.level or self.values.get("clock_corner") != self.corner:
            raise Failure(f"{self.log} is not the {self.level} session at the {self.corner} corner")
        if not self.inputs:
            raise Failure(f"{self.log} names no input file")

        # Only a figure beyond its limit may fail; any other failed check
        # leaves the figures without a sound base.
        for name, (verdict, detail) in self.checks.items():
            if verdict == "FAIL" and not LIMIT_DETAIL.match(detail):
                raise Failure(f"{self.log}: check {name} failed ({detail})")

        # A log older than its inputs belongs to another run.
        written = self.log.stat().st_mtime
        for name in self.inputs + SCRIPTS:
            path = ROOT / name
            if not path.is_file():
                raise Failure(f"{self.log} names {name}, which does not exist")
            if path.stat().st_mtime > written:
                raise Failure(f"{name} is newer than {self.log}")

    def text(self, name):
        key = f"clock_{name}"
        if key not in self.values:
            raise Failure(f"{self.log} gives no {key}")
        value = self.values[key]
        if value == "none":
            raise Failure(f"{self.log} gives no figure for {key}")
        return value

    def number(self, name):
        return float(self.text(name))


# ------------------------------------------------------------------
# Document
# ------------------------------------------------------------------

def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(cells):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"

    lines = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        lines += [line(row), rule]
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=88, break_long_words=False, break_on_hyphens=False)


def heading(title, mark):
    return f"{title}\n{mark * len(title)}"


# Files of the kit and the flow platform by their variable, not their folder
def shown_name(name):
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        folder = os.environ.get(variable)
        if folder and name.startswith(folder.rstrip("/") + "/"):
            return f"${variable}{name[len(folder.rstrip('/')):]}"
    return name


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def document(run, sessions, corners):
    top = {corner: sessions["hpd_top", corner] for corner in corners}
    part = {corner: sessions["hpd_part", corner] for corner in corners}

    def across(table, pattern):
        return [table[corner].text(pattern) for corner in corners]

    def columns(*labels):
        return [f"{corner.capitalize()} {label}".strip() for corner in corners for label in labels]

    def interleaved(table, patterns):
        return [table[corner].text(pattern) for corner in corners for pattern in patterns]

    corner_list = " and ".join(f"the {corner} corner ({CORNERS[corner]})" for corner in corners)
    out = []

    # title and design
    title = "ITASCA-HPD clock report"
    out += [f".. generated by scripts/clock_doc.py from the sign-off netlists and parasitics of run {run}",
            ".. ------------------------------------------------------------------",
            ".. clock_report.rst : clk_core and clk_mon arrival and skew",
            ".. ------------------------------------------------------------------",
            "", "=" * len(title), title, "=" * len(title), ""]
    out += [heading("1. Design", "="), ""]
    out += [
        "``clk_core`` enters ``hpd_top`` at its north-centre port, which drives the regional gates "
        "``u_rg_part0`` to ``u_rg_part3`` and ``u_rg_top`` directly. Each partition gate drives a trunk "
        "to the ``clk_core`` pin of its partition, and the top gate and the ungated branch clock the "
        "top's registers. ``clk_mon0`` to ``clk_mon3`` enter the top beside partition p and run only "
        f"inside it. This report gives the clock arrivals of run {run} at {corner_list}.",
        "",
        "The figures come from OpenSTA on the sign-off netlists and extracted parasitics of both levels, "
        "with the partition netlist and its parasitics under each of the four instances at the top, the "
        "functional constraints and 5% OCV derates. Each corner is timed in a session of its own. Clocks are propagated, and every time is "
        "the arrival less the time of the clock edge at the port, in ns. Early figures take the early "
        "derate and late figures the late one. The mean is that of each sink's midpoint between its "
        "early and late arrival, as the port budgets of the constraints take it. Skew is the spread of "
        "the late arrivals at the flops of a group, and insertion counts the SRAM clock pins too.",
        "",
        "The inputs of the sessions, Liberty views included, are listed below with the first 16 digits "
        "of their SHA-256 digests.",
        "",
    ]
    files = sorted({name for session in sessions.values() for name in session.inputs}, key=shown_name)
    out += [grid(["File", "SHA-256"], [[f"``{shown_name(name)}``", digest(ROOT / name)] for name in files]), ""]

    # port boundary
    out += [heading("2. Clock port boundary", "="), ""]
    out += [
        "The chip clock generator is balanced against the mean register arrival behind the ``clk_core`` "
        "port of ``hpd_top``, and the top's trunks against that behind the ``clk_core`` pin of "
        "``hpd_part``. The mean, earliest and latest arrival at the registers and SRAM clock pins "
        "behind each boundary are given below.",
        "",
    ]
    boundary = [
        ("``hpd_top`` clk_core port", "every register, partitions included", top, "all"),
        ("``hpd_top`` clk_core port", "top registers only", top, "top"),
        ("``hpd_part`` clk_core pin", "partition registers", part, "part"),
    ]
    rows = []
    for port, scope, table, name in boundary:
        rows.append([port, scope, table[corners[0]].text(f"boundary_sinks_{name}")]
                    + interleaved(table, [f"boundary_mean_ns_{name}", f"boundary_early_ns_{name}",
                                          f"boundary_late_ns_{name}"]))
    out += [grid(["Boundary", "Sinks", "Count"] + columns("mean", "earliest", "latest"), rows), ""]

    # regional gates
    out += [heading("3. Regional gates", "="), ""]
    out += ["The arrival of ``clk_core`` from the port at the clock input (CLK) and the gated output (GCLK) "
            "of each regional gate is given below.", ""]
    rows = []
    for gate in GATES:
        for corner in corners:
            session = top[corner]
            rows.append([f"``{gate}``", corner, session.text(f"gate_in_min_ns_{gate}"),
                         session.text(f"gate_in_ns_{gate}"), session.text(f"gate_out_min_ns_{gate}"),
                         session.text(f"gate_out_ns_{gate}")])
    out += [grid(["Gate", "Corner", "CLK early", "CLK late", "GCLK early", "GCLK late"], rows), ""]

    # insertion
    out += [heading("4. clk_core insertion", "="), ""]
    out += [heading("4.1 From the top port", "-"), ""]
    out += ["The insertion from the ``clk_core`` port of ``hpd_top`` to each group of sinks is given "
            "below. A partition's ``clk_core`` pin is taken at the inputs of the clock cells on its side "
            "of the net, beside the pin, because a hierarchical pin has no arrival of its own.", ""]
    header = ["Sink group", "Count"] + columns("early", "mean", "late")

    def sink_rows(table, group, label):
        return [
            [f"{label} registers", table[corners[0]].text(f"core_sinks_{group}")]
            + interleaved(table, [f"core_flop_early_ns_{group}", f"core_flop_mean_ns_{group}",
                                  f"core_flop_late_ns_{group}"]),
            [f"{label} SRAM clock pins", table[corners[0]].text(f"core_srams_{group}")]
            + interleaved(table, [f"core_sram_early_ns_{group}", f"core_sram_mean_ns_{group}",
                                  f"core_sram_late_ns_{group}"]),
        ]

    rows = sink_rows(top, "top", "top")
    for partition in PARTITIONS:
        pin = [f"``{partition}`` clk_core pin", ""]
        for corner in corners:
            pin += [top[corner].text(f"core_pin_early_ns_{partition}"), "",
                    top[corner].text(f"core_pin_late_ns_{partition}")]
        rows.append(pin)
        rows += sink_rows(top, partition, f"``{partition}``")
    out += [grid(header, rows), ""]

    out += [heading("4.2 From the partition pin", "-"), ""]
    out += ["The insertion inside ``hpd_part``, from its own ``clk_core`` pin, is given below. It is the "
            "same for every copy.", ""]
    out += [grid(header, sink_rows(part, "part", "partition")), ""]

    # skew
    out += [heading("5. clk_core skew", "="), ""]
    out += ["The skew within each level and from the top's registers to each partition's is given below. "
            "A partition's skew to the top is the larger late-arrival difference between any of its flops "
            "and any top flop, either way round.", ""]
    rows = [["top registers", "within the level"] + across(top, "core_skew_ns_top")]
    rows += [[f"``{partition}`` registers", "within the level"] + across(top, f"core_skew_ns_{partition}")
             for partition in PARTITIONS]
    rows += [["``hpd_part`` alone, from its pin", "within the level"] + across(part, "core_skew_ns_part")]
    rows += [[f"top to ``{partition}``", "between the levels"] + across(top, f"core_skew_ns_top_{partition}")
             for partition in PARTITIONS]
    out += [grid(["Flops", "Skew"] + columns(""), rows), ""]

    # monitor clocks
    out += [heading("6. clk_mon insertion and skew", "="), ""]
    out += ["The insertion and skew of each monitor clock, from its port at the top and from the "
            "partition's own ``clk_mon`` pin, are given below. The counts are flops and leave out the "
            "capture SRAM's port A clock, which the insertion includes.", ""]
    rows = []
    for partition in PARTITIONS:
        clock = top[corners[0]].text(f"mon_clock_{partition}")
        rows.append([f"``{clock}`` in ``{partition}``", top[corners[0]].text(f"mon_sinks_{partition}")]
                    + interleaved(top, [f"mon_insertion_min_ns_{partition}", f"mon_insertion_max_ns_{partition}",
                                        f"mon_skew_ns_{partition}"]))
    rows.append(["``clk_mon`` in ``hpd_part`` alone", part[corners[0]].text("mon_sinks_part")]
                + interleaved(part, ["mon_insertion_min_ns_part", "mon_insertion_max_ns_part", "mon_skew_ns_part"]))
    out += [grid(["Clock", "Flops"] + columns("early", "late", "skew"), rows), ""]

    # limits
    out += [heading("7. Limits", "="), ""]
    judged = "slow"
    out += [f"The specification's limits hold at the {judged} corner, where the clock script checks them. "
            "Each limit is given below with the worst figure of both sessions at each corner.", ""]
    rows = []
    misses = []
    for quantity, pattern, figure, members in LIMITS:
        limits = set()
        verdict = "met"
        for level, names in MEMBERS[members].items():
            session = sessions[level, judged]
            found = {name: outcome for name, outcome in session.checks.items() if re.match(pattern, name)}
            if len(found) != len(names):
                raise Failure(f"{session.log} holds {len(found)} checks of {quantity}, expected {len(names)}")
            for name, (result, detail) in found.items():
                match = LIMIT_DETAIL.match(detail)
                if not match:
                    raise Failure(f"{session.log}: check {name} reads '{detail}'")
                limits.add(match.group(2))
                if result == "FAIL":
                    verdict = "missed"
                    misses.append([level, name, match.group(1), match.group(2)])
        if len(limits) != 1:
            raise Failure(f"the checks of {quantity} name the limits {sorted(limits)}")
        worst = []
        for corner in corners:
            figures = [sessions[level, corner].text(figure.format(member))
                       for level, names in MEMBERS[members].items() for member in names]
            worst.append(max(figures, key=float))
        rows.append([quantity, limits.pop()] + worst + [verdict])
    out += [grid(["Quantity", "Limit"] + columns("worst") + [f"At {judged}"], rows), ""]
    if misses:
        out += [f"The figures beyond their limits at the {judged} corner are listed below.", ""]
        out += [grid(["Session", "Check", "Figure", "Limit"], [[f"``{level}``", f"``{name}``", figure, limit]
                                                              for level, name, figure, limit in misses]), ""]
    else:
        out += [f"Every figure is within its limit at the {judged} corner.", ""]
    # prose is every item that ends a sentence
    return "\n".join(paragraph(item) if item.endswith(".") and not item.startswith((".", "+", "|")) else item
                     for item in out)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="clock_doc.py",
                                     description="Writes the clock report document from the logs of "
                                                 "sta_check.py clock at several corners.")
    parser.add_argument("--sta", required=True, help="folder of the clock session logs (STA_DIR)")
    parser.add_argument("--run", required=True, help="run that made the netlists and parasitics, e.g. 35")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--out", default="doc/clock_report.rst")
    args = parser.parse_args()

    if "slow" not in args.corners:
        parser.error("the slow corner, at which the limits are judged, must be among --corners")
    if not re.fullmatch(r"\w[\w.-]*", args.run):
        parser.error(f"--run {args.run!r} is not a run name")
    corners = list(dict.fromkeys(args.corners))
    folder = Path(args.sta)
    try:
        sessions = {(level, corner): Session(level, corner, folder / f"clock_{level}_{corner}.log")
                    for level in ("hpd_part", "hpd_top") for corner in corners}
        for level in ("hpd_part", "hpd_top"):
            designs = {tuple(name for name in sessions[level, corner].inputs if name.endswith((".v", ".sdc")))
                       for corner in corners}
            if len(designs) != 1:
                raise Failure(f"the {level} sessions read different netlists or constraints")
        text = document(args.run, sessions, corners)
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    out = Path(args.out)
    out.write_text(text)
    print(f"wrote {out} from run {args.run}, corners {' '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
