#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_idle.py : idle against full-load standard-cell power
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BUILD = Path("build/own/power")
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

# Cells take the flow platform's Liberty, as sign-off and the flow do.
CELL_LIBERTY = PLATFORM_DIR / "lib"

IDLE_LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 90.0

# Liberty views of the kit by corner: standard cells, SRAMs
CORNERS = {
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Windows of the testbench: its run and the FIGURE lines that bound it. Idle
# power is taken over a receive interval of a sustained scan with RUN and
# ADAPT at 1, from the end of one firing's playback to the next strobe.
WINDOWS = {
    "workload": ("workload", "workload_start_ns", "workload_end_ns"),
    "receive": ("idle", "receive_start_ns", "receive_end_ns"),
}

BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 3600
POWER_TIMEOUT_S = 1800


class Failure(Exception):
    pass


def key(name, value):
    print(f"{name:32s} {value}", flush=True)


def run_logged(command, log, timeout, env=None, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}:\n"
                      + "\n".join(tail))
    return time.time() - start


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    stream = [token for token in LIBERTY_TOKEN.findall(text)
              if not (token[0].isspace() or token.startswith("/*") or token == "\\\n")]
    position = 0

    def plain(token):
        if token.startswith('"'):
            return re.sub(r"\\\n", " ", token[1:-1])
        return token

    def statement(parent):
        nonlocal position
        name = stream[position]
        mark = stream[position + 1]
        if mark == ":":
            # one value, its semicolon optional as in the kit's SRAM views
            parent.attrs[name] = plain(stream[position + 2])
            position += 3
            if stream[position] == ";":
                position += 1
            return
        if mark != "(":
            raise Failure(f"{path}: cannot parse the Liberty statement at '{name} {mark}'")
        position += 2
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(plain(stream[position]))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, args)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attrs.setdefault(name, args)

    root = Group("root", [])
    try:
        while position < len(stream):
            statement(root)
    except IndexError:
        raise Failure(f"{path}: the Liberty file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group, found {len(libraries)}")
    return {cell.args[0]: cell for cell in libraries[0].find("cell")}


# ------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()])")


def verilog_expression(text, names):
    """Liberty function to a Verilog expression over the given names."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the Liberty function '{text}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def operand():
        nonlocal index
        item = peek()
        if item is None:
            raise Failure(f"Liberty function '{text}' ends early")
        index += 1
        if item == "!":
            result = f"~{operand()}"
        elif item == "(":
            result = or_level()
            if peek() != ")":
                raise Failure(f"unbalanced Liberty function '{text}'")
            index += 1
        elif item in ("0", "1"):
            result = f"1'b{item}"
        elif re.match(r"[A-Za-z_]", item):
            if item not in names:
                raise Failure(f"Liberty function '{text}' names the unknown pin {item}")
            result = item
        else:
            raise Failure(f"unexpected '{item}' in the Liberty function '{text}'")
        while peek() == "'":
            index += 1
            result = f"~{result}"
        return f"({result})"

    def xor_level():
        nonlocal index
        result = operand()
        while peek() == "^":
            index += 1
            result = f"({result} ^ {operand()})"
        return result

    def and_level():
        nonlocal index
        result = xor_level()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                index += 1
            result = f"({result} & {xor_level()})"
        return result

    def or_level():
        nonlocal index
        result = and_level()
        while peek() in ("+", "|"):
            index += 1
            result = f"({result} | {and_level()})"
        return result

    result = or_level()
    if index != len(items):
        raise Failure(f"cannot read the Liberty function '{text}'")
    return result


def edge_of(text, names, what):
    """Sensitivity and condition of a single-pin Liberty expression."""
    # Inversion is written "!RESET_B" in one Liberty and "RESET_B'" in the other.
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", text)
    if not match or match.group(2) not in names or (match.group(1) and match.group(3)):
        raise Failure(f"{what} '{text}' is not a single pin")
    inverted = match.group(1) or match.group(3)
    pin = match.group(2)
    return ("negedge" if inverted else "posedge") + f" {pin}", f"{'~' if inverted else ''}{pin}"


def cell_model(name, cell):
    pins = [pin for pin in cell.find("pin") if pin.attrs.get("direction") in ("input", "output", "inout")]
    for bus in cell.find("bus"):
        raise Failure(f"{name}: bus pins are not modelled")
    inputs = [pin.args[0] for pin in pins if pin.attrs["direction"] == "input"]
    outputs = [pin for pin in pins if pin.attrs["direction"] != "input"]
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin.args[0]};" for pin in outputs]
    names = set(inputs)

    flops = cell.find("ff")
    latches = cell.find("latch")
    tables = cell.find("statetable")
    gating = cell.attrs.get("clock_gating_integrated_cell")
    if len(flops) + len(latches) + len(tables) > 1:
        raise Failure(f"{name}: more than one storage group")

    if flops or latches:
        group = (flops or latches)[0]
        state, state_inverse = group.args[0], group.args[1]
        names |= {state, state_inverse}
        lines.append(f"  reg {state}, {state_inverse};")
        clear = group.attrs.get("clear")
        preset = group.attrs.get("preset")
        edges = []
        branches = []
        both = {"L": "1'b0", "H": "1'b1"}
        if clear and preset:
            first = both.get(group.attrs.get("clear_preset_var1", "").strip('"'))
            second = both.get(group.attrs.get("clear_preset_var2", "").strip('"'))
            if first is None or second is None:
                raise Failure(f"{name}: clear and preset together are not modelled")
        if clear:
            edge, condition = edge_of(clear, names, f"{name} clear")
            edges.append(edge)
            clear_condition = condition
        if preset:
            edge, condition = edge_of(preset, names, f"{name} preset")
            edges.append(edge)
            preset_condition = condition
        if clear and preset:
            branches.append((f"{clear_condition} & {preset_condition}", first, second))
        if clear:
            branches.append((clear_condition, "1'b0", "1'b1"))
        if preset:
            branches.append((preset_condition, "1'b1", "1'b0"))
        if flops:
            clock_edge, _ = edge_of(group.attrs["clocked_on"], names, f"{name} clock")
            data = verilog_expression(group.attrs["next_state"], names)
            lines.append(f"  always @({' or '.join([clock_edge] + edges)})")
            assign = "<="
        else:
            enable = verilog_expression(group.attrs["enable"], names)
            data = verilog_expression(group.attrs["data_in"], names)
            branches.append((enable, data, f"~{data}"))
            lines.append("  always_latch")
            assign = "="
        words = "if"
        for condition, value, inverse in branches:
            lines.append(f"    {words} ({condition}) begin {state} {assign} {value};"
                         f" {state_inverse} {assign} {inverse}; end")
            words = "else if"
        if flops:
            lines.append(f"    {'else ' if branches else ''}begin {state} <= {data};"
                         f" {state_inverse} <= ~{data}; end")
    elif tables:
        # Only the kit's integrated clock gates carry a state table; the
        # latch is open while the clock is low.
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise Failure(f"{name}: state table without a known clock gating kind")
        table = tables[0]
        state = table.args[1].split()[0]
        clock = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_clock_pin") == "true"]
        enable = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_enable_pin") == "true"]
        test = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or len(enable) != 1 or len(test) > 1:
            raise Failure(f"{name}: clock gate pins not recognised")
        data = enable[0] if gating == "latch_posedge" else f"{enable[0]} | {test[0]}"
        names.add(state)
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (!{clock[0]}) {state} = {data};")
    elif gating:
        raise Failure(f"{name}: clock gate without a state table")

    for pin in outputs:
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            raise Failure(f"{name}: output {pin.args[0]} has no function")
        value = verilog_expression(function, names)
        if "three_state" in pin.attrs:
            value = f"{verilog_expression(pin.attrs['three_state'], names)} ? 1'bz : {value}"
        lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(",
                      re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def liberty_views(corner, macros):
    cell_view, sram_view = CORNERS[corner]
    views = [CELL_LIBERTY / f"sg13g2_stdcell_{cell_view}.lib"]
    views += [KIT / "sg13g2_sram" / "lib" / f"{macro}_{sram_view}.lib" for macro in sorted(macros)]
    for view in views:
        if not view.is_file():
            raise Failure(f"{view} does not exist")
    return views


def netlist_from(path, name, folder, parasitics=None):
    """A netlist as given, or written from a database by OpenROAD.

    With parasitics set, a placed database also yields placement-estimated
    parasitics in that file.
    """
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    if path.suffix == ".v":
        return path, 0.0
    if path.suffix != ".odb":
        raise Failure(f"{path} is neither a netlist (.v) nor a database (.odb)")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{name}.v"
    netlist.unlink(missing_ok=True)
    if parasitics:
        Path(parasitics).unlink(missing_ok=True)
    # every SRAM of the kit, since the database alone names the ones in use
    sram_view = CORNERS["typical"][1]
    macros = [lef.stem for lef in (KIT / "sg13g2_sram" / "lef").glob("*.lef")
              if (KIT / "sg13g2_sram" / "lib" / f"{lef.stem}_{sram_view}.lib").is_file()]
    environment = dict(os.environ, POWER_STEP="export", POWER_ODB=str(path), POWER_NETLIST=str(netlist),
                       POWER_SPEF_OUT=str(parasitics or ""),
                       POWER_LIBS=" ".join(str(view) for view in liberty_views("typical", macros)),
                       PLATFORM_DIR=str(PLATFORM_DIR))
    seconds = run_logged(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                          str(ROOT / "scripts" / "power_idle.tcl")],
                         folder / f"{name}_export.log", 900, env=environment)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise Failure(f"OpenROAD wrote no netlist from {path}")
    if parasitics and not Path(parasitics).is_file():
        raise Failure(f"OpenROAD wrote no parasitics from {path}")
    return netlist, seconds


def netlist_contents(path):
    text = Path(path).read_text()
    defined = set(re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M))
    used = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master not in KEYWORDS:
            used[master] = used.get(master, 0) + 1
    if not defined:
        raise Failure(f"{path} defines no module")
    return defined, used


# ------------------------------------------------------------------
# Gate-level testbench
# ------------------------------------------------------------------

# Bound into the testbench, which stays as written. The second pass of
# a run dumps the window and stops at its end, so the dump spans
# exactly the window that the first pass printed.
WINDOW_MODULE = """\
module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  string  file;
  longint from_ns;
  longint to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns))
        $fatal(1, "power window needs +power_from_ns and +power_to_ns");
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("POWER WINDOW %0d %0d", from_ns, to_ns);
      $finish;
    end
  end
endmodule

bind hpd_tb power_window u_power_window ();
"""

# The bench's own signals and the SRAM cores stay out of the dump,
# because both hold real variables, which the VCD reader of the timer
# cannot parse. The macro pins are traced in their wrappers.
TRACE_CONFIG = """\
`verilator_config
tracing_off -scope "hpd_tb.*"
tracing_on -scope "hpd_tb.dut*"
tracing_off -file "*_core_behavioral*"
"""


def sram_models(used):
    files = []
    for master in sorted(used):
        model = KIT / "sg13g2_sram" / "verilog" / f"{master}.v"
        if not model.is_file():
            raise Failure(f"no kit model for the macro {master}")
        files.append(model)
    if any("_1P_" in master for master in used):
        files.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in master for master in used):
        files.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return files


# The released top and an ECO of it differ in their bench
DESIGN_FILES = [ROOT / "designs" / "hpd_top.json"]


def design_file():
    return DESIGN_FILES[-1]


def build_bench(netlists, cells_file, macros, folder, threads):
    design = json.loads(design_file().read_text())
    bench = design["bench"]
    if bench["top"] != "hpd_tb":
        raise Failure(f"{design_file()} names the bench {bench['top']}, expected hpd_tb")
    bench_files = [ROOT / name for name in bench["files"]]
    for path in bench_files:
        if not path.is_file():
            raise Failure(f"bench file {path} does not exist")

    window = folder / "power_window.sv"
    window.write_text(WINDOW_MODULE)
    config = folder / "trace.vlt"
    config.write_text(TRACE_CONFIG)
    sources = [config, cells_file] + sram_models(macros) + list(netlists) + bench_files + [window]

    binary = folder / "obj" / "hpd_tb_gates"
    stamp = folder / "build.sha"
    signature = digest(sources, extra=f"threads {threads}")
    if binary.is_file() and stamp.is_file() and stamp.read_text() == signature:
        print(f"bench build unchanged, reusing {binary}")
        return binary, 0.0
    stamp.unlink(missing_ok=True)

    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--top-module", "hpd_tb",
               "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "-j", str(threads), "--build-jobs", str(threads),
               "--Mdir", str(folder / "obj"), "-o", binary.name]
    command += [str(path) for path in sources]
    seconds = run_logged(command, folder / "build.log", BUILD_TIMEOUT_S)
    if not binary.is_file():
        raise Failure(f"Verilator built no binary, see {folder / 'build.log'}")
    stamp.write_text(signature)
    return binary, seconds


def figures_of(log):
    figures = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"^FIGURE\s+(\w+)\s+(-?\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    return figures


def bench_verdict(log):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failed = [line for line in lines if line.startswith("BENCH FAIL") or "ERROR" in line]
    return passed and not failed, failed[:5]


def simulate(binary, name, period_ns, folder):
    """Both passes of one window's run: the check and the window, then the dump."""
    run, start_name, end_name = WINDOWS[name]
    plusargs = [f"+test={run}", f"+period_ns={period_ns:g}"]

    check_log = folder / f"{name}_check.log"
    check_seconds = run_logged([str(binary)] + plusargs, check_log, RUN_TIMEOUT_S)
    passed, errors = bench_verdict(check_log)
    figures = figures_of(check_log)
    if start_name not in figures or end_name not in figures:
        raise Failure(f"run {run} printed no FIGURE {start_name} and {end_name} for the {name} window, "
                      f"see {check_log}")
    window = (figures[start_name], figures[end_name])
    if window[1] <= window[0]:
        raise Failure(f"run {run} {name} window {window[0]} .. {window[1]} ns is empty")

    raw = folder / f"{name}_raw.vcd"
    vcd = folder / f"{name}.vcd"
    raw.unlink(missing_ok=True)
    vcd.unlink(missing_ok=True)
    dump_log = folder / f"{name}_dump.log"
    dump_seconds = run_logged([str(binary)] + plusargs + [f"+power_vcd={raw}", f"+power_from_ns={window[0]}",
                                                          f"+power_to_ns={window[1]}"],
                              dump_log, RUN_TIMEOUT_S)
    if f"POWER WINDOW {window[0]} {window[1]}" not in Path(dump_log).read_text(errors="replace"):
        raise Failure(f"run {run} did not reach the end of its {name} window in the dump pass, see {dump_log}")
    if not raw.is_file() or raw.stat().st_size == 0:
        raise Failure(f"run {run} wrote no VCD of its {name} window")
    finish_vcd(raw, vcd, window[1])
    return {"passed": passed, "errors": errors, "window": window, "vcd": vcd,
            "seconds": check_seconds + dump_seconds}


def finish_vcd(raw, vcd, end_ns):
    """Scope names in the timer's escaped form, and a last time stamp at the window end.

    Flattened instance names hold the hierarchy divider and bus brackets
    (u_demod/acc_reg[3]), which the simulator writes as they are. The
    timer finds such a pin only with those characters escaped.
    """
    scope = re.compile(r"^(\s*\$scope\s+module\s+)(\S+)(\s+\$end\s*)$")
    with open(raw, "r", errors="replace") as source, open(vcd, "w") as target:
        timescale = None
        for line in source:
            match = scope.match(line)
            if match and re.search(r"[/\[\]\\]", match.group(2)):
                line = match.group(1) + re.sub(r"([/\[\]\\])", r"\\\1", match.group(2)) + match.group(3)
            if line.lstrip().startswith("$var real"):
                raise Failure(f"{raw} holds a real variable, which the timer cannot read: {line.strip()}")
            target.write(line)
            found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", line)
            if found:
                timescale = found
            if line.startswith("$enddefinitions"):
                break
        else:
            raise Failure(f"{raw} has no $enddefinitions")
        if timescale is None:
            raise Failure(f"{raw} has no readable $timescale")
        tail = ""
        while True:
            block = source.read(1 << 24)
            if not block:
                break
            target.write(block)
            tail = (tail + block)[-65536:]
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    step_ns = int(timescale.group(1)) * units[timescale.group(2)]
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        raise Failure(f"{raw} ends without a time stamp")
    last = int(stamps[-1])
    end = int(round(end_ns / step_ns))
    if last > end:
        raise Failure(f"{raw} runs past the window end ({last} > {end})")
    if last < end:
        with open(vcd, "a") as target:
            target.write(f"#{end}\n")
    raw.unlink()


# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

def power_session(netlists, parasitics, macros, corner, vcd, log, threads):
    design = json.loads(design_file().read_text())
    clocks = []
    for clock in design["clocks"]:
        clocks += [clock["port"], f"{clock['period_ns']:g}"]
    lefs = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in sorted(macros)]
    for lef in lefs:
        if not lef.is_file():
            raise Failure(f"{lef} does not exist")
    environment = dict(os.environ, POWER_STEP="power",
                       POWER_LIBS=" ".join(str(view) for view in liberty_views(corner, macros)),
                       POWER_LEFS=" ".join(str(lef) for lef in lefs),
                       POWER_NETLISTS=" ".join(str(netlist) for netlist in netlists),
                       POWER_TOP="hpd_top", POWER_CLOCKS=" ".join(clocks),
                       POWER_SPEFS=" ".join(f"{path} {spef}" for path, spef in parasitics),
                       POWER_SCOPE="hpd_tb/dut", POWER_VCD=str(vcd))
    seconds = run_logged(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                          str(ROOT / "scripts" / "power_idle.tcl")], log, POWER_TIMEOUT_S, env=environment)
    return read_power_report(log), seconds


def read_power_report(log):
    text = Path(log).read_text(errors="replace")
    problems = re.findall(r"^.*\[ERROR [^\]]+\].*$", text, re.M)
    if problems:
        raise Failure(f"the power session reported: {problems[0].strip()}")

    # pins by activity origin, from report_activity_annotation
    match = re.search(r"^Annotated (\d+) pin activities\.\n((?:\w+\s+\d+\n)+)", text, re.M)
    if not match:
        raise Failure(f"no activity annotation in {log}")
    origins = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", match.group(2), re.M)}
    if "vcd" not in origins:
        raise Failure(f"no pin took its activity from the VCD ({log})")

    def groups(section):
        rows = {}
        for name, internal, switching, leakage, total in re.findall(
                r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section, re.M):
            rows[name] = [float(value) for value in (internal, switching, leakage, total)]
        if set(rows) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            raise Failure(f"cannot read the power groups in {log}")
        return rows

    parts = text.split("POWER total", 1)
    if len(parts) != 2 or "POWER macros" not in parts[1]:
        raise Failure(f"the power report in {log} is incomplete")
    total_section, macro_section = parts[1].split("POWER macros", 1)
    rows = groups(total_section)

    # one line per macro instance: internal switching leakage total name
    macros = {}
    for internal, switching, leakage, total, name in re.findall(
            r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S*RM_IHPSG13\S*|\S*u_macro\S*)\s*$", macro_section, re.M):
        macros[name] = float(total)
    count = int(re.match(r"\s*(\d+)", macro_section).group(1))
    if len(macros) != count:
        raise Failure(f"read {len(macros)} of {count} macro powers in {log}")
    return {"origins": origins, "rows": rows, "macros": macros}


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def spef_by_corner(pairs, level, corners, parser):
    given = {}
    for corner, spef in pairs:
        if corner not in corners:
            parser.error(f"--{level}-spef names the corner {corner}, which is not among --corners")
        if corner in given:
            parser.error(f"--{level}-spef names the corner {corner} twice")
        given[corner] = spef
    return given


def main():
    parser = argparse.ArgumentParser(prog="power_idle.py",
                                     description="Receive-interval (idle) against full-load standard-cell "
                                                 "power on the netlists of both levels, from gate-level runs "
                                                 "of the testbench.")
    parser.add_argument("--top", default="build/hpd_top/final.odb", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--part", default="build/hpd_part/final.odb",
                        help="partition netlist (.v) or database (.odb)")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "typical"],
                        help="corners to measure; every one must meet the limit, and slow must be among them")
    parser.add_argument("--top-spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"),
                        help="top parasitics at one corner; a placed database gives an estimate without any")
    parser.add_argument("--part-spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"),
                        help="partition parasitics at one corner, read for each of the four copies")
    parser.add_argument("--no-parasitics", action="store_true", help="pin loads only")
    parser.add_argument("--build", default=str(BUILD), help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default=str(design_file()), help="design description with the bench")
    args = parser.parse_args()
    DESIGN_FILES.append(Path(args.design).resolve())

    corners = list(dict.fromkeys(args.corners))
    given_spefs = {"top": spef_by_corner(args.top_spef, "top", corners, parser),
                   "part": spef_by_corner(args.part_spef, "part", corners, parser)}
    if args.no_parasitics and (args.top_spef or args.part_spef):
        parser.error("--no-parasitics excludes --top-spef and --part-spef")

    started = time.time()
    build = Path(args.build)
    threads = max(1, min(args.threads, 4))
    results = {}
    try:
        # --------------------------------------------------------------
        # Netlists and parasitics
        # --------------------------------------------------------------
        levels = {"top": args.top, "part": args.part}
        netlists = {}
        parasitics = {corner: {} for corner in corners}
        for level, design in levels.items():
            design = ROOT / design
            given = given_spefs[level]

            # A level's parasitics are either extracted at every corner
            # or estimated once from placement for all of them.
            if given and set(given) != set(corners):
                missing = ", ".join(corner for corner in corners if corner not in given)
                raise Failure(f"no {level} parasitics for the corner {missing}")
            for corner in given:
                given[corner] = ROOT / given[corner]
                if not given[corner].is_file():
                    raise Failure(f"{given[corner]} does not exist")
            estimate = None
            if design.suffix == ".odb" and not given and not args.no_parasitics:
                estimate = build / "netlist" / f"{level}_estimate.spef"
            netlists[level], _ = netlist_from(design, level, build / "netlist", estimate)
            key(f"{level}_design", design)
            key(f"{level}_netlist", netlists[level])
            for corner in corners:
                if not args.no_parasitics:
                    parasitics[corner][level] = given.get(corner) or estimate
                key(f"{level}_parasitics_{corner}", (f"{estimate} (placement estimate)" if estimate
                                                     else parasitics[corner].get(level) or "none, pin loads only"))

        used = {}
        for level in ("part", "top"):
            defined, masters = netlist_contents(netlists[level])
            expected = {"top": "hpd_top", "part": "hpd_part"}[level]
            if expected not in defined:
                raise Failure(f"{netlists[level]} does not define {expected}")
            for master, count in masters.items():
                used[master] = used.get(master, 0) + count
        macros = sorted(master for master in used if master.startswith("RM_IHPSG13"))
        standard = sorted(master for master in used if master not in macros and master != "hpd_part")

        # Every corner must describe every cell, and with the same
        # function, because one bench gives the activity of all corners.
        models = None
        for corner in corners:
            cell_view, sram_view = CORNERS[corner]
            cells = read_liberty(CELL_LIBERTY / f"sg13g2_stdcell_{cell_view}.lib")
            unknown = [master for master in standard if master not in cells]
            if unknown:
                raise Failure(f"cells with neither a {corner} Liberty view nor a netlist: {', '.join(unknown)}")
            corner_models = "".join(cell_model(master, cells[master]) for master in standard)
            if models is not None and corner_models != models:
                raise Failure(f"the {corner} Liberty view gives other cell functions than the {corners[0]} one")
            models = corner_models
            liberty_views(corner, macros)
            key(f"corner_{corner}", f"sg13g2_stdcell_{cell_view}.lib, SRAM {sram_view}")
        key("macros", " ".join(macros))

        # --------------------------------------------------------------
        # Gate-level bench
        # --------------------------------------------------------------
        simulation = build / "sim"
        simulation.mkdir(parents=True, exist_ok=True)
        cells_file = simulation / "cells.v"
        if not cells_file.is_file() or cells_file.read_text() != models:
            cells_file.write_text(models)
        binary, seconds = build_bench([netlists["part"], netlists["top"]], cells_file, macros, simulation, threads)
        key("bench_build_s", f"{seconds:.0f}")
        key("activity", "gate-level VCD of these netlists, Liberty cell models, kit SRAM models")

        # the bench runs at the first clock's period, as sign-off runs it
        design = json.loads(design_file().read_text())
        period_ns = float(design["clocks"][0]["period_ns"])
        bench_failed = []
        for name, (run, _, _) in WINDOWS.items():
            outcome = simulate(binary, name, period_ns, simulation)
            results[name] = outcome
            key(f"{name}_run", f"+test={run}")
            key(f"{name}_window_ns", f"{outcome['window'][0]} {outcome['window'][1]}")
            key(f"{name}_bench", "PASS" if outcome["passed"] else "FAIL")
            key(f"{name}_simulation_s", f"{outcome['seconds']:.0f}")
            if not outcome["passed"]:
                bench_failed.append(run)
                for line in outcome["errors"]:
                    print(f"      {line}")

        # --------------------------------------------------------------
        # Power of each window at each corner
        # --------------------------------------------------------------
        power = {}
        for corner in corners:
            spefs = []
            if parasitics[corner].get("top"):
                spefs.append(("-", parasitics[corner]["top"]))
            if parasitics[corner].get("part"):
                spefs += [(f"u_part{index}", parasitics[corner]["part"]) for index in range(4)]
            power[corner] = {}
            for name in WINDOWS:
                report, seconds = power_session([netlists["part"], netlists["top"]], spefs, macros, corner,
                                                results[name]["vcd"], build / f"power_{corner}_{name}.log", threads)
                power[corner][name] = report
                origins = report["origins"]
                pins = sum(origins.values())
                annotated = 100.0 * origins["vcd"] / pins
                rows = report["rows"]
                report["standard"] = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
                report["annotated"] = annotated
                label = f"{corner}_{name}"
                key(f"{label}_pins_annotated", f"{origins['vcd']} of {pins} ({annotated:.2f}%)")
                for group in ("Sequential", "Combinational", "Clock"):
                    key(f"{label}_{group.lower()}_mw", f"{1e3 * rows[group][3]:.4f}")
                key(f"{label}_stdcell_mw", f"{1e3 * report['standard']:.4f}")
                key(f"{label}_macro_mw", f"{1e3 * rows['Macro'][3]:.4f}")
                key(f"{label}_power_s", f"{seconds:.0f}")
            workload, receive = power[corner]["workload"]["macros"], power[corner]["receive"]["macros"]
            for name in sorted(workload):
                key(f"{corner}_macro_mw {name}", f"workload {1e3 * workload[name]:.4f}"
                                                 f"  receive {1e3 * receive.get(name, float('nan')):.4f}")
    except Failure as error:
        print(f"FAIL  {error}")
        key("run_time_s", f"{time.time() - started:.0f}")
        return 1

    # ------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------
    failed = False
    for corner in corners:
        workload, receive = power[corner]["workload"]["standard"], power[corner]["receive"]["standard"]
        if workload <= 0:
            print(f"FAIL  the workload window shows no standard-cell power at the {corner} corner")
            failed = True
            continue
        ratio = 100.0 * receive / workload
        key(f"idle_receive_ratio_pct_{corner}", f"{ratio:.2f}  ({1e3 * receive:.2f} mW in the receive interval "
                                                f"against {1e3 * workload:.2f} mW at full load)")
        if ratio > IDLE_LIMIT_PCT:
            print(f"FAIL  receive-interval standard-cell power is {ratio:.2f}% of full load at the {corner} "
                  f"corner, above {IDLE_LIMIT_PCT:g}%")
            failed = True
        for name in WINDOWS:
            if power[corner][name]["annotated"] < ANNOTATED_MIN_PCT:
                print(f"FAIL  the {name} VCD annotates {power[corner][name]['annotated']:.2f}% of the pins "
                      f"at the {corner} corner, under {ANNOTATED_MIN_PCT:g}%")
                failed = True
    key("idle_limit_pct", f"{IDLE_LIMIT_PCT:g}")

    # The specification's targets hold at the slow corner, so a run
    # without it cannot pass.
    if "slow" not in corners:
        print("FAIL  the slow corner was not measured")
        failed = True
    for run in bench_failed:
        print(f"FAIL  the bench run +test={run} fails on the netlists")
        failed = True
    key("run_time_s", f"{time.time() - started:.0f}")
    print("FAIL  idle power" if failed else "PASS  idle power")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
