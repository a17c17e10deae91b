#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_race.py : reset assertion swept across the clock, with delays
# ------------------------------------------------------------------
#
#   python3 scripts/reset_race.py NETLIST... --top NAME [--spef FILE] [--part-spef FILE]
#                                 [--sdf FILE] [--step-ps N] [--work DIR] [--threads N]

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
CELL_LIB = Path(os.environ.get("CELL_LIB_SLOW", PLATFORM_DIR / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"))
SRAM_LIB_DIR = KIT / "sg13g2_sram" / "lib"
SRAM_CORNER = "slow_1p08V_125C"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SDF_SCRIPT = REPO / "scripts" / "reset_race_sdf.tcl"
WORK_ROOT = Path(os.environ.get("NETSIM_DIR", "build/own/netsim"))

BENCHES = {"hpd_part": REPO / "tb" / "reset_race_part_tb.sv",
           "hpd_top": REPO / "tb" / "reset_race_top_tb.sv"}
PART_INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Ideal nets of an unplaced netlist
FANOUT_LIMIT = 24
TREE_DELAY = 0.4
TREE_SLEW = 0.15

# Compiler notes that the kit's models always give. Icarus keeps no
# timing check, so setup and hold are not flagged, and a flop takes the
# value its D has at the clock edge.
KNOWN_NOTES = [re.compile(pattern) for pattern in (
    r"sorry: ifnone with an edge-sensitive path is not supported",
    r"warning: Timing checks are not supported",
    r"^\s*$",
)]

TRIAL = re.compile(r"^TRIAL (\w+) (-?\d+) (PASS|FAIL)\s*((?:\w+ -?\d+ ?)*)\s*(?:: (.*))?$")
RESULT = re.compile(r"^RESULT (PASS|FAIL) (\d+) trials, (\d+) failed, step (\d+) ps$")
FINISH = re.compile(r"^\S+\.sv:\d+: \$finish called at \d+ \(1ps\)$")
SDF_LINE = re.compile(r"^SDF (\S+)$")
REFERENCE = re.compile(r"^REFERENCE (\w+)((?: \w+ -?\d+)+)$")


class CheckError(Exception):
    pass


# The build folder is emptied on every run, so only one that this
# script made (with its marker file) is ever removed.
def fresh_folder(work):
    marker = work / ".netsim"
    if work.exists():
        if any(work.iterdir()) and not marker.is_file():
            raise CheckError(f"{work} is not empty and was not made by this script")
        shutil.rmtree(work)
    work.mkdir(parents=True)
    marker.touch()


def run(command, log, timeout, env=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    return result.returncode


def modules_of(path):
    return re.findall(r"^\s*module\s+(\S+?)\s*\(", path.read_text(), re.M)


def cells_of(paths):
    used = set()
    for path in paths:
        used.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", path.read_text(), re.M))
    return used - {"module", "input", "output", "inout", "wire", "assign", "reg"}


# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# Icarus splits an SDF instance name at every dot and bracket, escaped
# or not, so every instance of the simulated netlist gets a plain name.
def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_path(text):
    """Plain hierarchical name of an SDF instance or pin path."""
    parts = re.split(r"(?<!\\)/", text)
    return "/".join(plain(sdf_unescape(part)) for part in parts)


INSTANCE_LINE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+)(\s*\()", re.M)


def plain_netlist(source, target):
    text = source.read_text()
    modules = re.split(r"^(?=\s*module\s)", text, flags=re.M)
    out = []
    for module in modules:
        taken = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", module, re.M))

        def rename(match):
            name = plain(match.group(4))
            if name in taken:
                raise CheckError(f"instance {match.group(4)} in {source} has the plain name {name} twice")
            taken.add(name)
            return f"{match.group(1)}{match.group(2)}{match.group(3)}{name}{match.group(5)}"
        out.append(INSTANCE_LINE.sub(rename, module))
    target.write_text("".join(out))


# ------------------------------------------------------------------
# SDF for Icarus
# ------------------------------------------------------------------

TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)|\(\)")


def triples(text):
    return [None if match.group(0) == "()" else tuple(float(x) for x in match.groups())
            for match in TRIPLE.finditer(text)]


def larger(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return tuple(max(a, b) for a, b in zip(first, second))


def triple_text(value):
    return "()" if value is None else "(%.4f:%.4f:%.4f)" % value


def scope_of(path):
    """Instance that holds a pin path, and the scope that holds it."""
    parts = path.split("/")
    instance = "/".join(parts[:-1])
    return instance, "/".join(parts[:-2]) if len(parts) > 1 else None


def icarus_sdf(source, target, fold_wires=False):
    """The OpenSTA SDF in the form that Icarus reads.

    Conditional arcs become one arc with the largest delay, because the
    kit's models give unconditional paths. SRAM arcs are left out, since
    Icarus cannot match the vector paths of the kit's SRAM models. Icarus
    places an interconnect delay only between pins of one scope, so a wire
    into or out of a partition is added to the arcs of its driver (or of
    its load, when a port drives it). Delays of zero are left out.
    """
    text = source.read_text()
    head, *blocks = text.split("\n (CELL\n")
    head = "\n".join(line for line in head.splitlines()
                     if not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE)", line))
    counts = defaultdict(int)
    cells = {}
    wires = []
    srams = set()
    for block in blocks:
        cell_type = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        instance = sdf_path(re.search(r"\(INSTANCE\s*((?:\\.|[^)\\])*)\)", block).group(1))
        for match in re.finditer(r"\(INTERCONNECT (\S+) (\S+) ((?:\s*\([-\d.:]*\))+)\)", block):
            values = triples(match.group(3))
            if any(value and max(value) > 0.0 for value in values):
                prefix = instance + "/" if instance else ""
                wires.append((prefix + sdf_path(match.group(1)), prefix + sdf_path(match.group(2)), values))
        if cell_type.startswith("RM_IHPSG13"):
            counts["sram"] += 1
            srams.add(instance)
            continue
        arcs = {}
        for match in re.finditer(r"\(IOPATH (\S+) (\S+) ((?:\s*\([-\d.:]*\))+)\)", block):
            key = (match.group(1), re.sub(r"\[\d+\]$", "", match.group(2)))
            arcs[key] = [larger(a, b) for a, b in zip(arcs[key], triples(match.group(3)))] \
                if key in arcs else triples(match.group(3))
        if arcs:
            cells[instance] = (cell_type, arcs)

    # Wires across a scope boundary, or from a port or an SRAM pin, added
    # to the arcs of one cell. Icarus finds neither the flattened bus
    # names of the ports nor the SRAM models' vector pins, and the SRAMs
    # carry no delays here, so wires into SRAM pins are left out.
    kept = []
    added = {}
    for driver, load, values in wires:
        driver_instance, driver_scope = scope_of(driver)
        load_instance, load_scope = scope_of(load)
        if load_instance in srams:
            counts["sram_wires"] += 1
            continue
        ports = "/" not in driver or "/" not in load
        if driver_scope == load_scope and not ports and driver_instance not in srams and not fold_wires:
            kept.append((driver, load, values))
            continue
        load_pin = load.split("/")[-1]
        load_arcs = cells.get(load_instance, (None, {}))[1]
        if fold_wires and any(arc[0] == load_pin for arc in load_arcs):
            key = (load_instance, load_pin, None)
        elif "/" in driver and driver_instance in cells:
            key = (driver_instance, None, driver.split("/")[-1])
        else:
            key = (load_instance, load_pin, None)
        delay = max(max(value) for value in values if value)
        added[key] = max(added.get(key, 0.0), delay)
    for (instance, from_pin, to_pin), delay in added.items():
        arcs = cells.get(instance, (None, {}))[1]
        hits = [key for key in arcs if (from_pin is None or key[0] == from_pin) and (to_pin is None or key[1] == to_pin)]
        for key in hits:
            arcs[key] = [None if value is None else tuple(x + delay for x in value) for value in arcs[key]]
        counts["folded" if hits else "dropped"] += 1
        if not hits:
            counts["dropped_ps"] = max(counts["dropped_ps"], round(delay * 1000))

    out = [head]
    wire_lines = [f"    (INTERCONNECT {driver} {load} {' '.join(triple_text(value) for value in values)})"
                  for driver, load, values in kept]
    if wire_lines:
        design = re.search(r'\(DESIGN "([^"]*)"\)', head)
        out.append("\n".join([f'  (CELLTYPE "{design.group(1) if design else ""}")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
                             + wire_lines + ["   )", "  )", " )"]))
    for instance, (cell_type, arcs) in cells.items():
        lines = [f'  (CELLTYPE "{cell_type}")', f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE"]
        lines += [f"    (IOPATH {a} {b} {' '.join(triple_text(value) for value in values)})"
                  for (a, b), values in arcs.items()]
        lines += ["   )", "  )", " )"]
        out.append("\n".join(lines))
    counts["cells"] = len(cells)
    counts["interconnect"] = len(kept)
    target.write_text("\n (CELL\n".join(out) + "\n)\n")
    return counts


# ------------------------------------------------------------------
# Log
# ------------------------------------------------------------------

def read_log(path, problems):
    trials, results = [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        match = TRIAL.match(line)
        if match:
            fields = match.group(4).split()
            figures = dict(zip(fields[::2], (int(value) for value in fields[1::2])))
            trials.append((match.group(1), int(match.group(2)), match.group(3), figures,
                           (match.group(5) or "").strip()))
            continue
        match = RESULT.match(line)
        if match:
            results.append(match)
            continue
        if FINISH.match(line) or SDF_LINE.match(line) or REFERENCE.match(line):
            continue
        problems.append(f"{path.name}:{number}: {line}")
    return trials, results


def main():
    parser = argparse.ArgumentParser(description="Reset assertion swept across the receiving clock, with delays")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", required=True, choices=sorted(BENCHES))
    parser.add_argument("--spef", type=Path, help="parasitics of the top netlist")
    parser.add_argument("--part-spef", type=Path, help="parasitics of the partition netlist inside the top")
    parser.add_argument("--sdf", type=Path, help="ready SDF, in place of writing one")
    parser.add_argument("--step-ps", type=int, default=75, help="step of the assertion sweep")
    # Icarus annotates interconnect delays slowly: the routed top's 67 MB
    # SDF was not half read after 35 minutes. With this option every wire
    # is added to the arcs of its load pin, or of its driver where the load
    # pin starts no arc (a register's D), taking the largest of its loads.
    parser.add_argument("--fold-wires", action="store_true",
                        help="add every wire delay to a cell arc instead of an interconnect delay")
    parser.add_argument("--cases", default="all", help="comma list of bench cases, or all")
    parser.add_argument("--work", type=Path, help="build folder (default NETSIM_DIR/race_TOP)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()
    work = (args.work or WORK_ROOT / f"race_{args.top}").resolve()
    bench = BENCHES[args.top]
    level = "top" if args.top == "hpd_top" else "partition"

    # ------------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------------

    for tool in ("iverilog", "vvp", "sta", "yosys"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    given = args.netlists + [bench, CELL_MODELS, CELL_PRIMITIVES, CELL_LIB, SDF_SCRIPT]
    given += [path for path in (args.spef, args.part_spef, args.sdf) if path]
    for path in given:
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    if args.sdf and (args.spef or args.part_spef):
        raise CheckError("give either --sdf or parasitics, not both")
    if args.part_spef and args.top != "hpd_top":
        raise CheckError("--part-spef applies to hpd_top only")
    if bool(args.spef) != bool(args.part_spef) and args.top == "hpd_top":
        raise CheckError("hpd_top needs both --spef and --part-spef, or neither")
    if args.step_ps <= 0:
        raise CheckError("--step-ps must be positive")

    defined = {path: modules_of(path) for path in args.netlists}
    owners = {module.lstrip("\\"): path for path, names in defined.items() for module in names}
    if args.top not in owners:
        raise CheckError(f"no module {args.top} in {', '.join(map(str, args.netlists))}")
    if args.top == "hpd_top" and "hpd_part" not in owners:
        raise CheckError("hpd_top needs the partition netlist (module hpd_part) as well")

    fresh_folder(work)

    # ------------------------------------------------------------------
    # Flat netlists with plain instance names
    # ------------------------------------------------------------------

    # A synthesized netlist keeps its hierarchy, the routed one is flat.
    # Both are flattened to the same form, a module per level.
    levels = ["hpd_part", "hpd_top"] if args.top == "hpd_top" else ["hpd_part"]
    sram_libs = sorted(SRAM_LIB_DIR.glob(f"RM_IHPSG13_*_{SRAM_CORNER}.lib"))
    used = cells_of(args.netlists)
    sram_libs = [lib for lib in sram_libs if lib.name[:-len(f"_{SRAM_CORNER}.lib")] in used]
    flat = {}
    for module in levels:
        source = owners[module]
        target = work / f"{module}_flat.v"
        if len(defined[source]) == 1:
            shutil.copy(source, target)
        else:
            script = [f"read_liberty -lib {CELL_LIB}"] + [f"read_liberty -lib {lib}" for lib in sram_libs]
            if module == "hpd_top":
                script.append(f"read_verilog -lib {flat['hpd_part']}")
            script += [f"read_verilog {source}", f"hierarchy -top {module}", "flatten",
                       f"write_verilog -noattr -noexpr -nohex -nodec {target}"]
            (work / f"flatten_{module}.ys").write_text("\n".join(script) + "\n")
            if run(["yosys", "-q", "-s", str(work / f"flatten_{module}.ys")], work / f"flatten_{module}.log",
                   args.timeout) != 0 or not target.is_file():
                raise CheckError(f"yosys could not flatten {source} (log {work / f'flatten_{module}.log'})")
        flat[module] = target

    simulated = {}
    for module, path in flat.items():
        simulated[module] = work / f"{module}_sim.v"
        plain_netlist(path, simulated[module])

    # ------------------------------------------------------------------
    # SDF
    # ------------------------------------------------------------------

    if args.sdf:
        raw_sdf = args.sdf
        sdf_source = f"given {args.sdf}"
    else:
        raw_sdf = work / "sta.sdf"
        parts = PART_INSTANCES if args.top == "hpd_top" and args.part_spef else []
        env = dict(os.environ,
                   RACE_LIBS=" ".join(str(path) for path in [CELL_LIB] + sram_libs),
                   RACE_NETLISTS=" ".join(str(flat[module]) for module in levels),
                   RACE_TOP=args.top,
                   RACE_SPEF=str(args.spef or ""),
                   RACE_PART_SPEF=str(args.part_spef or ""),
                   RACE_PART_INSTANCES=" ".join(parts),
                   RACE_IDEAL="0" if args.spef else "1",
                   RACE_FANOUT_LIMIT=str(FANOUT_LIMIT),
                   RACE_TREE_DELAY=str(TREE_DELAY),
                   RACE_TREE_SLEW=str(TREE_SLEW),
                   RACE_SDF=str(raw_sdf))
        status = run(["sta", "-no_init", "-exit", str(SDF_SCRIPT)], work / "sta.log", args.timeout, env)
        sta_log = (work / "sta.log").read_text()
        if status != 0 or not raw_sdf.is_file() or "reset_race_sdf: wrote" not in sta_log:
            raise CheckError(f"sta exited with {status} without an SDF (log {work / 'sta.log'})")
        errors = [line for line in sta_log.splitlines() if re.match(r"(Error|Warning)", line)]
        if errors:
            raise CheckError(f"sta reported {len(errors)} problem(s), first: {errors[0]} (log {work / 'sta.log'})")
        if args.spef:
            sdf_source = f"sta, slow corner, parasitics {args.spef}" + (f" and {args.part_spef}" if args.part_spef else "")
        else:
            ideal = re.search(r"reset_race_sdf: ideal drivers (\d+)", sta_log)
            sdf_source = (f"sta, slow corner, no parasitics, {ideal.group(1) if ideal else '?'} clock gates and "
                          f"drivers of more than {FANOUT_LIMIT} loads taken as ideal")
    sdf = work / "race.sdf"
    counts = icarus_sdf(raw_sdf, sdf, args.fold_wires)
    if counts["cells"] == 0:
        raise CheckError(f"no cell delay in {raw_sdf}")

    # ------------------------------------------------------------------
    # Models
    # ------------------------------------------------------------------

    # The kit's cell models round delays to 10 ps; the sweep needs 1 ps
    models = work / "sg13g2_stdcell_1ps.v"
    text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", CELL_MODELS.read_text())
    if count == 0:
        raise CheckError(f"no timescale found in {CELL_MODELS}")
    models.write_text(text)
    kit_cells = set(re.findall(r"^module\s+(\w+)", text, re.M))
    netlist_modules = {name.lstrip("\\") for names in defined.values() for name in names}
    macros = sorted(used - netlist_modules - kit_cells)
    sources = [models, CELL_PRIMITIVES]
    for macro in macros:
        model = SRAM_MODELS / f"{macro}.v"
        if not model.is_file():
            raise CheckError(f"no model for cell {macro} (looked for {model})")
        sources.append(model)
    if any("_1P_" in macro for macro in macros):
        sources.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        sources.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    # ------------------------------------------------------------------
    # Compile
    # ------------------------------------------------------------------

    defines = []
    if args.top == "hpd_top":
        top_text = simulated["hpd_top"].read_text()
        template = re.search(r"^\s*RM_IHPSG13_1P_256x48_c2_bm_bist\s+(\w*u_tpl0\w*)\s*\(", top_text, re.M)
        if not template:
            raise CheckError(f"no template SRAM of shape 0 (u_tpl0) in {flat['hpd_top']}")
        defines.append(f"-DTEMPLATE0_ENABLE=u_dut.{template.group(1)}.A_MEN")

    program = work / "race.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", *defines, "-s", bench.stem, "-o", str(program)]
    if counts["interconnect"]:
        command.insert(3, "-ginterconnect")
    command += [str(bench)] + [str(simulated[module]) for module in levels] + [str(path) for path in sources]
    compile_start = time.time()
    status = run(command, work / "iverilog.log", args.timeout)
    messages = [line for line in (work / "iverilog.log").read_text().splitlines()
                if not any(note.search(line) for note in KNOWN_NOTES)]
    if status != 0 or not program.is_file() or messages:
        raise CheckError(f"iverilog exited with {status}, {len(messages)} unexpected line(s) "
                         f"(log {work / 'iverilog.log'}):\n  " + "\n  ".join(messages[:15]))
    compile_time = time.time() - compile_start

    # ------------------------------------------------------------------
    # Sweep, one simulator for each thread
    # ------------------------------------------------------------------

    # Each simulator reads the SDF once and takes every n-th offset
    case_arg = [] if args.cases == "all" else [f"+cases={args.cases}"]
    simulate_start = time.time()
    jobs = []
    for index in range(args.threads):
        log = work / f"vvp_{index}.log"
        handle = open(log, "w")
        process = subprocess.Popen(["vvp", "-n", str(program), f"+sdf={sdf}", f"+step_ps={args.step_ps}",
                                    f"+first={index}", f"+stride={args.threads}", *case_arg],
                                   stdout=handle, stderr=subprocess.STDOUT, cwd=work)
        jobs.append((process, handle, log))
    timed_out = []
    for process, handle, log in jobs:
        remaining = max(1, args.timeout - (time.time() - simulate_start))
        try:
            process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            timed_out.append(log.name)
        handle.close()
    simulate_time = time.time() - simulate_start

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    problems = []
    trials = []
    result_count = 0
    for process, handle, log in jobs:
        found, results = read_log(log, problems)
        trials += found
        result_count += len(results)
        if process.returncode != 0 and log.name not in timed_out:
            problems.append(f"{log.name}: vvp exited with {process.returncode}")
        if len(results) != 1:
            problems.append(f"{log.name}: {len(results)} result line(s)")
        elif int(results[0].group(2)) != len(found):
            problems.append(f"{log.name}: result counts {results[0].group(2)} trials, log has {len(found)}")
    for name in timed_out:
        problems.append(f"{name}: timed out after {args.timeout} s")

    timing = (f"{time.time() - started:.0f} s (iverilog {compile_time:.0f} s, "
              f"vvp {simulate_time:.0f} s on {args.threads} threads)")
    print(f"reset race of {args.top} ({level}): {', '.join(map(str, args.netlists))}")
    print(f"sdf           {sdf_source}")
    print(f"annotated     {counts['cells']} cells, {counts['interconnect']} interconnect delays, "
          f"{counts['sram']} SRAM macros without delays")
    print(f"wires         {counts['folded']} added to a cell arc (across a partition boundary, from a port or SRAM, or all with --fold-wires), "
          f"{counts['dropped']} without an arc to take them (largest {counts['dropped_ps']} ps), "
          f"{counts['sram_wires']} into SRAM pins left out")
    print(f"step_ps       {args.step_ps}")

    by_case = defaultdict(list)
    for case, offset, verdict, figures, detail in trials:
        by_case[case].append((offset, verdict, figures, detail))
    for case in sorted(by_case):
        rows = sorted(by_case[case])
        failed = [row for row in rows if row[1] == "FAIL"]
        print(f"case          {case} {len(rows)} offsets, {len(failed)} failed")
        for offset, verdict, figures, detail in failed:
            print(f"  fail        {case} {offset} ps : {detail}")
    for line in problems[:20]:
        print(f"  problem     {line}")

    failures = sum(1 for trial in trials if trial[2] == "FAIL")
    if problems or not trials:
        print(f"reset race FAIL: {len(problems)} problem(s) in the run, {len(trials)} trials, {timing}")
        return 1
    if failures:
        print(f"reset race FAIL: {failures} of {len(trials)} trials failed, {timing}")
        return 1
    print(f"reset race PASS: {len(trials)} trials in {len(by_case)} cases, {timing}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset race FAIL: {error}")
        sys.exit(1)
