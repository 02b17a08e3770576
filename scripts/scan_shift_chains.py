#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.instances = []
        self.loads = {}

    def add_load(self, bit, load):
        self.loads.setdefault(bit, []).append(load)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*", "", netlist.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            tokens = TOKEN.findall(body)
            module = Module(tokens[0])
            statements = []
            current = []
            for token in tokens[1:]:
                if token == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(token)
            for statement in statements[1:]:
                read_statement(module, statement, path)
            modules[module.name] = module
    return modules


# one connection as its bits, most significant first
def bits(module, tokens):
    if tokens[0] == "{":
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token == "{"
            depth -= token == "}"
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in bits(module, part)]
    if "'" in tokens[0]:
        return ["constant"] * int(tokens[0].split("'")[0])
    name = tokens[0].rstrip()
    if len(tokens) == 1:
        width = module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise ValueError(f"cannot read connection {' '.join(tokens)}")


def read_statement(module, statement, path):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        width = None
        names = statement[1:]
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if width:
                module.widths[name.rstrip()] = width
            if head == "output":
                module.outputs.update(bits(module, [name.rstrip()]))
        return
    if head == "assign":
        equals = statement.index("=")
        targets = bits(module, statement[1:equals])
        sources = bits(module, statement[equals + 1:])
        for target, source in zip(targets, sources):
            module.add_load(source, ("assign", target))
        return
    master, instance = statement[0], statement[1].rstrip()
    if statement[2] != "(":
        raise ValueError(f"{path}: cannot read statement beginning {' '.join(statement[:4])}")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise ValueError(f"{path}: {instance}: ordered connections are not read")
        pin = statement[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += statement[end] == "("
            depth -= statement[end] == ")"
            end += 1
            if depth == 0:
                break
        expression = statement[position + 3:end - 1]
        pins[pin] = bits(module, expression) if expression else []
        position = end
    module.instances.append((master, instance, pins))
    for pin, connected in pins.items():
        for index, bit in enumerate(connected):
            module.add_load(bit, (instance, master, pin, len(connected) - 1 - index))


def output_bit(pins, pin, index=0):
    connected = pins[pin]
    return connected[len(connected) - 1 - index]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.pins = {}
        self.chains = {}
        for module in modules.values():
            self.pins[module.name] = {instance: pins for _, instance, pins in module.instances}

    # follows buffers and inverters from a bit to the one scan element it feeds
    def next_stop(self, module, bit):
        found = []
        inversions = {}
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in module.outputs and bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
            for load in module.loads.get(bit, []):
                if load[0] == "assign":
                    pending.append((load[1], inverted))
                    continue
                instance, master, pin, index = load
                pins = self.pins[module.name][instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (instance, master, index), inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((output_bit(pins, "Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((output_bit(pins, "Y"), inverted ^ 1))
        if len(found) != 1:
            raise ValueError(f"{module.name}: {len(found)} scan elements follow {bit}: {found}")
        return found[0]

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        bit = f"scan_in[{index}]"
        if bit not in module.loads:
            raise ValueError(f"{module_name}: {bit} drives nothing")
        length = 0
        parity = 0
        steps = 0
        while True:
            kind, where, inverted = self.next_stop(module, bit)
            parity ^= inverted
            if kind == "port":
                if where != f"scan_out[{index}]":
                    raise ValueError(f"{module_name}: chain {index} ends at {where}")
                break
            if kind == "flop":
                length += 1
                parity ^= 1
                bit = output_bit(self.pins[module_name][where], "QN")
            else:
                instance, master, inner = where
                inner_length, inner_parity = self.chain(master, inner)
                length += inner_length
                parity ^= inner_parity
                bit = output_bit(self.pins[module_name][instance], "scan_out", inner)
            steps += 1
            if steps > 100000:
                raise ValueError(f"{module_name}: chain {index} loops")
        self.chains[key] = (length, parity)
        return length, parity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--args", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top}")
        tracer = Tracer(modules)
        chains = [tracer.chain(arguments.top, index) for index in range(arguments.chains)]
    except ValueError as error:
        sys.exit(f"scan chains: {error}")

    with open(arguments.args, "w") as plusargs:
        for index, (length, parity) in enumerate(chains):
            plusargs.write(f"+length{index}={length} +invert{index}={parity}\n")
    with open(arguments.report, "w") as report:
        report.write(f"{arguments.top} from {' '.join(arguments.netlists)}\n\n")
        report.write(f"{'chain':>5} {'flops':>6} {'inverted':>8}\n")
        for index, (length, parity) in enumerate(chains):
            report.write(f"{index:>5} {length:>6} {'yes' if parity else 'no':>8}\n")
    print(f"scan chains of {arguments.top}: {len(chains)}, longest {max(length for length, _ in chains)} flops")


if __name__ == "__main__":
    main()
