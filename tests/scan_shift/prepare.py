#!/usr/bin/env python3
"""Usage: prepare.py NETLIST OUT_DIR LIBERTY..."""

import re
import sys
from pathlib import Path

CHAINS = 8


def fail(text):
    print(f"prepare: {text}", file=sys.stderr)
    sys.exit(2)


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|(?:[^\s(){};:,"\[]|\[[^\]]*\])+|\\\s*\n|\s+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"unreadable Liberty text near '{text[position:position + 40]}'")
        position = match.end()
        token = match.group(0)
        if token.startswith("/*") or token.isspace() or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        fail("unreadable Liberty text at the end")
    return tokens


def unquote(token):
    if token.startswith('"'):
        return re.sub(r"\\\s*\n\s*", " ", token[1:-1])
    return token


def parse_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] not in (";", "}") and \
                    not (index + 1 < len(tokens) and tokens[index + 1] in (":", "(") and value):
                value.append(unquote(tokens[index]))
                index += 1
            stack[-1].attrs[token] = " ".join(value)
        elif following == "(":
            close = tokens.index(")", index)
            args = [unquote(item) for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(token, args)
        else:
            fail(f"{path}: unexpected token '{token}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def liberty_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
        for library in parse_liberty(path).find("library"):
            for cell in library.find("cell"):
                cells.setdefault(cell.args[0], cell)
    return cells


# liberty expressions to verilog

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"unreadable function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def to_verilog(text, names):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in names:
            result = names[token]
        else:
            fail(f"function '{text}' names unknown pin '{token}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = either()
    if position != len(tokens):
        fail(f"unreadable function '{text}'")
    return result


# cell models

def cell_pins(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin" and group.attrs.get("direction") in ("input", "output", "inout"):
            pins.append((group.args[0], group.attrs["direction"], None, group))
        elif group.kind == "bus":
            bus_type = group.attrs.get("bus_type")
            pins.append((group.args[0], group.attrs.get("direction"), bus_type, group))
    return pins


def bus_width(library_types, bus_type):
    if bus_type not in library_types:
        fail(f"bus type {bus_type} is not defined")
    return int(library_types[bus_type].attrs["bit_from"]), int(library_types[bus_type].attrs["bit_to"])


def statetable_body(cell, names):
    table = cell.find("statetable")[0]
    inputs = table.args[0].split()
    state = table.args[1].strip()
    lines = ["    always_latch begin"]
    first = True
    for row in table.attrs["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            fail(f"{cell.args[0]}: unreadable statetable row '{row.strip()}'")
        if fields[1] != ["-"]:
            fail(f"{cell.args[0]}: statetable rows that read the state are not modelled")
        terms = []
        for pin, level in zip(inputs, fields[0]):
            if level == "L":
                terms.append(f"~{names[pin]}")
            elif level == "H":
                terms.append(names[pin])
            elif level != "-":
                fail(f"{cell.args[0]}: statetable level '{level}'")
        condition = " & ".join(terms) or "1'b1"
        result = fields[2][0]
        if result == "N":
            continue
        if result not in ("L", "H"):
            fail(f"{cell.args[0]}: statetable result '{result}'")
        keyword = "if" if first else "else if"
        lines.append(f"        {keyword} ({condition}) {state} = 1'b{int(result == 'H')};")
        first = False
    lines.append("    end")
    return [f"    logic {state};"] + lines, state


def cell_model(name, cell, library_types):
    pins = cell_pins(cell)
    names = {pin: pin for pin, _, _, _ in pins}
    body = []

    # memories: outputs are noise that changes off the scan clock's grid
    if cell.find("memory"):
        ports = []
        noisy = []
        for pin, direction, bus_type, _ in pins:
            high, low = bus_width(library_types, bus_type) if bus_type else (0, 0)
            width = f"[{high}:{low}] " if bus_type else ""
            if direction == "output":
                ports.append(f"output logic {width}{pin}")
                noisy.append((pin, high - low + 1))
            else:
                ports.append(f"input {width}{pin}")
        body.append("    initial forever begin")
        body.append("        #7;")
        for pin, width in noisy:
            words = (width + 31) // 32
            body.append(f"        {pin} = {{{', '.join(['$urandom'] * words)}}};")
        body.append("    end")
        return f"module {name} (\n    " + ",\n    ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"

    for pin, direction, bus_type, _ in pins:
        if bus_type:
            fail(f"{name}: bus pins on a standard cell")

    for kind in ("ff", "latch"):
        for group in cell.find(kind):
            state, inverse = (group.args + [None])[:2]
            names[state] = state
            if inverse:
                names[inverse] = f"(~{state})"

    if cell.find("statetable"):
        lines, state = statetable_body(cell, names)
        names[state] = state
        body += lines
    for pin in cell.groups:
        if pin.kind == "pin" and pin.attrs.get("direction") == "internal":
            names[pin.args[0]] = pin.attrs.get("internal_node", pin.args[0])

    for group in cell.find("ff"):
        state = group.args[0]
        clock = to_verilog(group.attrs["clocked_on"], names)
        next_state = to_verilog(group.attrs["next_state"], names)
        body.append(f"    logic {state};")
        events = [f"posedge {name}_clock"]
        body.append(f"    wire {name}_clock = {clock};")
        clear = group.attrs.get("clear")
        preset = group.attrs.get("preset")
        if clear and preset:
            fail(f"{name}: flops with both clear and preset are not modelled")
        if clear:
            body.append(f"    wire {name}_clear = {to_verilog(clear, names)};")
            events.append(f"posedge {name}_clear")
        if preset:
            body.append(f"    wire {name}_preset = {to_verilog(preset, names)};")
            events.append(f"posedge {name}_preset")
        body.append(f"    always @({' or '.join(events)})")
        if clear:
            body.append(f"        if ({name}_clear) {state} <= 1'b0;")
            body.append(f"        else {state} <= {next_state};")
        elif preset:
            body.append(f"        if ({name}_preset) {state} <= 1'b1;")
            body.append(f"        else {state} <= {next_state};")
        else:
            body.append(f"        {state} <= {next_state};")

    for group in cell.find("latch"):
        state = group.args[0]
        if "clear" in group.attrs or "preset" in group.attrs:
            fail(f"{name}: latches with clear or preset are not modelled")
        enable = to_verilog(group.attrs["enable"], names)
        data = to_verilog(group.attrs["data_in"], names)
        body.append(f"    logic {state};")
        body.append(f"    always_latch if ({enable}) {state} = {data};")

    ports = []
    for pin, direction, _, group in pins:
        ports.append(f"{direction} {pin}")
        if direction != "output":
            continue
        function = group.attrs.get("function") or group.attrs.get("state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        body.append(f"    assign {pin} = {to_verilog(function, names)};")
    return f"module {name} (\n    " + ",\n    ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


# netlist

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\s+", re.S)


def netlist_statements(text):
    statement = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"unreadable netlist text near '{text[position:position + 40]}'")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if position != len(text):
        fail("unreadable netlist text at the end")


def net_name(tokens):
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def read_netlist(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = Path(path).read_text()
    instances = {}
    ports = {}
    assigns = {}
    for statement in netlist_statements(text):
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "endmodule"):
            continue
        if head in ("input", "output", "inout"):
            names = [token for token in statement[1:] if token not in (",", "[", "]", ":") and not token.isdigit()]
            high = low = None
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
            for name in names:
                ports[name] = (head, high, low)
            continue
        if head in ("wire", "reg"):
            continue
        if head == "assign":
            equals = statement.index("=")
            target = net_name(statement[1:equals])
            source = net_name(statement[equals + 1:])
            if target is None or source is None:
                fail(f"unreadable assign: {' '.join(statement)}")
            assigns[target] = source
            continue
        if len(statement) < 3 or statement[2] != "(":
            fail(f"unreadable statement: {' '.join(statement[:8])}")
        cell, instance = head, statement[1]
        connections = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                fail(f"{instance}: only named connections are read")
            pin = statement[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                end += 1
            connections[pin] = net_name(statement[index + 3:end - 1])
            index = end
        instances[instance] = (cell, connections)
    if "endmodule" not in text:
        fail(f"{path} has no endmodule")
    return instances, ports, assigns


# chains

def output_pins(cell):
    return {pin for pin, direction, _, _ in cell_pins(cell) if direction == "output"}


def trace_chains(instances, assigns, cells):
    drivers = {}
    outputs_of = {}
    for instance, (cell_name, connections) in instances.items():
        if cell_name not in outputs_of:
            outputs_of[cell_name] = output_pins(cells[cell_name])
        outputs = outputs_of[cell_name]
        for pin, net in connections.items():
            if pin in outputs and net is not None:
                drivers[net] = (instance, pin)
    scan_flops = {instance for instance, (cell_name, _) in instances.items()
                  if cells[cell_name].find("ff") and "SCD" in instances[instance][1]}
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        members = []
        inversions = 0
        problem = None
        seen = set()
        while True:
            net = assigns.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in["):
                problem = f"reaches {net}"
                break
            if net in seen:
                problem = f"loops at {net}"
                break
            seen.add(net)
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            instance, pin = drivers[net]
            cell_name, connections = instances[instance]
            cell = cells[cell_name]
            if instance in scan_flops and pin == "Q":
                members.append(instance)
                net = connections.get("SCD")
                if net is None:
                    problem = f"{instance} has no SCD connection"
                    break
                continue
            function = [group.attrs.get("function", "") for group in cell.find("pin") if group.args[0] == pin]
            inputs = [group.args[0] for group in cell.find("pin") if group.attrs.get("direction") == "input"]
            function = function[0].replace(" ", "") if function else ""
            if len(inputs) == 1 and function == inputs[0]:
                net = connections.get(inputs[0])
            elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})"):
                inversions += 1
                net = connections.get(inputs[0])
            else:
                problem = f"{net} is driven by {cell_name} {instance}"
                break
            if net is None:
                problem = f"{instance} has an open input"
                break
        chains.append((members, inversions, problem))
    return chains, scan_flops


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip())
    netlist, out_dir = sys.argv[1], Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    cells = liberty_cells(sys.argv[3:])
    library_types = {}
    for path in sys.argv[3:]:
        for library in parse_liberty(path).find("library"):
            for group in library.find("type"):
                library_types[group.args[0]] = group
    instances, ports, assigns = read_netlist(netlist)

    for port, (_, high, low) in ports.items():
        if port in ("scan_in", "scan_out") and (high, low) != (CHAINS - 1, 0):
            fail(f"{port} is [{high}:{low}], not [{CHAINS - 1}:0]")
    used = sorted({cell_name for cell_name, _ in instances.values()})
    missing = [name for name in used if name not in cells]
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    models = [cell_model(name, cells[name], library_types) for name in used]
    (out_dir / "cells.v").write_text("\n".join(models))
    print(f"prepare: {len(instances)} instances of {len(used)} cell types modelled")

    chains, scan_flops = trace_chains(instances, assigns, cells)
    counted = set()
    lengths = []
    for chain, (members, inversions, problem) in enumerate(chains):
        counted.update(members)
        if problem:
            print(f"prepare: chain {chain} broken after {len(members)} flops: {problem}")
            lengths.append(-1)
        else:
            print(f"prepare: chain {chain} traced, {len(members)} flops, {inversions} inversions")
            lengths.append(len(members))
    lonely = len(scan_flops - counted)
    print(f"prepare: {len(scan_flops)} scan flops, {lonely} in no traced chain")

    polarity = [inversions % 2 for _, inversions, _ in chains]
    longest = max([length for length in lengths if length > 0] + [len(scan_flops) // CHAINS])
    (out_dir / "chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int TRACED_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, polarity))}}};\n"
        f"localparam int UNCHAINED = {lonely};\n")


if __name__ == "__main__":
    main()
