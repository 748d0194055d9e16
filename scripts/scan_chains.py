#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# NETLIST READING

TOKEN = re.compile(
    r"""\\(?P<escaped>\S+)\s
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+ | \d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{}:;,.=])""",
    re.VERBOSE,
)


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"netlist: cannot read text at {text[position:position + 40]!r}")
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in order
        self.direction = {}      # port name -> input or output
        self.range = {}          # port or wire name -> (msb, lsb)
        self.instances = []      # (cell, instance, {pin: [bit, ...]})
        self.assigns = []        # (left bits, right bits)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise SystemExit("netlist: unexpected end of file")
        if value is not None and token[1] != value:
            raise SystemExit(f"netlist: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise SystemExit(f"netlist: expected a name, found {value!r}")
        return value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def bus_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    # One expression of a connection, as a list of bits, most significant first.
    def bits(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(module)
                if self.take()[1] == "}":
                    return result
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, i) for i in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        if name in module.range:
            msb, lsb = module.range[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [("1'b" + text, None)]
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    base = match.group(2).lower()
    if base == "b":
        binary = digits
    else:
        binary = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    binary = binary.rjust(width, "0")[-width:]
    return [("1'b" + bit, None) for bit in binary]


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokenize(Path(path).read_text()))
        while reader.peek()[0] is not None:
            if reader.take()[1] != "module":
                continue
            module = Module(reader.name())
            if reader.peek()[1] == "(":
                reader.take("(")
                while reader.peek()[1] != ")":
                    token = reader.take()
                    if token[0] in ("name", "escaped"):
                        module.ports.append(token[1])
                reader.take(")")
            reader.take(";")
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        kind, value = reader.take()
        if value == "endmodule":
            return
        if value in ("input", "output", "inout", "wire"):
            if reader.peek()[1] in ("wire", "logic", "reg"):
                reader.take()
            bus = reader.bus_range()
            while True:
                name = reader.name()
                if bus:
                    module.range[name] = bus
                if value != "wire":
                    module.direction[name] = value
                if reader.take()[1] == ";":
                    break
        elif value == "assign":
            left = reader.bits(module)
            reader.take("=")
            right = reader.bits(module)
            reader.take(";")
            module.assigns.append((left, right))
        elif kind in ("name", "escaped"):
            cell = value
            if reader.peek()[1] == "#":
                raise SystemExit(f"netlist: parameters on {cell} are not read")
            instance = reader.name()
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else reader.bits(module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, instance, pins))
        else:
            reader.skip_statement()


def read_cell_outputs(paths):
    """Output pins of every cell model, from its port declarations."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.findall(r"[A-Za-z_]\w*", words):
                    if word not in ("logic", "wire", "reg"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


# TRACING

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")


class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}

    def port_bits(self, module, port):
        if port in module.range:
            msb, lsb = module.range[port]
            step = -1 if msb >= lsb else 1
            return [(port, i) for i in range(msb, lsb + step, step)]
        return [(port, None)]

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                sub = self.modules[cell]
                for pin, bits in pins.items():
                    if sub.direction.get(pin) == "output":
                        for bit, port_bit in zip(bits, self.port_bits(sub, pin)):
                            drivers[bit] = ("module", cell, instance, port_bit, pins)
            elif cell in self.cell_outputs:
                for pin, bits in pins.items():
                    if pin in self.cell_outputs[cell]:
                        for bit in bits:
                            drivers[bit] = ("cell", cell, instance, pin, pins)
            else:
                raise SystemExit(f"netlist: no model of cell {cell} ({instance})")
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                drivers[bit] = ("assign", None, None, source, None)
        self.drivers[name] = drivers
        return drivers

    def trace(self, module_name, bit, path=""):
        """Walks back from a net bit to an input port of the module.

        Returns the input port bit reached, the scan flops passed (instance
        paths, last first) and the count of inversions on the way.
        """
        drivers = self.driver_map(module_name)
        module = self.modules[module_name]
        flops = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise ChainError(f"{path or module_name}: the chain loops at {bit_name(bit)}")
            seen.add(bit)
            if bit[0] in module.direction and module.direction[bit[0]] == "input":
                return bit, flops, inversions
            driver = drivers.get(bit)
            if driver is None:
                raise ChainError(f"{path or module_name}: net {bit_name(bit)} has no driver")
            kind, cell, instance, pin, pins = driver
            if kind == "assign":
                if pin[0].startswith("1'b"):
                    raise ChainError(f"{path or module_name}: net {bit_name(bit)} is tied to {pin[0]}")
                bit = pin
            elif kind == "module":
                inner, inner_flops, inner_inversions = self.trace(cell, pin, f"{path}{instance}.")
                flops += inner_flops
                inversions += inner_inversions
                inner_bits = self.port_bits(self.modules[cell], inner[0])
                bit = pins[inner[0]][inner_bits.index(inner)]
            elif "SI" in pins and pin == "QN":
                flops.append((path, instance))
                inversions += 1
                bit = single(pins["SI"], instance, "SI")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                bit = single(pins["A"], instance, "A")
            else:
                raise ChainError(f"{path or module_name}: the chain meets {cell} {path}{instance} on {bit_name(bit)}")

    def scan_flops(self, module_name, path=""):
        module = self.modules[module_name]
        flops = []
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                flops += self.scan_flops(cell, f"{path}{instance}.")
            elif "SI" in pins and "SE" in pins:
                flops.append((path, instance))
        return flops

    def enable_faults(self, module_name, enable, path=""):
        """Scan flops whose SE pin is not scan_en through an even number of inversions."""
        faults = []
        module = self.modules[module_name]
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                faults += self.enable_faults(cell, enable, f"{path}{instance}.")
                pin = enable
            elif "SI" in pins and "SE" in pins:
                pin = "SE"
            else:
                continue
            try:
                start, flops, inversions = self.trace(module_name, single(pins[pin], instance, pin), path)
                if flops or start[0] != enable or inversions % 2:
                    faults.append(f"{path}{instance}: SE from {bit_name(start)} with {inversions} inversions")
            except ChainError as error:
                faults.append(f"{path}{instance}: SE {error}")
        return faults


class ChainError(Exception):
    pass


def single(bits, instance, pin):
    if len(bits) != 1:
        raise ChainError(f"{instance}: pin {pin} is not connected to one net")
    return bits[0]


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# NETLIST EDITS FOR THE TESTS
# Each edit changes the netlist's text, so the edited netlist goes through the
# same reading and simulation as a good one.

def edit_netlist(text, design, top, case, chains):
    for edit in case["edits"]:
        kind = edit["edit"]
        if kind == "swap_scan_inputs":
            flops = chains[edit["chain"]]["flops"]
            first, second = (top_level(flops[i - 1]) for i in edit["positions"])
            first_net = pin_net(text, first, "SI")
            second_net = pin_net(text, second, "SI")
            text = set_pin_net(text, first, "SI", second_net)
            text = set_pin_net(text, second, "SI", first_net)
        elif kind == "tie_scan_input":
            flop = top_level(chains[edit["chain"]]["flops"][edit["position"] - 1])
            text = set_pin_net(text, flop, "SI", "1'b0")
        elif kind == "drop_reset":
            flop = output_flop(design, top, edit["output"])
            text = set_pin_net(text, flop, "D", pin_net(text, flop, "QN"))
        else:
            raise SystemExit(f"case: unknown edit {kind}")
    return text


def top_level(flop):
    path, instance = flop
    if path:
        raise SystemExit(f"case: {path}{instance} is inside a partition, and only the first netlist is edited")
    return instance


def instance_pattern(instance):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        return re.escape(instance) + r"\s"
    return re.escape("\\" + instance + " ")


def instance_text(text, instance):
    match = re.search(r"\n\s*\w+\s+" + instance_pattern(instance) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        raise SystemExit(f"case: no instance {instance} in the netlist")
    return match


def pin_net(text, instance, pin):
    match = instance_text(text, instance)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    if not found:
        raise SystemExit(f"case: {instance} has no pin {pin}")
    return found.group(1).strip()


def set_pin_net(text, instance, pin, net):
    match = instance_text(text, instance)
    body = match.group(1)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not found:
        raise SystemExit(f"case: {instance} has no pin {pin}")
    if net.startswith("\\"):
        net = net.rstrip() + " "
    new_body = body[:found.start(1)] + net + body[found.end(1):]
    return text[:match.start(1)] + new_body + text[match.end(1):]


def output_flop(design, top, port):
    """The flop whose output reaches an output port through buffers and inverters."""
    drivers = design.driver_map(top)
    bit = design.port_bits(design.modules[top], port)[0]
    while True:
        driver = drivers.get(bit)
        if driver is None or driver[0] != "cell":
            raise SystemExit(f"case: {port} is not driven by a cell of {top}")
        kind, cell, instance, pin, pins = driver
        if pin in ("QN", "Q") and ("CLK" in pins):
            return instance
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            raise SystemExit(f"case: {port} comes from {cell} {instance}, not from a flop")
        bit = pins["A"][0]


# OUTPUT

def write_include(path, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    ports = ", ".join(str(chain["port"]) for chain in chains)
    Path(path).write_text(
        f"localparam int SCAN_CHAINS = {count};\n"
        f"localparam int SCAN_PORT [SCAN_CHAINS] = '{{{ports}}};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n"
    )


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist back from each scan output.")
    parser.add_argument("netlists", nargs="+", help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell or macro models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--include", help="SystemVerilog parameters of the chains")
    parser.add_argument("--report", help="chains as JSON")
    parser.add_argument("--case", help="edit of a test case, applied to the first netlist")
    parser.add_argument("--edited", help="where the edited netlist goes")
    args = parser.parse_args()

    cell_outputs = read_cell_outputs(args.cells)
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        raise SystemExit(f"netlist: no module {args.top}")
    design = Design(modules, cell_outputs)
    top = modules[args.top]

    # CHAINS
    chains = []
    errors = []
    for out_bit in design.port_bits(top, args.scan_out):
        try:
            start, flops, inversions = design.trace(args.top, out_bit)
        except ChainError as error:
            errors.append(f"{bit_name(out_bit)}: {error}")
            continue
        if start[0] != args.scan_in or start[1] != out_bit[1]:
            errors.append(f"{bit_name(out_bit)} starts at {bit_name(start)}")
        chains.append({
            "port": out_bit[1] if out_bit[1] is not None else 0,
            "length": len(flops),
            "inversions": inversions,
            "flops": list(reversed(flops)),
        })
    chains.sort(key=lambda chain: chain["port"])

    # COVERAGE AND ENABLE
    all_flops = design.scan_flops(args.top)
    on_chain = {}
    for chain in chains:
        for flop in chain["flops"]:
            on_chain[flop] = on_chain.get(flop, 0) + 1
    missing = [flop for flop in all_flops if flop not in on_chain]
    twice = [flop for flop, count in on_chain.items() if count > 1]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {[''.join(f) for f in missing[:3]]}")
    if twice:
        errors.append(f"{len(twice)} scan flops on more than one chain, such as {[''.join(f) for f in twice[:3]]}")
    enable_faults = design.enable_faults(args.top, args.scan_enable)
    if enable_faults:
        errors.append(f"{len(enable_faults)} scan flops without scan enable, such as {enable_faults[:3]}")

    for chain in chains:
        flops = ["".join(flop) for flop in chain["flops"]]
        ends = f"{flops[0]} to {flops[-1]}" if flops else "no flops"
        print(f"CHAIN {chain['port']} length {chain['length']} inversions {chain['inversions']} ({ends})")
    print(f"SCAN FLOPS {len(all_flops)} on chains {len(on_chain)}")

    if args.case:
        case = json.loads(Path(args.case).read_text())
        text = Path(args.netlists[0]).read_text()
        edited = edit_netlist(text, design, args.top, case, chains)
        if edited == text:
            raise SystemExit("case: the edit changed nothing")
        Path(args.edited).write_text(edited)
        print(f"EDITED {args.edited}: {case['about']}")
        return 0

    for error in errors:
        print(f"ERROR {error}")
    if args.include and not errors:
        write_include(args.include, chains)
    if args.report:
        for chain in chains:
            chain["flops"] = ["".join(flop) for flop in chain["flops"]]
        Path(args.report).write_text(json.dumps({"chains": chains, "errors": errors}, indent=1) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
