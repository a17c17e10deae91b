#!/usr/bin/env python3
# ------------------------------------------------------------------
# gated_share.py : share of clk_core flops behind a clock gate
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_idle import KIT, Failure, netlist_from, read_liberty  # noqa: E402

BUILD = Path("build/own/gated")
CLOCK_PORT = "clk_core"
SHARE_MIN_PCT = 90.0
LIBERTY_CORNER = "typ_1p20V_25C"


def key(name, value):
    print(f"{name:32s} {value}", flush=True)


# ------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    tokens = [token for token in VERILOG_TOKEN.findall(Path(path).read_text())
              if not token.startswith("//") and not token.startswith("/*")]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: the netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}', found '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def range_of():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression():
        """Bits of a connection, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = identifier(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    def bits_of(name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        take("module")
        module = Module(identifier(take()))
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(identifier(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = range_of() if peek() == "[" else None
                while True:
                    name = identifier(take())
                    if width:
                        module.ranges[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                target = expression()
                take("=")
                source = expression()
                take(";")
                if len(target) != len(source):
                    raise Failure(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                master = identifier(word)
                name = identifier(take())
                take("(")
                connections = {}
                while peek() != ")":
                    token = take()
                    if token == ",":
                        continue
                    if token != ".":
                        raise Failure(f"{path}: only named connections are read ({master} {name})")
                    pin = identifier(take())
                    take("(")
                    connections[pin] = expression() if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((master, name, connections))
        take("endmodule")
        modules[module.name] = module
    return modules


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

class Cells:
    """Pin directions and roles of the kit's cells, from Liberty."""

    def __init__(self, paths):
        self.directions = {}
        self.clock_pin = {}
        self.gate_clock = {}
        self.through = {}
        for path in paths:
            for name, cell in read_liberty(path).items():
                pins = {pin.args[0]: pin for pin in cell.find("pin")}
                for bus in cell.find("bus"):
                    for pin in bus.find("pin"):
                        pins[pin.args[0]] = pin
                self.directions[name] = {pin: group.attrs.get("direction") for pin, group in pins.items()}
                flops = cell.find("ff")
                if flops:
                    clock = flops[0].attrs.get("clocked_on", "").strip()
                    if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                        raise Failure(f"{name}: clock '{clock}' is not a single pin")
                    self.clock_pin[name] = clock
                if "clock_gating_integrated_cell" in cell.attrs:
                    clocks = [pin for pin, group in pins.items() if group.attrs.get("clock_gate_clock_pin") == "true"]
                    if len(clocks) != 1:
                        raise Failure(f"{name}: clock gate pins not recognised")
                    self.gate_clock[name] = clocks[0]
                inputs = [pin for pin, direction in self.directions[name].items() if direction == "input"]
                outputs = [pin for pin, group in pins.items() if group.attrs.get("direction") == "output"]
                if len(inputs) == 1 and len(outputs) == 1:
                    function = pins[outputs[0]].attrs.get("function", "").replace(" ", "")
                    if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})"):
                        self.through[name] = inputs[0]


# ------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {name: self.module_drivers(module) for name, module in modules.items()}
        self.memo = {}

    def direction(self, master, pin):
        if master in self.modules:
            module = self.modules[master]
            return module.directions.get(re.sub(r"\[\d+\]$", "", pin))
        if master in self.cells.directions:
            return self.cells.directions[master].get(pin)
        raise Failure(f"no Liberty cell or netlist module {master}")

    def pin_bits(self, master, pin, width):
        if master in self.modules and pin in self.modules[master].ranges:
            high, low = self.modules[master].ranges[pin]
            step = -1 if high >= low else 1
            bits = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits = [pin]
        if len(bits) != width:
            raise Failure(f"{master}.{pin} has {len(bits)} bits but {width} connected")
        return bits

    def module_drivers(self, module):
        drivers = {}
        for name, direction in module.directions.items():
            if direction == "input":
                if name in module.ranges:
                    high, low = module.ranges[name]
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                for bit in bits:
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for index, (master, name, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                if self.direction(master, pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    if net in drivers and drivers[net][0] != "port":
                        raise Failure(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("cell", index, pin_bit)
        return drivers

    def trace(self, path, net):
        """Root and gating of a clock net: (root, gated).

        The path is a tuple of (module, instance) pairs from the top
        down to the module that holds the net.
        """
        memo_key = (path, net)
        if memo_key in self.memo:
            return self.memo[memo_key]
        module_name = path[-1][0]
        module = self.modules[module_name]
        driver = self.drivers[module_name].get(net)
        if driver is None:
            result = (f"undriven net {net}", False)
        elif driver[0] == "assign":
            result = self.trace(path, driver[1])
        elif driver[0] == "port":
            if len(path) == 1:
                result = (f"port {driver[1]}", False)
            else:
                parent = path[:-1]
                master, name, connections = self.modules[parent[-1][0]].instances[path[-1][1]]
                port = re.sub(r"\[\d+\]$", "", driver[1])
                bits = connections.get(port, [])
                mapping = dict(zip(self.pin_bits(master, port, len(bits)), bits))
                outer = mapping.get(driver[1])
                result = self.trace(parent, outer) if outer and not outer.startswith("1'b") else \
                    (f"unconnected port {name}/{driver[1]}", False)
        else:
            index, pin = driver[1], driver[2]
            master, name, connections = module.instances[index]
            if master in self.modules:
                result = self.trace(path + ((master, index),), pin)
            elif master in self.cells.gate_clock:
                upstream = connections.get(self.cells.gate_clock[master], [None])[0]
                root, _ = self.trace(path, upstream) if upstream else ("unconnected gate", False)
                result = (root, True)
            elif master in self.cells.through:
                upstream = connections.get(self.cells.through[master], [None])[0]
                result = self.trace(path, upstream) if upstream else (f"unconnected {name}", False)
            else:
                result = (f"cell {master} ({name})", False)
        self.memo[memo_key] = result
        return result

    def flops(self, path):
        """Every flop below a module instance, with its clock net and place."""
        module = self.modules[path[-1][0]]
        for index, (master, name, connections) in enumerate(module.instances):
            if master in self.modules:
                yield from self.flops(path + ((master, index),))
            elif master in self.cells.clock_pin:
                clock = connections.get(self.cells.clock_pin[master], [])
                yield path, name, clock[0] if clock else None


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="gated_share.py",
                                     description="Share of clk_core flops whose clock passes a clock gate.")
    parser.add_argument("designs", nargs="+", metavar="NETLIST_OR_ODB",
                        help="netlists (.v) or databases (.odb) of the top and of the partition it holds, "
                             "or of one level alone")
    parser.add_argument("--work", default=str(BUILD), help="build folder")
    args = parser.parse_args()

    try:
        modules = {}
        for number, design in enumerate(args.designs):
            netlist, _ = netlist_from(design, f"design{number}_{Path(design).stem}", Path(args.work))
            key("netlist", netlist)
            for name, module in read_netlist(netlist).items():
                if name in modules:
                    raise Failure(f"module {name} is defined twice")
                modules[name] = module

        libraries = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{LIBERTY_CORNER}.lib"]
        used = {master for module in modules.values() for master, _, _ in module.instances}
        for master in sorted(used):
            if master.startswith("RM_IHPSG13"):
                libraries.append(KIT / "sg13g2_sram" / "lib" / f"{master}_{LIBERTY_CORNER}.lib")
        for path in libraries:
            if not path.is_file():
                raise Failure(f"{path} does not exist")
        cells = Cells(libraries)
        unknown = sorted(master for master in used if master not in modules and master not in cells.directions)
        if unknown:
            raise Failure(f"cells with neither Liberty nor netlist: {', '.join(unknown)}")

        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise Failure(f"expected one top module, found {', '.join(tops) or 'none'}")
        top = tops[0]
        design = Design(modules, cells)
        if CLOCK_PORT not in modules[top].directions:
            raise Failure(f"{top} has no port {CLOCK_PORT}")
        key("top", top)

        levels = {}
        roots = {}
        ungated = {}
        for path, name, clock in design.flops(((top, None),)):
            level = top if len(path) == 1 else "/".join(
                modules[path[depth - 1][0]].instances[path[depth][1]][1] for depth in range(1, len(path)))
            counts = levels.setdefault(level, [0, 0, 0])
            root, gated = design.trace(path, clock) if clock else ("unconnected clock", False)
            roots[root] = roots.get(root, 0) + 1
            if root == f"port {CLOCK_PORT}":
                counts[0] += 1
                counts[1] += gated
                if not gated:
                    unit = f"{level}/{name.split('/')[0] if '/' in name else '(own)'}"
                    ungated[unit] = ungated.get(unit, 0) + 1
            if len(path) > 1:
                # the same flop seen from its own module's clock port
                local_root, local_gated = design.trace(path[-1:], clock) if clock else ("", False)
                if local_root == f"port {CLOCK_PORT}":
                    counts[2] += local_gated
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    for root, count in sorted(roots.items(), key=lambda item: -item[1]):
        key(f"flops_from {root}", count)
    unresolved = {root: count for root, count in roots.items() if not root.startswith("port ")}
    for unit, count in sorted(ungated.items()):
        key(f"ungated {unit}", count)

    failed = False
    total = [0, 0]
    for level in sorted(levels, key=lambda name: (name != top, name)):
        flops, gated, local = levels[level]
        total[0] += flops
        total[1] += gated
        if flops == 0:
            print(f"FAIL  {level} has no {CLOCK_PORT} flop")
            failed = True
            continue
        share = 100.0 * gated / flops
        key(f"{level}_clk_core_flops", flops)
        key(f"{level}_gated_flops", gated)
        key(f"{level}_gated_share_pct", f"{share:.1f}")
        if level != top:
            key(f"{level}_locally_gated_share_pct", f"{100.0 * local / flops:.1f}")
        print(f"INFO  {level}: {share:.1f}% of {CLOCK_PORT} flops gated")
    # The target holds for the design's clk_core flops, every partition
    # copy included; each level's share is reported beside it.
    if total[0] == 0:
        print(f"FAIL  no flop is clocked from {CLOCK_PORT}")
        return 1
    share = 100.0 * total[1] / total[0]
    key("all_clk_core_flops", total[0])
    key("all_gated_flops", total[1])
    key("all_gated_share_pct", f"{share:.1f}")
    if share < SHARE_MIN_PCT:
        print(f"FAIL  all levels: {share:.1f}% gated, under {SHARE_MIN_PCT:.0f}%")
        failed = True
    if unresolved:
        print(f"FAIL  {sum(unresolved.values())} flops with a clock that does not trace to a port")
        failed = True
    print("FAIL  gated share" if failed else "PASS  gated share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
