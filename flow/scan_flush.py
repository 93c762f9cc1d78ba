#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PATTERN_BITS = 64
SEARCH_DEPTH = 16
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLAVOURS = ("R", "L", "SL")
FLOP_DELAY = "0.05"


class Failure(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    size, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits = []
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = int(digits)
        bits = ["1'b1" if value >> position & 1 else "1'b0" for position in range(width)][::-1]
        return bits
    for digit in digits:
        if digit in "xz?":
            bits.extend([f"1'b{'z' if digit == '?' else digit}"] * step)
        else:
            value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
            bits.extend("1'b1" if value >> position & 1 else "1'b0" for position in reversed(range(step)))
    bits = bits[-width:] if len(bits) >= width else ["1'b0"] * (width - len(bits)) + bits
    return bits


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if is_constant(first):
                first, second = second, first
            self.parent[first] = second


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path}:{self.tokens[self.position][2]}"
        return f"{self.path}:end"

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.where()}: file ends early")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            raise Failure(f"{self.where()}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise Failure(f"{self.where()}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.position < len(self.tokens):
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(), self.path)
        statements = []
        if self.peek() == "#":
            raise Failure(f"{self.where()}: parameters of {module.name} are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name in DECLARATIONS:
                    raise Failure(f"{self.where()}: ANSI port lists are not read")
                module.port_order.append(name)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            start = self.position
            depth = 0
            while True:
                value = self.take()
                if value in ("(", "{"):
                    depth += 1
                elif value in (")", "}"):
                    depth -= 1
                if value == ";" and depth == 0:
                    break
                if value == "endmodule":
                    raise Failure(f"{self.where()}: statement runs into endmodule")
            statements.append((start, self.position))
        self.take("endmodule")
        end = self.position

        # declarations first, so that whole buses expand in connections
        for start, stop in statements:
            if self.tokens[start][1] in DECLARATIONS:
                self.position = start
                self.declaration(module)
        for start, stop in statements:
            self.position = start
            keyword = self.tokens[start][1]
            if keyword in DECLARATIONS:
                continue
            if keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
            if self.position != stop:
                raise Failure(f"{self.where()}: statement not read to its end")
        self.position = end
        for port in module.port_order:
            if port not in module.directions:
                raise Failure(f"{module.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout") and self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits_range = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bits_range is not None:
                module.ranges[name] = bits_range
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek() == "=":
                raise Failure(f"{self.where()}: net assignment in a declaration is not read")
            if self.take() == ";":
                return

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        if kind != "name":
            raise Failure(f"{self.where()}: expected a net, found {value!r}")
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise Failure(f"{self.where()}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.join(target, source)
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise Failure(f"{self.where()}: parameters of instance of {cell} are not read")
        while True:
            name = self.take()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise Failure(f"{self.where()}: connection by position in {name} is not read")
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, connections))
            if self.take() == ";":
                return


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise Failure(f"netlist {path} is missing or empty")
        text = Path(path).read_text()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise Failure(f"module {module.name} is in both {modules[module.name].path} and {path}")
            modules[module.name] = module
    return modules


# chain tracing

def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.drivers = {}
        self.chained = {name: set() for name in modules}
        self.memo = {}
        self.ports = {}

    def connectivity(self, module):
        if module.name in self.loads:
            return self.loads[module.name], self.drivers[module.name]
        loads = {}
        drivers = {}
        for index, (cell, name, connections) in enumerate(module.instances):
            child = self.modules.get(cell)
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    net = module.find(bit)
                    if child is not None:
                        port_bits = child.bits(pin)
                        if len(port_bits) != len(bits):
                            raise Failure(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} {len(port_bits)}")
                        port_bit = port_bits[position]
                        if child.directions.get(pin) == "output":
                            drivers.setdefault(net, []).append((index, pin, port_bit))
                        else:
                            loads.setdefault(net, []).append((index, pin, port_bit))
                    elif pin in CELL_OUTPUTS:
                        drivers.setdefault(net, []).append((index, pin, None))
                    else:
                        loads.setdefault(net, []).append((index, pin, None))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        return loads, drivers

    def port_bits(self, module, direction, name=None):
        key = (module.name, direction, name)
        if key in self.ports:
            return self.ports[key]
        bits = {}
        for port in module.port_order:
            if module.directions[port] == direction and (name is None or port == name):
                for bit in module.bits(port):
                    bits.setdefault(module.find(bit), []).append(bit)
        self.ports[key] = bits
        return bits

    def clock_root(self, module, net, owner):
        _, drivers = self.connectivity(module)
        inputs = self.port_bits(module, "input")
        inverted = False
        for _ in range(64):
            if net in inputs:
                if inverted:
                    raise Failure(f"{owner}: clock is inverted on its way from {inputs[net][0]}")
                return inputs[net][0]
            found = drivers.get(net, [])
            if len(found) != 1:
                raise Failure(f"{owner}: clock net {net} in {module.name} has {len(found)} drivers and no port")
            index, pin, _ = found[0]
            cell, name, connections = module.instances[index]
            base = base_name(cell)
            if CLOCK_GATE.match(base):
                source = "CLK"
            elif PASS_CELL.match(base) or INVERTER.match(base):
                source = "A"
                inverted ^= bool(INVERTER.match(base))
            else:
                raise Failure(f"{owner}: clock passes {name} ({cell}), which is no buffer or clock gate")
            if not connections.get(source):
                raise Failure(f"{owner}: {name} has no {source}")
            net = module.find(connections[source][0])
        raise Failure(f"{owner}: clock path from {net} is longer than 64 cells")

    # scan loads of a net, through buffers and inverters
    def next_links(self, module, net):
        loads, _ = self.connectivity(module)
        outputs = self.port_bits(module, "output", self.scan_out)
        links = []
        queue = [(net, False, 0)]
        seen = {net}
        while queue:
            current, inverted, depth = queue.pop(0)
            for bit in outputs.get(current, []):
                links.append(("end", bit, inverted))
            for index, pin, port_bit in loads.get(current, []):
                cell, name, connections = module.instances[index]
                base = base_name(cell)
                if cell in self.modules:
                    if pin == self.scan_in:
                        links.append(("block", (index, port_bit), inverted))
                elif SCAN_FLOP.match(base):
                    if pin == "SI":
                        links.append(("flop", index, inverted))
                elif (PASS_CELL.match(base) or INVERTER.match(base)) and pin == "A" and depth < SEARCH_DEPTH:
                    output = connections.get("Y")
                    if output and not is_constant(output[0]):
                        following = module.find(output[0])
                        if following not in seen:
                            seen.add(following)
                            queue.append((following, inverted ^ bool(INVERTER.match(base)), depth + 1))
        return links

    def trace(self, module_name, start_bit):
        key = (module_name, start_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        net = module.find(start_bit)
        flops = 0
        inversions = 0
        clocks = set()
        blocks = []
        first = last = None
        visited = set()
        while True:
            links = self.next_links(module, net)
            if len(links) != 1:
                if not links:
                    raise Failure(f"{module_name}: chain from {start_bit} stops at net {net} after "
                                  f"{flops} flops, with no scan load and no {self.scan_out} port")
                names = ", ".join(self.describe(module, link) for link in links[:4])
                raise Failure(f"{module_name}: chain from {start_bit} forks at net {net} after {flops} flops: {names}")
            kind, target, inverted = links[0]
            inversions += inverted
            if kind == "end":
                break
            if kind == "flop":
                cell, name, connections = module.instances[target]
                if target in visited:
                    raise Failure(f"{module_name}: chain from {start_bit} loops at {name}")
                visited.add(target)
                owner = f"{module_name}: flop {name}"
                if not connections.get("CLK") or is_constant(connections["CLK"][0]):
                    raise Failure(f"{owner} has no clock")
                clocks.add(self.clock_root(module, module.find(connections["CLK"][0]), owner))
                if not connections.get("QN"):
                    raise Failure(f"{owner} has no QN")
                flops += 1
                inversions += 1
                first = first or name
                last = name
                net = module.find(connections["QN"][0])
                continue
            index, port_bit = target
            cell, name, connections = module.instances[index]
            if target in visited:
                raise Failure(f"{module_name}: chain from {start_bit} enters {name}.{port_bit} twice")
            visited.add(target)
            inner = self.trace(cell, port_bit)
            flops += inner["length"]
            inversions += inner["inversions"]
            child = self.modules[cell]
            for port in inner["clocks"]:
                bits = connections.get(port.split("[")[0])
                if not bits:
                    raise Failure(f"{module_name}: {name} has no connection on its clock {port}")
                position = child.bits(port.split("[")[0]).index(port)
                clocks.add(self.clock_root(module, module.find(bits[position]), f"{module_name}: {name}.{port}"))
            out_port = inner["end"].split("[")[0]
            out_bits = connections.get(out_port)
            if not out_bits:
                raise Failure(f"{module_name}: {name}.{out_port} is not connected")
            position = child.bits(out_port).index(inner["end"])
            blocks.append({"instance": name, "in": port_bit, "out": inner["end"], "length": inner["length"]})
            first = first or f"{name}/{inner['first']}"
            last = f"{name}/{inner['last']}"
            net = module.find(out_bits[position])
        self.chained[module_name].update(item for item in visited if isinstance(item, int))
        result = {"start": start_bit, "end": links[0][1], "length": flops, "inversions": inversions,
                  "clocks": sorted(clocks), "blocks": blocks, "first": first, "last": last}
        self.memo[key] = result
        return result

    def describe(self, module, link):
        kind, target, _ = link
        if kind == "end":
            return f"port {target}"
        if kind == "flop":
            return module.instances[target][1]
        return f"{module.instances[target[0]][1]}.{target[1]}"

    def unchained(self, module_name):
        module = self.modules[module_name]
        return [name for index, (cell, name, _) in enumerate(module.instances)
                if SCAN_FLOP.match(base_name(cell)) and index not in self.chained[module_name]]


def trace_level(modules, top, scan_in, scan_out, blocks):
    if top not in modules:
        raise Failure(f"no module {top} in the netlists")
    module = modules[top]
    for port in (scan_in, scan_out):
        if port not in module.directions:
            raise Failure(f"{top} has no port {port}")
    in_bits = module.bits(scan_in)
    out_bits = module.bits(scan_out)
    if len(in_bits) != len(out_bits):
        raise Failure(f"{top}: {len(in_bits)} {scan_in} bits against {len(out_bits)} {scan_out} bits")
    tracer = Tracer(modules, scan_in, scan_out)
    chains = []
    errors = []
    for index in range(len(in_bits)):
        start = f"{scan_in}[{index}]" if scan_in in module.ranges else scan_in
        end = f"{scan_out}[{index}]" if scan_out in module.ranges else scan_out
        try:
            chain = tracer.trace(top, start)
            if chain["end"] != end:
                raise Failure(f"{top}: chain from {start} ends at {chain['end']}, not {end}")
            if len(chain["clocks"]) != 1:
                raise Failure(f"{top}: chain {index} mixes clocks {', '.join(chain['clocks']) or 'none'}")
            if chain["length"] == 0:
                raise Failure(f"{top}: chain {index} holds no flop")
            if blocks:
                width = len(modules[modules_of(module, blocks[0], modules)].bits(scan_in))
                wanted = []
                if index < width * len(blocks):
                    wanted = [(blocks[index // width], f"{scan_in}[{index % width}]")]
                found = [(block["instance"], block["in"]) for block in chain["blocks"]]
                if found != wanted:
                    raise Failure(f"{top}: chain {index} passes {found or 'no block'}, not {wanted or 'no block'}")
            chain["index"] = index
            chain["clock"] = chain["clocks"][0]
            chain["parity"] = chain["inversions"] % 2
            chains.append(chain)
        except Failure as failure:
            errors.append(str(failure))

    # every scan flop on a chain, once the chains themselves hold
    if not errors:
        for name in sorted({top} | {modules_of(module, block, modules) for block in blocks}):
            loose = tracer.unchained(name)
            if loose:
                errors.append(f"{name}: {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    return chains, errors


def modules_of(module, instance, modules):
    for cell, name, _ in module.instances:
        if name == instance:
            if cell not in modules:
                raise Failure(f"{instance} is a {cell}, and no netlist of {cell} was given")
            return cell
    raise Failure(f"{module.name} has no instance {instance}")


# testbench

def bench(template, module, chains, clocks, ties, scan_in, scan_out):
    declarations = []
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "output":
            declarations.append(f"  wire {width}{port};")
        elif port in clocks:
            declarations.append(f"  wire {port} = clocks[{clocks.index(port)}];")
        elif port == scan_in:
            declarations.append(f"  logic {width}{port};")
        elif direction == "input":
            value = ties.get(port, "0")
            declarations.append(f"  wire {width}{port} = '{value};")
        else:
            raise Failure(f"{module.name}: port {port} is {direction}, which the bench doesn't drive")
        connections.append(f"    .{port}({port})")
    for name in list(ties) + clocks:
        if name not in module.directions or module.directions[name] != "input":
            raise Failure(f"{module.name} has no input {name}")
    if module.ranges.get(scan_in, (0, 0))[1] != 0 or module.ranges.get(scan_out, (0, 0))[1] != 0:
        raise Failure(f"{module.name}: {scan_in} and {scan_out} must count from bit 0")
    fields = {
        "TOP": module.name,
        "CHAINS": str(len(chains)),
        "CLOCKS": str(len(clocks)),
        "PATTERN_BITS": str(PATTERN_BITS),
        "LENGTHS": ", ".join(str(chain["length"]) for chain in chains),
        "PARITIES": ", ".join(str(chain["parity"]) for chain in chains),
        "DOMAINS": ", ".join(str(clocks.index(chain["clock"])) for chain in chains),
        "LONGEST": str(max(chain["length"] for chain in chains)),
        "DECLARATIONS": "\n".join(declarations),
        "CONNECTIONS": ",\n".join(connections),
        "SCAN_IN": scan_in,
        "SCAN_OUT": scan_out,
    }
    text = template
    for key, value in fields.items():
        marker = f"@{key}@"
        if marker not in text:
            raise Failure(f"the bench template has no {marker}")
        text = text.replace(marker, value)
    left = re.findall(r"@[A-Z_]+@", text)
    if left:
        raise Failure(f"the bench template has unknown fields {', '.join(sorted(set(left)))}")
    return text


def prepare(arguments):
    modules = read_netlists(arguments.netlist)
    ties = {}
    for tie in arguments.tie:
        name, _, value = tie.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"tie {tie} is not NAME=0 or NAME=1")
        ties[name] = value
    chains, errors = trace_level(modules, arguments.top, arguments.scan_in, arguments.scan_out, arguments.block)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, {chain['inversions']} inversions, "
              f"clock {chain['clock']}, {chain['first']} ... {chain['last']}")
    if errors:
        for error in errors:
            print(f"scan flush: FAIL {error}", file=sys.stderr)
        raise Failure(f"the chains of {arguments.top} can't be flushed as they stand")
    unknown = sorted({chain["clock"] for chain in chains} - set(arguments.clock))
    if unknown:
        raise Failure(f"chains run on {', '.join(unknown)}, which the bench doesn't clock")

    template = Path(arguments.template)
    if not template.is_file():
        raise Failure(f"bench template {template} is missing")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top = modules[arguments.top]
    (out / "scan_flush_tb.sv").write_text(
        bench(template.read_text(), top, chains, arguments.clock, ties, arguments.scan_in, arguments.scan_out))
    models = list(arguments.model)
    for listing in arguments.model_list:
        if not Path(listing).is_file():
            raise Failure(f"model list {listing} is missing")
        models.extend(line.strip() for line in Path(listing).read_text().splitlines() if line.strip())
    files = []
    for path in models + arguments.netlist:
        if not Path(path).is_file():
            raise Failure(f"model {path} is missing")
        files.append(str(Path(path).resolve()))
    files.append(str((out / "scan_flush_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps(
        {"top": arguments.top, "netlists": arguments.netlist, "pattern_bits": PATTERN_BITS, "chains": chains},
        indent=1) + "\n")
    print(f"scan flush: {len(chains)} chains of {arguments.top} traced, "
          f"{sum(chain['length'] for chain in chains)} flops, longest {max(chain['length'] for chain in chains)}")


# verdict

def judge(arguments):
    out = Path(arguments.out)
    chains_file = out / "chains.json"
    log_file = Path(arguments.log)
    for path in (chains_file, log_file):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    traced = json.loads(chains_file.read_text())
    pattern_bits = traced["pattern_bits"]
    seen = {}
    summary = None
    for line in log_file.read_text().splitlines():
        found = re.match(r"^chain (\d+): (\d+) flops, parity (\d), (\d+) bits compared, (\d+) mismatches$", line.strip())
        if found:
            seen[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
        found = re.match(r"^scan flush: (\d+) chains, (\d+) failed$", line.strip())
        if found:
            summary = (int(found.group(1)), int(found.group(2)))
    errors = []
    if summary is None:
        errors.append(f"{log_file} has no summary line")
    elif summary[0] != len(traced["chains"]):
        errors.append(f"the bench shifted {summary[0]} chains, {len(traced['chains'])} were traced")
    elif summary[1] != 0:
        errors.append(f"the bench counts {summary[1]} failed chains")
    for chain in traced["chains"]:
        result = seen.get(chain["index"])
        if result is None:
            errors.append(f"chain {chain['index']} has no result line")
            continue
        length, parity, compared, mismatches = result
        if (length, parity) != (chain["length"], chain["parity"]):
            errors.append(f"chain {chain['index']} was shifted as {length} flops of parity {parity}")
        elif compared != pattern_bits:
            errors.append(f"chain {chain['index']}: {compared} of {pattern_bits} bits compared")
        elif mismatches:
            errors.append(f"chain {chain['index']}: {mismatches} of {pattern_bits} bits wrong after {length} flops")
    if errors:
        for error in errors:
            print(f"scan flush: FAIL {error}", file=sys.stderr)
        raise Failure(f"{traced['top']} fails the flush")
    print(f"scan flush: pass, {len(traced['chains'])} chains of {traced['top']} "
          f"({', '.join(traced['netlists'])}) each shifted {pattern_bits} bits through")


# cell models

def cells(arguments):
    kit = Path(arguments.kit)
    files = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(files) < 6:
        raise Failure(f"{kit} holds {len(files) - 1} cell model files, 5 expected")
    own_names = set()
    for path in arguments.own:
        own_names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    modules = {}
    primitives = {}
    for path in files:
        if not path.is_file():
            raise Failure(f"{path} is missing")
        for item in re.finditer(r"(?ms)^(module|primitive)\s+(\w+)\b.*?^end\1\b", path.read_text()):
            kind, name = item.group(1), item.group(2)
            if kind == "primitive":
                primitives.setdefault(name, item.group())
            elif name in modules:
                raise Failure(f"cell {name} is modelled twice in {kit}")
            else:
                modules[name] = item.group()

    # flop and latch outputs get a small delay, so that a clock that reaches one flop a few
    # delta cycles after another still samples the other's old value
    delayed = 0
    for name, body in modules.items():
        if re.search(r"\baltos_(dff|latch)", body) and not CLOCK_GATE.match(name) and name not in own_names:
            body, count = re.subn(r"(?m)^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY}) (\2, ", body)
            if count == 0:
                raise Failure(f"{name}: no output buffer to delay")
            modules[name] = body
            delayed += 1
    if delayed < 20:
        raise Failure(f"only {delayed} flops and latches found in the cell models")
    missing = own_names - set(modules)
    if missing:
        raise Failure(f"{', '.join(sorted(missing))} has no twin in the kit to take its pins from")

    # the project's own models replace the kit's, and the other flavours call them
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in FLAVOURS:
        parts = ["`timescale 1ns/10ps"] + (list(primitives.values()) if flavour == "R" else [])
        for name, body in modules.items():
            renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            if name not in own_names:
                parts.append(re.sub(rf"\b{name}\b", renamed, body))
            elif flavour != "R":
                ports = re.search(r"\bmodule\s+\w+\s*\(([^)]*)\)", body).group(1)
                directions = re.findall(r"(?m)^\s*((?:input|output)\b[^;]*;)", body)
                connections = ", ".join(f".{port.strip()}({port.strip()})" for port in ports.split(","))
                parts.append(f"module {renamed} ({ports});\n  " + "\n  ".join(directions) +
                             f"\n  {name} u_cell ({connections});\nendmodule")
        target = out / f"cells_{flavour}.v"
        target.write_text("\n\n".join(parts) + "\n")
        written.append(str(target.resolve()))
    written.extend(str(Path(path).resolve()) for path in arguments.own)
    (out / "cells.f").write_text("\n".join(written) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {delayed} with delayed outputs, "
          f"{len(own_names)} of the project's own")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cells", help="run-time copy of the kit's cell models")
    command.add_argument("--kit", required=True)
    command.add_argument("--own", action="append", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("prepare", help="trace the chains and write the flush testbench")
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--tie", action="append", default=[])
    command.add_argument("--block", action="append", default=[])
    command.add_argument("--scan-in", default="scan_in")
    command.add_argument("--scan-out", default="scan_out")
    command.add_argument("--model", action="append", default=[])
    command.add_argument("--model-list", action="append", default=[])
    command.add_argument("--template", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge", help="read the flush log against the traced chains")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        {"cells": cells, "prepare": prepare, "judge": judge}[arguments.command](arguments)
    except (Failure, OSError, ValueError, KeyError, IndexError) as failure:
        print(f"scan flush: FAIL {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
