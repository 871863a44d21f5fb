#!/usr/bin/env python3
"""Changed cones of a functional patch, cut at nets that the layout already has.

Both netlists are simulated on the same random values of ports, register and
memory outputs. Points whose values differ (register, clock gate and memory
inputs, and output ports) have changed. The patched netlist's cone of each
changed point is followed back until a net whose values equal a net of the
layout's netlist, or its complement, and the gates above those nets are
written out as a small module for mapping onto the spare cells.
"""

import argparse
import fnmatch
import json
import random
import re
import subprocess
import sys
from collections import defaultdict


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find('{', position)
                next_close = text.find('}', position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            pins = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*{', body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment.split('\n    pin')[0])
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            if any(function and re.search(r'IQ|int_', function) for _, function in pins.values()):
                sequential = True
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def python_expression(function):
    # liberty operators: ! complement, * and, + or, ^ xor
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise ValueError('unparsed netlist text: %r' % text[position:position + 60])
        result.append(match.group(1))
        position = match.end()
    return result


def constant_bits(token):
    width, value = token.split("'")
    base = {'b': 2, 'h': 16, 'd': 10}[value[0]]
    number = int(value[1:].replace('_', ''), base)
    return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, assigns=False):
        self.assigns = []
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        items = tokens(open(path).read())
        index = 0

        # an escaped name keeps its brackets, which odb writes with a backslash
        def name_of(token):
            if token.startswith('\\'):
                return token[1:].replace('[', '\\[').replace(']', '\\]')
            return token

        def expression(position):
            # one connection, as a list of bits from the most significant
            token = items[position]
            if token == '{':
                bits = []
                position += 1
                while items[position] != '}':
                    part, position = expression(position)
                    bits += part
                    if items[position] == ',':
                        position += 1
                return bits, position + 1
            if "'" in token:
                return constant_bits(token), position + 1
            name = name_of(token)
            position += 1
            if items[position] == '[':
                high = int(items[position + 1])
                if items[position + 2] == ':':
                    low = int(items[position + 3])
                    step = -1 if high >= low else 1
                    return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)], position + 5
                return ['%s[%d]' % (name, high)], position + 3
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)], position
            return [name], position

        while index < len(items):
            token = items[index]
            if token in ('module',):
                while items[index] != ';':
                    index += 1
                index += 1
            elif token in ('input', 'output', 'wire', 'inout'):
                index += 1
                width = None
                if items[index] == '[':
                    width = (int(items[index + 1]), int(items[index + 3]))
                    index += 5
                names = []
                while items[index] != ';':
                    if items[index] != ',':
                        names.append(name_of(items[index]))
                    index += 1
                index += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    bits = ['%s[%d]' % (name, bit) for bit in
                            range(min(width), max(width) + 1)] if width else [name]
                    if token == 'input':
                        self.inputs += bits
                    elif token == 'output':
                        self.outputs += bits
            elif token == 'endmodule':
                index += 1
            elif token == 'assign' and assigns:
                target, index = expression(index + 1)
                source, index = expression(index + 1)
                self.assigns += list(zip(target, source))
                index += 1
            elif token == 'assign':
                raise ValueError('assign statements are not expected in a mapped netlist')
            else:
                cell = token
                instance = name_of(items[index + 1])
                index += 3
                pins = {}
                while items[index] != ')':
                    if items[index] == ',':
                        index += 1
                        continue
                    pin = items[index + 1]
                    index += 3
                    if items[index] == ')':
                        bits = []
                    else:
                        bits, index = expression(index)
                    pins[pin] = bits
                    index += 1
                index += 2
                self.instances[instance] = (cell, pins)


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [('%s[%d]' % (pin, len(bits) - 1 - offset), bit) for offset, bit in enumerate(bits)]


class Simulation:
    def __init__(self, netlist, library, width, seed, held):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.driver = {}
        self.sources = {}
        self.points = {}
        random_values = random.Random(seed)
        self.value = {"1'b0": 0, "1'b1": self.mask}
        for port in netlist.inputs:
            base = port.split('[')[0]
            if base in held:
                self.value[port] = self.mask if held[base] else 0
            else:
                self.value[port] = self.random_of(seed, 'port ' + port)
        for port in netlist.outputs:
            self.points['port ' + port] = port
        for instance, (cell, pins) in netlist.instances.items():
            model = library.get(cell)
            if model is None:
                raise ValueError('cell %s of %s has no Liberty model' % (cell, instance))
            for pin, bits in pins.items():
                direction = model['pins'].get(pin, (None, None))[0]
                for name, bit in pin_bits(pin, bits):
                    if direction == 'output' or (direction is None and name.split('[')[0] in model['pins']
                                                and model['pins'][name.split('[')[0]][0] == 'output'):
                        if model['sequential'] or cell not in library or not self.function_of(cell, pin):
                            self.value[bit] = self.random_of(seed, '%s %s' % (instance, name))
                            self.sources[bit] = (instance, name)
                        else:
                            self.driver[bit] = (instance, pin)
                    elif model['sequential'] and pin not in ('CLK', 'GATE_N') and bits:
                        self.points['%s %s' % (instance, name)] = bit

    def random_of(self, seed, key):
        return random.Random('%s %s' % (seed, key)).getrandbits(self.mask.bit_length())

    def function_of(self, cell, pin):
        return self.library[cell]['pins'].get(pin, (None, None))[1]

    def evaluate(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError('net %s has no driver' % current)
            instance, pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            missing = [bits[0] for name, bits in pins.items()
                       if bits and self.library[cell]['pins'].get(name, (None,))[0] == 'input'
                       and bits[0] not in self.value]
            if missing:
                stack += missing
                continue
            values = {name: self.value[bits[0]] for name, bits in pins.items()
                      if bits and self.library[cell]['pins'].get(name, (None,))[0] == 'input'}
            function = self.function_of(cell, pin)
            if function in ('0', '1'):
                result = 0 if function == '0' else self.mask
            else:
                result = eval(python_expression(function), {}, {'v': values}) & self.mask
            self.value[current] = result
            stack.pop()
        return self.value[bit]

    def evaluate_all(self):
        for bit in list(self.driver):
            self.evaluate(bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='netlist of the signed-off layout')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'scan_mode=0'])
    parser.add_argument('--ignore', nargs='*', default=['port scan_out*'],
                        help='points that scan insertion rewired')
    parser.add_argument('--patterns', type=int, default=8192)
    parser.add_argument('--depth', type=int, default=12, help='levels of fan-in searched for nearby nets')
    parser.add_argument('--avoid', help='nets that the patch may not route again, one a line')
    parser.add_argument('--spare-types', nargs='+', default=[
        'sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_a21oi_1',
        'sg13g2_o21ai_1', 'sg13g2_mux2_1', 'sg13g2_xor2_1', 'sg13g2_buf_4'])
    parser.add_argument('--seed', default='metal')
    parser.add_argument('--out', required=True, help='patch description (JSON)')
    parser.add_argument('--module', required=True, help='the new gates as a Verilog module')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    held = {item.split('=')[0]: int(item.split('=')[1]) for item in arguments.hold}
    layout = Simulation(Netlist(arguments.layout), library, arguments.patterns, arguments.seed, held)
    patched = Simulation(Netlist(arguments.patched), library, arguments.patterns, arguments.seed, held)
    layout.evaluate_all()
    patched.evaluate_all()

    # changed points, by the names that both netlists share
    ignored = [point for point in patched.points
               if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]
    shared = sorted(set(layout.points) & set(patched.points) - set(ignored))
    only_patched = sorted(set(patched.points) - set(layout.points))
    changed = [point for point in shared
               if layout.evaluate(layout.points[point]) != patched.evaluate(patched.points[point])]
    print('points compared: %d, only in the patched netlist: %d, changed: %d'
          % (len(shared), len(only_patched), len(changed)))
    for point in changed:
        print('  changed: %s' % point)
    if only_patched:
        for point in only_patched[:20]:
            print('  not in the layout: %s' % point)
        raise SystemExit('the patched netlist has points that the layout lacks')
    if not changed:
        raise SystemExit('no point changed')

    # layout nets by value, without those that the patch may not route again
    avoid = set()
    if arguments.avoid:
        avoid = {line.strip() for line in open(arguments.avoid) if line.strip()}
    mask = patched.mask
    by_value = defaultdict(list)
    for bit, value in layout.value.items():
        if not bit.startswith("1'b") and bit not in avoid:
            by_value[value].append(bit)
    print('layout nets left out of the choices: %d' % len(avoid))

    # nets near the change: the fan-in of every register of the changed
    # registers' modules, down to registers and ports
    prefixes = {point.split(' ')[0].rsplit('.', 1)[0] + '.' for point in changed if not point.startswith('port ')}
    near = set()
    stack = [(bit, 0) for point, bit in layout.points.items()
             if any(point.startswith(prefix) for prefix in prefixes)]
    while stack:
        bit, depth = stack.pop()
        if bit in near or bit.startswith("1'b"):
            continue
        near.add(bit)
        if bit in layout.driver and depth < arguments.depth:
            instance, pin = layout.driver[bit]
            cell, pins = layout.netlist.instances[instance]
            for name, bits in pins.items():
                if bits and library[cell]['pins'].get(name, (None,))[0] == 'input':
                    stack.append((bits[0], depth + 1))
    near_values = {}
    for bit in sorted(near - avoid):
        near_values.setdefault(layout.value[bit], bit)
    print('nets near the change: %d, distinct values: %d' % (len(near), len(near_values)))

    # the difference at each point from at most three nearby nets and one gate
    def implement(target):
        if target in near_values:
            return 'a', [near_values[target]]
        if target ^ mask in near_values:
            return '~a', [near_values[target ^ mask]]
        literals = []
        for value, bit in near_values.items():
            literals.append((value, bit, ''))
            literals.append((value ^ mask, bit, '~'))
        supersets = [item for item in literals if item[0] & target == target]
        subsets = [item for item in literals if item[0] & ~target & mask == 0 and item[0]]
        for group, operator in ((supersets, '&'), (subsets, '|')):
            for first in range(len(group)):
                for second in range(first + 1, len(group)):
                    a, b = group[first], group[second]
                    combined = a[0] & b[0] if operator == '&' else a[0] | b[0]
                    if combined == target:
                        return '%sa %s %sb' % (a[2], operator, b[2]), [a[1], b[1]]
        for value, bit in near_values.items():
            rest = target ^ value
            if rest in near_values:
                return 'a ^ b', [bit, near_values[rest]]
        for group, operator in ((supersets[:400], '&'), (subsets[:400], '|')):
            for first in range(len(group)):
                for second in range(first + 1, len(group)):
                    for third in range(second + 1, len(group)):
                        a, b, c = group[first], group[second], group[third]
                        if operator == '&':
                            combined = a[0] & b[0] & c[0]
                        else:
                            combined = a[0] | b[0] | c[0]
                        if combined == target:
                            return '%sa %s %sb %s %sc' % (a[2], operator, b[2], operator, c[2]), [a[1], b[1], c[1]]
        return None

    inputs = {}

    def input_for(bit):
        name = 'n_' + re.sub(r'\W', '_', bit)
        inputs[name] = {'nets': by_value[layout.value[bit]] or [bit], 'inverted': False}
        return name

    assigns = []
    differences = {}
    fallback = []
    for index, point in enumerate(changed):
        old_bit = layout.points[point]
        old = layout.value[old_bit]
        new = patched.evaluate(patched.points[point])
        difference = old ^ new
        if difference & old == 0:
            form = '%s | %s'
        elif difference & ~old & mask == 0:
            form = '%s & ~%s'
        else:
            form = '%s ^ %s'
        if difference not in differences:
            found = implement(difference)
            if found is None:
                fallback.append(index)
                continue
            expression, bits = found
            name = 'difference_%d' % len(differences)
            for letter, bit in zip('abc', bits):
                expression = re.sub(r'\b%s\b' % letter, input_for(bit), expression)
            assigns.append('  assign %s = %s;' % (name, expression))
            differences[difference] = name
            print('  difference %s: %s' % (name, expression))
        assigns.append('  assign point_%d = %s;' % (index, form % (input_for(old_bit), differences[difference])))
        print('  %s = %s' % (point, form % (old_bit, differences[difference])))

    # points whose difference is not near: the patched cone, cut at layout nets
    cuts = {}
    gates = {}
    stack = [patched.points[changed[index]] for index in fallback]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        value = patched.evaluate(bit)
        if value in (0, mask):
            cuts[bit] = {'constant': 1 if value else 0}
            continue
        if value in by_value:
            cuts[bit] = {'nets': by_value[value], 'inverted': False}
            continue
        if value ^ mask in by_value:
            cuts[bit] = {'nets': by_value[value ^ mask], 'inverted': True}
            continue
        if bit not in patched.driver:
            raise SystemExit('net %s of the patched netlist has no equal in the layout' % bit)
        instance, pin = patched.driver[bit]
        cell, pins = patched.netlist.instances[instance]
        gates[instance] = (cell, pins)
        for name, bits in pins.items():
            if bits and library[cell]['pins'].get(name, (None,))[0] == 'input':
                stack.append(bits[0])
    if fallback:
        print('points built from their patched cones: %d, gates %d, cut nets %d'
              % (len(fallback), len(gates), len(cuts)))

    # the new gates as one module: inputs are layout nets, outputs the points
    def port_name(bit):
        return 'p_' + re.sub(r'\W', '_', bit)

    lines = []
    wires = ['difference_%d' % index for index in range(len(differences))]
    for bit in sorted(cuts):
        if 'constant' in cuts[bit]:
            lines.append("  assign %s = 1'b%d;" % (port_name(bit), cuts[bit]['constant']))
            wires.append(port_name(bit))
        elif cuts[bit]['inverted']:
            name = 'i_' + re.sub(r'\W', '_', bit)
            inputs[name] = {'nets': cuts[bit]['nets'], 'inverted': True}
            lines.append('  assign %s = ~%s;' % (port_name(bit), name))
            wires.append(port_name(bit))
        else:
            name = 'n_' + re.sub(r'\W', '_', bit)
            inputs[name] = {'nets': cuts[bit]['nets'], 'inverted': False}
            lines.append('  assign %s = %s;' % (port_name(bit), name))
            wires.append(port_name(bit))
    for instance, (cell, pins) in sorted(gates.items()):
        values = {name: port_name(bits[0]) for name, bits in pins.items()
                  if bits and library[cell]['pins'].get(name, (None,))[0] == 'input'}
        for name, bits in pins.items():
            function = library[cell]['pins'].get(name, (None, None))[1]
            if library[cell]['pins'].get(name, (None,))[0] == 'output' and bits and bits[0] not in cuts:
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: values[match.group(1)], expression)
                lines.append('  assign %s = %s;' % (port_name(bits[0]), expression))
                wires.append(port_name(bits[0]))
    for index in fallback:
        lines.append('  assign point_%d = %s;' % (index, port_name(patched.points[changed[index]])))

    header = ['module patch (']
    header.append(',\n'.join(['  input %s' % name for name in sorted(inputs)] +
                             ['  output point_%d' % index for index in range(len(changed))]))
    header.append(');')
    header += ['  wire %s;' % name for name in sorted(set(wires))]
    open(arguments.module, 'w').write('\n'.join(header + assigns + lines + ['endmodule']) + '\n')

    description = {
        'changed': [{'point': point, 'port': 'point_%d' % index,
                     'layout_net': layout.points[point]} for index, point in enumerate(changed)],
        'inputs': inputs,
        'patched_gates': len(gates),
    }

    # mapping onto the spare types alone
    spare_logic = arguments.spare_types
    avoided = sorted(cell for cell in library if cell.startswith('sg13g2_') and cell not in spare_logic)
    mapped_path = arguments.module.replace('.v', '_mapped.v')
    script = ['read_verilog %s' % arguments.module,
              'synth -top patch -flatten',
              'abc -liberty %s %s' % (arguments.liberty[0], ' '.join('-dont_use %s' % cell for cell in avoided)),
              'hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO',
              'opt_clean -purge',
              'stat',
              'write_verilog -noattr %s' % mapped_path]
    result = subprocess.run(['yosys', '-q', '-p', '; '.join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit('yosys could not map the patch onto the spare types')
    mapped = Netlist(mapped_path, assigns=True)
    description['gates'] = []
    for instance, (cell, pins) in sorted(mapped.instances.items()):
        if cell not in spare_logic + ['sg13g2_tiehi', 'sg13g2_tielo']:
            raise SystemExit('the mapped patch uses %s, which is not a spare type' % cell)
        description['gates'].append({'name': instance, 'cell': cell,
                                     'pins': {pin: bits[0] for pin, bits in pins.items() if bits}})
    description['assigns'] = mapped.assigns
    json.dump(description, open(arguments.out, 'w'), indent=1)
    print('patched gates in the cones: %d, cut nets: %d, spare gates: %d'
          % (len(gates), len(cuts), len(description['gates'])))
    for gate in description['gates']:
        print('  %s %s' % (gate['cell'], ' '.join('%s=%s' % item for item in sorted(gate['pins'].items()))))
    for target, source in mapped.assigns:
        print('  %s = %s' % (target, source))


if __name__ == '__main__':
    main()
