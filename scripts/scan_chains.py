#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

SCAN_IN_PINS = ("SI", "SCD", "TI")
SCAN_ENABLE_PINS = ("SE", "SCE", "TE")
SCAN_OUT_PORT = "scan_out"


class NetlistError(Exception):
    pass


# LIBERTY

class BooleanExpression:
    token_pattern = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = []
        for name, constant, symbol in self.token_pattern.findall(text.strip()):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.names = {value for kind, value in self.tokens if kind == "name"}

    def evaluate(self, values):
        self.position = 0
        self.values = values
        result = self._or()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read Liberty function near token {self.position}")
        return result

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def _or(self):
        value = self._xor()
        while self._peek() in (("op", "+"), ("op", "|")):
            self.position += 1
            value = self._xor() | value
        return value

    def _xor(self):
        value = self._and()
        while self._peek() == ("op", "^"):
            self.position += 1
            value ^= self._and()
        return value

    def _and(self):
        value = self._unary()
        while True:
            kind, text = self._peek()
            if (kind, text) in (("op", "*"), ("op", "&")):
                self.position += 1
                value &= self._unary()
            elif kind in ("name", "const") or (kind, text) in (("op", "("), ("op", "!")):
                value &= self._unary()
            else:
                return value

    def _unary(self):
        kind, text = self._peek()
        if (kind, text) == ("op", "!"):
            self.position += 1
            value = 1 - self._unary()
        elif (kind, text) == ("op", "("):
            self.position += 1
            value = self._or()
            if self._peek() != ("op", ")"):
                raise NetlistError("unbalanced parenthesis in a Liberty function")
            self.position += 1
        elif kind == "name":
            self.position += 1
            value = self.values[text]
        elif kind == "const":
            self.position += 1
            value = text
        else:
            raise NetlistError(f"unexpected '{text}' in a Liberty function")
        while self._peek() == ("op", "'"):
            self.position += 1
            value = 1 - value
        return value


def read_liberty(paths, wanted):
    line = re.compile(r"^[ \t]*(cell|pin|bus|ff|direction|function|next_state|clocked_on)"
                      r"[ \t]*[:(][ \t]*([^\n]*)$", re.M)
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in line.finditer(text):
            key, rest = match.group(1), match.group(2).strip()
            value = rest.rstrip(";").strip().strip('"')
            if key == "cell":
                name = re.match(r'"?([\w$]+)"?', rest).group(1)
                cell = {"pins": {}, "functions": {}, "ff": None} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = re.match(r'"?([\w$\[\]]+)"?', rest).group(1) if key == "pin" else None
            elif key == "ff":
                states = re.match(r'"?(\w+)"?\s*,\s*"?(\w+)"?', rest)
                cell["ff"] = {"state": states.group(1), "inverse": states.group(2)}
                pin = None
            elif key == "direction" and pin:
                cell["pins"][pin] = value
            elif key == "function" and pin:
                cell["functions"][pin] = BooleanExpression(value)
            elif key in ("next_state", "clocked_on") and cell["ff"] is not None:
                cell["ff"][key] = value
    return cells


# Buffers and inverters carry a chain, scan flip-flops make it, and every
# other cell ends it.
def classify_cells(library):
    kinds = {}
    for name, cell in library.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["ff"] is None and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
            function = cell["functions"][outputs[0]]
            if function.names == {inputs[0]}:
                truth = [function.evaluate({inputs[0]: v}) for v in (0, 1)]
                if truth == [0, 1]:
                    kinds[name] = ("buffer", inputs[0], outputs[0], 0)
                elif truth == [1, 0]:
                    kinds[name] = ("buffer", inputs[0], outputs[0], 1)
            continue
        flop = cell["ff"]
        scan_in = next((pin for pin in SCAN_IN_PINS if pin in inputs), None)
        scan_enable = next((pin for pin in SCAN_ENABLE_PINS if pin in inputs), None)
        if flop is None or scan_in is None or scan_enable is None or "next_state" not in flop:
            continue
        next_state = BooleanExpression(flop["next_state"])
        # The stored value for each scan input value must not depend on the
        # other data inputs while the scan enable is high.
        captured = []
        for value in (0, 1):
            seen = set()
            for others in (0, 1):
                pins = {pin: others for pin in inputs}
                pins[scan_enable] = 1
                pins[scan_in] = value
                seen.add(next_state.evaluate(pins))
            if len(seen) != 1:
                break
            captured.append(seen.pop())
        if len(captured) != 2 or captured[0] == captured[1]:
            continue
        polarities = {}
        for pin in outputs:
            if pin not in cell["functions"]:
                continue
            function = cell["functions"][pin]
            shifted = []
            for value in (0, 1):
                state = captured[value]
                shifted.append(function.evaluate({flop["state"]: state, flop["inverse"]: 1 - state}))
            if shifted == [0, 1]:
                polarities[pin] = 0
            elif shifted == [1, 0]:
                polarities[pin] = 1
        kinds[name] = ("flop", scan_in, polarities, 0)
    return kinds


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, symbol in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # direction, msb and lsb of each port
        self.port_order = []
        self.wires = {}        # msb and lsb of each bus wire
        self.instances = {}    # cell and pin bits of each instance
        self.assigns = []      # target and source bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = list(tokenize(Path(path).read_text()))
        position = 0
        while position < len(tokens):
            if tokens[position] == ("name", "module"):
                position = parse_module(tokens, position + 1, modules)
            else:
                position += 1
    return modules


# Bits come most significant first.
def parse_bits(tokens, position, module):
    kind, text = tokens[position]
    if (kind, text) == ("symbol", "{"):
        bits = []
        position += 1
        while tokens[position] != ("symbol", "}"):
            if tokens[position] == ("symbol", ","):
                position += 1
                continue
            part, position = parse_bits(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if kind == "number":
        width, _, digits = text.partition("'")
        return [f"const:{text}"] * int(width or 1), position + 1
    if kind != "name":
        raise NetlistError(f"module {module.name}: unexpected '{text}' in a connection")
    name = text
    position += 1
    if position < len(tokens) and tokens[position] == ("symbol", "["):
        high = int(tokens[position + 1][1])
        if tokens[position + 2] == ("symbol", ":"):
            low = int(tokens[position + 3][1])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    if name in module.ports and module.ports[name][1] is not None:
        _, msb, lsb = module.ports[name]
    elif name in module.wires:
        msb, lsb = module.wires[name]
    else:
        msb = None
    if msb is not None:
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
    return [name], position


def parse_module(tokens, position, modules):
    module = Module(tokens[position][1])
    modules[module.name] = module
    position += 1
    depth = 0
    while True:
        if tokens[position] == ("symbol", "("):
            depth += 1
        elif tokens[position] == ("symbol", ")"):
            depth -= 1
        elif tokens[position] == ("symbol", ";") and depth == 0:
            break
        position += 1
    position += 1
    while tokens[position] != ("name", "endmodule"):
        kind, text = tokens[position]
        if text in ("input", "output", "inout"):
            direction = text
            position += 1
            msb = lsb = None
            if tokens[position] == ("symbol", "["):
                msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                position += 5
            while tokens[position] != ("symbol", ";"):
                if tokens[position][0] == "name":
                    module.ports[tokens[position][1]] = (direction, msb, lsb)
                    module.port_order.append(tokens[position][1])
                position += 1
            position += 1
        elif text in ("wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            msb = lsb = None
            if tokens[position] == ("symbol", "["):
                msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                position += 5
            while tokens[position] != ("symbol", ";"):
                if tokens[position][0] == "name" and msb is not None:
                    module.wires[tokens[position][1]] = (msb, lsb)
                position += 1
            position += 1
        elif text == "assign":
            target, position = parse_bits(tokens, position + 1, module)
            position += 1
            source, position = parse_bits(tokens, position, module)
            if len(target) != len(source):
                raise NetlistError(f"module {module.name}: assign of unequal widths")
            module.assigns.extend(zip(target, source))
            position += 1
        elif kind == "name":
            cell = text
            position += 1
            if tokens[position] == ("symbol", "#"):
                raise NetlistError(f"module {module.name}: parameters on instance of {cell}")
            instance = tokens[position][1]
            position += 2
            pins = {}
            while tokens[position] != ("symbol", ")"):
                if tokens[position] == ("symbol", "."):
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position] == ("symbol", ")"):
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_bits(tokens, position, module)
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances[instance] = (cell, pins)
        else:
            position += 1
    return position + 1


# TRACING

class Tracer:
    def __init__(self, modules, kinds):
        self.modules = modules
        self.kinds = kinds
        self.loads = {}
        self.through = {}
        self.flop_counts = {}

    def module_loads(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for instance, (cell, pins) in module.instances.items():
            kind = self.kinds.get(cell)
            if kind and kind[0] == "buffer":
                for bit in pins.get(kind[1], []):
                    loads.setdefault(bit, []).append(("buffer", instance, kind))
            elif kind and kind[0] == "flop":
                for bit in pins.get(kind[1], []):
                    loads.setdefault(bit, []).append(("flop", instance, kind))
            elif cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if child.ports.get(pin, ("",))[0] != "input":
                        continue
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append(("module", instance, (pin, port_bit(child, pin, index))))
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("assign", target, None))
        self.loads[module.name] = loads
        return loads

    def count_flops(self, module_name):
        if module_name not in self.flop_counts:
            module = self.modules[module_name]
            total = 0
            for cell, _ in module.instances.values():
                if self.kinds.get(cell, ("",))[0] == "flop":
                    total += 1
                elif cell in self.modules:
                    total += self.count_flops(cell)
            self.flop_counts[module_name] = total
        return self.flop_counts[module_name]

    def endpoints(self, module, net, inversion):
        found = []
        pending = [(net, inversion)]
        visited = set()
        while pending:
            bit, parity = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            name = bit.split("[")[0]
            if name == SCAN_OUT_PORT and module.ports.get(name, ("",))[0] == "output":
                found.append(("port", bit, parity))
            for kind, target, detail in self.module_loads(module).get(bit, []):
                if kind == "buffer":
                    _, _, output_pin, inverts = detail
                    for out_bit in module.instances[target][1].get(output_pin, []):
                        pending.append((out_bit, parity ^ inverts))
                elif kind == "assign":
                    pending.append((target, parity))
                elif kind == "flop":
                    found.append(("flop", target, parity))
                elif kind == "module":
                    child = self.modules[module.instances[target][0]]
                    result = self.trace_port(child, detail[1])
                    if result is not None:
                        found.append(("module", target, parity, detail, result))
        return found

    # A chain through an instance of a module of the netlists, such as a
    # slice in the top, is traced inside it once.
    def trace_port(self, module, start):
        key = (module.name, start)
        if key in self.through:
            return self.through[key]
        self.through[key] = None
        steps = self.endpoints(module, start, 0)
        if not steps:
            return None
        result = self.follow(module, start, steps)
        self.through[key] = result
        return result

    def follow(self, module, start, steps):
        flops = 0
        names = []
        seen = set()
        where = start
        while True:
            if len(steps) == 0:
                raise NetlistError(f"{module.name}: chain from {start} is broken after {where}: "
                                   "it reaches no scan input and no output port")
            if len(steps) > 1:
                described = ", ".join(step[1] for step in steps[:4])
                raise NetlistError(f"{module.name}: chain from {start} forks after {where} into {described}")
            step = steps[0]
            if step[0] == "port":
                return (step[1], flops, step[2], names)
            if step[0] == "flop":
                instance = step[1]
                if instance in seen:
                    raise NetlistError(f"{module.name}: chain from {start} loops at {instance}")
                seen.add(instance)
                cell, pins = module.instances[instance]
                _, _, polarities, _ = self.kinds[cell]
                driven = [(pin, bit) for pin, inverts in polarities.items() for bit in pins.get(pin, [])]
                flops += 1
                names.append(instance)
                where = instance
                steps = []
                for pin, bit in driven:
                    steps.extend(self.endpoints(module, bit, step[2] ^ polarities[pin]))
                continue
            _, instance, parity, (pin, child_port), (child_out, child_flops, child_inversion, _) = step
            flops += child_flops
            names.append(f"{instance} ({child_flops} flops)")
            where = f"{instance}/{child_out}"
            child = self.modules[module.instances[instance][0]]
            out_name = child_out.split("[")[0]
            out_bits = module.instances[instance][1].get(out_name, [])
            out_index = port_index(child, child_out)
            if out_index is None or out_index >= len(out_bits):
                raise NetlistError(f"{module.name}: {instance}/{child_out} is not connected")
            steps = self.endpoints(module, out_bits[out_index], parity ^ child_inversion)


def port_bit(module, pin, index):
    direction, msb, lsb = module.ports[pin]
    if msb is None:
        return pin
    bit = msb - index if msb >= lsb else msb + index
    return f"{pin}[{bit}]"


def port_index(module, bit):
    name, _, rest = bit.partition("[")
    direction, msb, lsb = module.ports.get(name, (None, None, None))
    if direction is None:
        return None
    if msb is None:
        return 0
    number = int(rest.rstrip("]"))
    return msb - number if msb >= lsb else number - msb


# TESTBENCH INPUTS

def write_package(path, chains):
    lengths = ", ".join(str(flops) for flops, _ in chains)
    inversions = ", ".join(str(inversion) for _, inversion in chains)
    path.write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{inversions}}};\n"
        "endpackage\n")


def write_wrapper(path, module, clocks, held_high):
    lines = [
        "module scan_dut",
        "  import scan_chains_pkg::*;",
        "(",
        "  input  logic              clk,",
        "  input  logic [CHAINS-1:0] scan_in,",
        "  output logic [CHAINS-1:0] scan_out",
        ");",
        "",
        f"  {module.name} u_design (",
    ]
    connections = []
    for name in module.port_order:
        direction = module.ports[name][0]
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif direction == "output":
            connections.append(f"    .{name} ()")
        elif name in clocks:
            connections.append(f"    .{name} (clk)")
        elif name in held_high:
            connections.append(f"    .{name} ('1)")
        else:
            connections.append(f"    .{name} ('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist for the shift testbench.")
    parser.add_argument("--level", required=True, help="module at the top of the netlist")
    parser.add_argument("--chains", required=True, type=int, help="number of scan chains")
    parser.add_argument("--netlist", required=True, action="append", help="netlist file, repeatable")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, repeatable")
    parser.add_argument("--clock", action="append", default=[], help="input driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1 during shift")
    parser.add_argument("--out", required=True, help="folder for the package and the wrapper")
    options = parser.parse_args()

    modules = read_netlists(options.netlist)
    if options.level not in modules:
        sys.exit(f"scan_chains: no module {options.level} in the netlists")
    top = modules[options.level]
    cell_names = {cell for module in modules.values() for cell, _ in module.instances.values()}
    kinds = classify_cells(read_liberty(options.liberty, cell_names - set(modules)))
    flop_cells = sorted(name for name, kind in kinds.items() if kind[0] == "flop")
    if not flop_cells:
        sys.exit("scan_chains: no scan flip-flop among the netlist's cells")
    for cell in flop_cells:
        if not kinds[cell][2]:
            sys.exit(f"scan_chains: cannot tell the polarity of {cell}")

    errors = []
    for port in ("scan_in", "scan_out"):
        width = top.ports.get(port, (None, None, None))
        if width[0] is None or width[1] is None or abs(width[1] - width[2]) + 1 != options.chains:
            errors.append(f"{options.level} has no {port} port of {options.chains} bits")
    if errors:
        sys.exit("scan_chains: " + "; ".join(errors))

    tracer = Tracer(modules, kinds)
    chains = []
    chained = 0
    for chain in range(options.chains):
        start = f"scan_in[{chain}]"
        try:
            steps = tracer.endpoints(top, start, 0)
            end, flops, inversion, names = tracer.follow(top, start, steps)
        except NetlistError as error:
            errors.append(str(error))
            continue
        if end != f"scan_out[{chain}]":
            errors.append(f"chain {chain} runs from {start} to {end}")
            continue
        if flops == 0:
            errors.append(f"chain {chain} holds no flip-flop")
            continue
        chains.append((flops, inversion))
        chained += flops
        print(f"scan_chains: chain {chain}: {flops} flops, {'inverting' if inversion else 'non-inverting'}, "
              f"first {names[0]}, last {names[-1]}")

    total = tracer.count_flops(options.level)
    if not errors and chained != total:
        errors.append(f"{total - chained} of {total} scan flip-flops are on no chain")
    if errors:
        for error in errors:
            print(f"scan_chains: ERROR {error}")
        sys.exit(1)
    print(f"scan_chains: {options.chains} chains hold all {total} scan flip-flops")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_package(out / "scan_chains_pkg.sv", chains)
    write_wrapper(out / "scan_dut.sv", top, set(options.clock), set(options.high))


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"scan_chains: {error}")
