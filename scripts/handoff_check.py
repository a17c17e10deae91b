#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check.py : top's Liberty views against its routed netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 1800

# A budget that the port-referenced SDC moves by more than this against
# the func SDC means that its rewriting is wrong, and the comparison void.
REWRITE_TOLERANCE_NS = 0.002

GROUPS = [
    ("fire",     "input",  r"fire\["),
    ("ahb_in",   "input",  r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)"),
    ("hresetn",  "input",  r"hresetn$"),
    ("mon_data", "input",  r"mon\d_data\["),
    ("scan_in",  "input",  r"scan_in\["),
    ("wave_out", "output", r"wave_out\["),
    ("ahb_out",  "output", r"(hrdata\[|hreadyout$|hresp$)"),
    ("scan_out", "output", r"scan_out\["),
]

# The chip times both test controls into the block in its shift mode, so
# every corner's view must hold their setup and hold arcs to clk_core.
CONTROLS = ("scan_en", "test_mode")
CONTROL_CLOCK = "clk_core"
CONTROL_CHECKS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
VIEW_CORNERS = ("slow", "typical", "fast")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Test control arcs of the views
# ------------------------------------------------------------------

def braced(text, start):
    """The text inside the brace group that opens at or after start"""
    opening = text.find("{", start)
    if opening < 0:
        raise CheckError("a Liberty group without its braces")
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("unbalanced braces")


def control_arcs(view):
    """Faults of the test controls' arcs in one Liberty view"""
    text = re.sub(r"/\*.*?\*/", "", view.read_text(), flags=re.DOTALL)
    cell = re.search(r'\bcell\s*\(\s*"?hpd_top"?\s*\)', text)
    if not cell:
        raise CheckError(f"no cell hpd_top in {view}")
    body = braced(text, cell.end())
    faults = []
    for control in CONTROLS:
        pin = re.search(rf'\bpin\s*\(\s*"?{control}"?\s*\)', body)
        if not pin:
            faults.append(f"{view.name}: no pin {control}")
            continue
        group = braced(body, pin.end())
        if not re.search(r"\bdirection\s*:\s*input\s*;", group):
            faults.append(f"{view.name}: {control} is not an input")
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)", group):
            arc = braced(group, timing.end())
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+?)"?\s*;', arc)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)\"?\s*;", arc)
            if related is None or kind is None:
                raise CheckError(f"{view.name}: an arc of {control} has no related_pin or timing_type")
            tables = all(re.search(rf"\b{table}\s*\(", arc) for table in ("rise_constraint", "fall_constraint"))
            arcs.append((related.group(1).strip(), kind.group(1), tables))
        for check, types in CONTROL_CHECKS.items():
            found = [tables for related, kind, tables in arcs if related == CONTROL_CLOCK and kind in types]
            if not found:
                faults.append(f"{view.name}: {control} has no {check} arc ({' or '.join(types)}) "
                              f"related to {CONTROL_CLOCK}")
            elif not all(found):
                faults.append(f"{view.name}: a {check} arc of {control} lacks its rise or fall constraint")
    return faults


def view_faults(views):
    """Faults of the test controls' arcs over every corner's view"""
    faults = []
    for corner in VIEW_CORNERS:
        view = views / f"hpd_top_{corner}.lib"
        if not view.exists() or view.stat().st_size == 0:
            raise CheckError(f"no view {view}")
        faults += control_arcs(view)
    return faults


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

def session(tool, name, settings, work, threads):
    """Runs flow/handoff_check.tcl and returns its parsed records"""
    out = work / f"{name}.tsv"
    log = work / f"{name}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_OUT=str(out), **settings)
    if tool == "sta":
        command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "flow/handoff_check.tcl"]
    else:
        command = ["openroad", "-no_init", "-threads", str(threads), "-exit", "flow/handoff_check.tcl"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: timed out after {TIMEOUT_S} s (see {log})")
    if status != 0:
        raise CheckError(f"{name}: exit status {status} (see {log})")
    if not out.exists():
        raise CheckError(f"{name}: wrote no {out.name} (see {log})")
    records = [line.split("\t") for line in out.read_text().splitlines()]
    if not records or records[-1] != ["end"]:
        raise CheckError(f"{name}: {out.name} is cut short (see {log})")
    return records


def figures(records):
    """{port: (direction, setup, hold)} and {port: (late, early)} of a session"""
    ports, outputs = {}, {}
    for record in records:
        if record[0] == "port":
            name, direction, setup, hold = record[1:5]
            ports[name] = (direction, number(setup), number(hold))
        elif record[0] == "output":
            outputs[record[1]] = (number(record[2]), number(record[3]))
    if not ports:
        raise CheckError("a session reported no ports")
    return ports, outputs


def number(text):
    return None if text == "none" else float(text)


# ------------------------------------------------------------------
# Port-referenced budgets
# ------------------------------------------------------------------

def statements(text):
    """The SDC's commands, continuation lines joined"""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.startswith("#")]


def rebudget(sdc_text, references):
    """Port-referenced SDC for the Liberty view and the derate lines apart

    A budget counted from a register's clock pin is counted from the clock
    port instead. The timer takes the late arrival at the reference pin for
    -max and the early one for -min, for input and output delays alike, so
    an input delay adds that arrival and an output delay gives it back.
    """
    budgets, derates = [], []
    for line in statements(sdc_text):
        command = line.split()[0]
        if command == "set_timing_derate":
            derates.append(line)
            continue
        if command == "current_design":
            continue
        found = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\] ", line)
        if command not in ("set_input_delay", "set_output_delay") or not found:
            budgets.append(line)
            continue
        pin = found.group(1)
        if pin not in references:
            raise CheckError(f"no clock arrival recorded for reference pin {pin}")
        early, late = references[pin]
        value = float(line.split()[1])
        rest = line.replace(found.group(0), "").split(None, 2)[2]
        sides = [side for side in ("-max", "-min") if f" {side} " in f" {rest} "]
        rest = re.sub(r"(^| )-(max|min)(?= |$)", " ", rest).strip()
        for side in sides or ["-max", "-min"]:
            arrival = late if side == "-max" else early
            shifted = value + arrival if command == "set_input_delay" else value - arrival
            budgets.append(f"{command} {shifted:.6f} {side} {rest}")
    return budgets, derates


def wrapper(netlist, path):
    """A module hpd_wrap with the top's ports and one hpd_top inside"""
    text = netlist.read_text()
    start = text.find("module hpd_top")
    if start < 0:
        raise CheckError(f"no module hpd_top in {netlist}")
    body = text[start:text.find("endmodule", start)]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.MULTILINE)
    if not declarations:
        raise CheckError(f"no port declarations of hpd_top in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module hpd_wrap ({', '.join(names)});"]
    lines += [f"  {kind} {width or ''}{name};" for kind, width, name in declarations]
    lines.append("  hpd_top u_hpd (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def group_rows(ports, outputs):
    """{group: {figure: value}}, the worst over the group's ports"""
    rows = {}
    for group, direction, pattern in GROUPS:
        members = [name for name, (side, _, _) in ports.items() if side == direction and re.match(pattern, name)]
        if not members:
            raise CheckError(f"no {direction} port in group {group}")
        setups = [ports[name][1] for name in members if ports[name][1] is not None]
        holds = [ports[name][2] for name in members if ports[name][2] is not None]
        rows[group] = {"setup slack": min(setups, default=None), "hold slack": min(holds, default=None)}
        late = [outputs[name][0] for name in members if name in outputs and outputs[name][0] is not None]
        early = [outputs[name][1] for name in members if name in outputs and outputs[name][1] is not None]
        if late or early:
            rows[group]["clock-to-output max"] = max(late, default=None)
            rows[group]["clock-to-output min"] = min(early, default=None)
    return rows


def signoff_outputs(timing_dir, corner):
    """Worst output setup and hold slack per group from the sign-off run's records"""
    files = sorted(timing_dir.glob(f"{corner}_*/sta.tsv"))
    if len(files) != 1:
        raise CheckError(f"expected one {corner}_*/sta.tsv under {timing_dir}, found {len(files)}")
    worst = {}
    for line in files[0].read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[3] != "1" or not fields[2].startswith("output"):
            continue
        for group, direction, pattern in GROUPS:
            if direction == "output" and re.match(pattern, fields[5]):
                key = (group, "setup slack" if fields[1] == "max" else "hold slack")
                worst[key] = min(worst.get(key, float("inf")), float(fields[4]))
    if not worst:
        raise CheckError(f"no output port slack in {files[0]}")
    return worst


def corner_check(corner, arguments, work):
    """Runs the three sessions of one corner and returns its report lines and faults"""
    spefs = sorted(arguments.parasitics.glob(f"{corner}_*.spef"))
    if len(spefs) != 1:
        raise CheckError(f"expected one {corner}_*.spef in {arguments.parasitics}, found {len(spefs)}")
    view = arguments.views / f"hpd_top_{corner}.lib"
    if not view.exists() or view.stat().st_size == 0:
        raise CheckError(f"no view {view}")
    common = {"STAGE_IN": str(arguments.stage_in), "SPEF": str(spefs[0]), "CORNERS": corner}

    # Routed netlist on the func constraints
    full_sdc = work / f"func_{corner}.sdc"
    records = session("openroad", f"full_{corner}", dict(common, CHECK_MODE="full", CHECK_SDC=str(full_sdc),
                      SDC="constraints/hpd_top_func.sdc"), work, arguments.threads)
    references = {record[1]: (float(record[3]), float(record[4])) for record in records if record[0] == "reference"}
    libraries = [record[1] for record in records if record[0] == "library" and "sg13g2_stdcell" in record[1]]
    if len(libraries) != 1:
        raise CheckError(f"full_{corner}: expected one standard-cell library, found {libraries}")
    full = figures(records)

    # The same netlist on the port-referenced budgets, which must agree
    budgets, derates = rebudget(full_sdc.read_text(), references)
    (work / f"budgets_{corner}.sdc").write_text("\n".join(budgets) + "\n")
    (work / f"budgets_derated_{corner}.sdc").write_text("\n".join(budgets + derates) + "\n")
    rewritten = figures(session("openroad", f"budgets_{corner}", dict(common, CHECK_MODE="budgets",
                        SDC=str(work / f"budgets_derated_{corner}.sdc")), work, arguments.threads))
    faults = []
    for name, (_, setup, hold) in full[0].items():
        for label, before, after in (("setup", setup, rewritten[0][name][1]), ("hold", hold, rewritten[0][name][2])):
            if (before is None) != (after is None) or (before is not None and abs(before - after) > REWRITE_TOLERANCE_NS):
                faults.append(f"{corner}: {name} {label} slack {before} on the func SDC, {after} on its rewrite")

    # Wrapper around the hand-off view, in sta
    # Wrapper around the hand-off view, in sta, as it stands and with the
    # func SDC's own derates, which write_timing_model leaves out
    settings = {"CHECK_MODE": "liberty", "CELL_LIB": libraries[0], "VIEW": str(view),
                "WRAPPER": str(work / "hpd_wrap.v"), "SDC": str(work / f"budgets_{corner}.sdc")}
    liberty = figures(session("sta", f"liberty_{corner}", settings, work, arguments.threads))
    overall = [line for line in derates if "get_lib_cells" not in line]
    if not overall:
        raise CheckError(f"full_{corner}: the func SDC sets no derate")
    (work / f"budgets_view_derated_{corner}.sdc").write_text("\n".join(budgets + overall) + "\n")
    derated = figures(session("sta", f"liberty_derated_{corner}",
                              dict(settings, SDC=str(work / f"budgets_view_derated_{corner}.sdc")), work, arguments.threads))

    signoff = signoff_outputs(arguments.signoff_timing, corner)
    rows = [group_rows(*full), group_rows(*liberty), group_rows(*derated)]
    lines = []
    for group, _, _ in GROUPS:
        for figure, value in rows[0][group].items():
            others = [row[group].get(figure) for row in rows[1:]]
            reference = signoff.get((group, figure))
            if value is None and others == [None, None]:
                lines.append(f"{corner:<5} {group:<9} {figure:<20} {'none':>8} {'none':>8} {'':>8} {'none':>8}")
                continue
            if value is None or None in others:
                faults.append(f"{corner}: {group} {figure} is {value} on the netlist and {others} on the view")
                continue
            lines.append(f"{corner:<5} {group:<9} {figure:<20} {value:8.3f} {others[0]:8.3f} {others[0] - value:+8.3f} "
                         f"{others[1]:8.3f} {others[1] - value:+8.3f} "
                         + (f"{reference:8.3f}" if reference is not None else ""))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of hpd_top_<corner>.lib and hpd_top.v")
    parser.add_argument("--stage-in", type=Path, help="routed database of the top")
    parser.add_argument("--parasitics", type=Path, help="folder of <corner>_*.spef")
    parser.add_argument("--signoff-timing", type=Path, help="sign-off timing folder of mode func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--arcs-only", action="store_true", help="check the test controls' arcs of the views alone")
    arguments = parser.parse_args()
    if not arguments.arcs_only:
        for flag in ("stage_in", "parasitics", "signoff_timing"):
            if getattr(arguments, flag) is None:
                parser.error(f"--{flag.replace('_', '-')} is required unless --arcs-only is given")

    arguments.work.mkdir(parents=True, exist_ok=True)
    report = arguments.work / "handoff_check.rpt"
    report.unlink(missing_ok=True)
    results = []
    try:
        arc_faults = view_faults(arguments.views)
        if not arguments.arcs_only:
            wrapper(arguments.views / "hpd_top.v", arguments.work / "hpd_wrap.v")
            with ThreadPoolExecutor(max_workers=len(arguments.corners)) as pool:
                results = list(pool.map(lambda corner: corner_check(corner, arguments, arguments.work),
                                        arguments.corners))
    except CheckError as error:
        print(f"handoff_check: FAIL {error}")
        return 1

    lines = [f"control arcs: {' and '.join(CONTROLS)} against {CONTROL_CLOCK} in the "
             f"{', '.join(VIEW_CORNERS)} views, {len(arc_faults)} faults"]
    if results:
        lines.append(f"{'corner':<5} {'group':<9} {'figure (ns)':<20} {'netlist':>8} {'liberty':>8} {'lib-net':>8} "
                     f"{'derated':>8} {'der-net':>8} {'signoff':>8}")
        lines += [line for corner_lines, _ in results for line in corner_lines]
    faults = arc_faults + [fault for _, corner_faults in results for fault in corner_faults]
    report.write_text("\n".join(lines + faults) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"handoff_check: {'FAIL' if faults else 'PASS'} ({report})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
