#!/usr/bin/env python3
"""Scan chain tracer for the routed netlists, and the inputs of the shift simulation."""

import argparse
import json
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r'_ASAP7_75t_(L|SL|R)$')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PLAIN = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
PINLESS = re.compile(r'^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(\s*\)\s*;[ \t]*\n',
                     re.M)

ROLES = [
    (re.compile(r'^(BUFx|HB\d)'), 'buffer'),
    (re.compile(r'^(INVx|CKINVDC)'), 'inverter'),
    (re.compile(r'^SDFH'), 'scan_rise'),
    (re.compile(r'^SDFL'), 'scan_fall'),
    (re.compile(r'^DLL'), 'latch_low'),
    (re.compile(r'^DHL'), 'latch_high'),
    (re.compile(r'^ICG'), 'clock_gate'),
    (re.compile(r'^(DFF|ASYNC_DFF)'), 'flop'),
    (re.compile(r'^TIE'), 'tie'),
]

# Nonblocking models of the sequential cells, with the pin names and function
# of the PDK models. Those build their flops from UDPs, which race in a
# zero-delay netlist and shift two bits at a time in Verilator.
SEQUENTIAL = {
    'SDFH': ('QN, D, SE, SI, CLK', 'output reg QN;\n  input D, SE, SI, CLK;\n'
             '  always @(posedge CLK) QN <= ~(SE ? SI : D);'),
    'SDFL': ('QN, D, SE, SI, CLK', 'output reg QN;\n  input D, SE, SI, CLK;\n'
             '  always @(negedge CLK) QN <= ~(SE ? SI : D);'),
    'DFFHQN': ('QN, D, CLK', 'output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;'),
    'DFFLQN': ('QN, D, CLK', 'output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;'),
    'DFFHQ': ('Q, D, CLK', 'output reg Q;\n  input D, CLK;\n  always @(posedge CLK) Q <= D;'),
    'DFFLQ': ('Q, D, CLK', 'output reg Q;\n  input D, CLK;\n  always @(negedge CLK) Q <= D;'),
    'DLL': ('Q, D, CLK', 'output reg Q;\n  input D, CLK;\n  always_latch if (!CLK) Q <= D;'),
    'DHL': ('Q, D, CLK', 'output reg Q;\n  input D, CLK;\n  always_latch if (CLK) Q <= D;'),
    'ICG': ('GCLK, ENA, SE, CLK', 'output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n'
            '  always_latch if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;'),
    'DFFASRHQN': ('QN, D, RESETN, SETN, CLK', 'output reg QN;\n  input D, RESETN, SETN, CLK;\n'
                  '  always @(posedge CLK or negedge RESETN or negedge SETN)\n'
                  '    if (!RESETN) QN <= 1\'b1;\n    else if (!SETN) QN <= 1\'b0;\n    else QN <= ~D;'),
}


class Broken(Exception):
    pass


class Instance:
    __slots__ = ('cell', 'name', 'pins')

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None
        self.port_bit_index = {}

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
        return [name]


def net_name(token):
    if token.startswith('\\'):
        body = token[1:]
        return body if PLAIN.match(body) else token
    return token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '').lower()
    width = int(width)
    if base == 'b':
        text = digits
    elif base == 'h':
        text = ''.join('xxxx' if d == 'x' else 'zzzz' if d == 'z' else format(int(d, 16), '04b') for d in digits)
    else:
        text = format(int(digits, 8 if base == 'o' else 10), 'b')
    text = text.rjust(width, '0')[-width:]
    return ["'" + c for c in text]


def parse_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SyntaxError(f'{path}: expected {value!r}, found {tokens[position]!r} (token {position})')
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while tokens[position] != '}':
                bits += expression(module)
                if tokens[position] == ',':
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = net_name(token)
        position += 1
        if tokens[position] == '[':
            first = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f'{name}[{i}]' for i in range(first, last + step, step)]
            position += 3
            return [f'{name}[{first}]']
        return module.bits_of(name)

    module = None
    while position < count:
        token = tokens[position]
        if token == 'module':
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == '(':
                position += 1
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        module.ports.append(net_name(tokens[position]))
                    position += 1
                position += 1
            expect(';')
        elif token == 'endmodule':
            modules[module.name] = module
            module = None
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            vector = None
            if tokens[position] == '[':
                vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = net_name(tokens[position])
                if vector:
                    module.ranges[name] = vector
                if token != 'wire':
                    module.direction[name] = token
                position += 1
                if tokens[position] == ';':
                    position += 1
                    break
                expect(',')
        elif token == 'assign':
            position += 1
            left = expression(module)
            expect('=')
            right = expression(module)
            expect(';')
            if len(left) != len(right):
                raise SyntaxError(f'{path}: assign of unequal widths in {module.name}')
            module.assigns += list(zip(left, right))
        elif module is not None:
            cell = token
            name = net_name(tokens[position + 1])
            position += 2
            expect('(')
            pins = {}
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                expect('.')
                pin = tokens[position]
                position += 1
                expect('(')
                pins[pin] = [] if tokens[position] == ')' else expression(module)
                expect(')')
            position += 1
            expect(';')
            module.instances.append(Instance(cell, name, pins))
        else:
            raise SyntaxError(f'{path}: unexpected {token!r} outside a module')


def read_models(folder):
    """Module texts and output pins of the PDK's combinational models, by base name."""
    texts, outputs = {}, {}
    for path in sorted(folder.glob('asap7sc7p5t_*_RVT_TT_*.v')):
        if '_SEQ_' in path.name:
            continue
        for match in re.finditer(r'^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule', path.read_text(), re.M | re.S):
            base = match.group(1)
            # The timing part (specify block and the gates of its conditions) has
            # zero delays and drives nothing, so it is left out.
            text = re.sub(r'//\s*Timing\b.*?(?=^endmodule)', '', match.group(0), flags=re.M | re.S)
            texts[base] = text
            outputs[base] = {name.strip() for declared in re.findall(r'^\s*output\s+([^;]+);', text, re.M)
                             for name in declared.split(',')}
    return texts, outputs


def sequential_family(base):
    for family in sorted(SEQUENTIAL, key=len, reverse=True):
        if re.match(family + r'x\d', base):
            return family
    return None


class Design:
    def __init__(self, modules, model_outputs, top):
        self.modules = modules
        self.model_outputs = model_outputs
        self.top = modules[top]
        self.clock_memo = {}

    def cell_outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.direction.get(port) == 'output'}
        base = VT_SUFFIX.sub('', cell)
        family = sequential_family(base)
        if family:
            pins = SEQUENTIAL[family][0].split(', ')
            return {pins[0]}
        if base in self.model_outputs:
            return self.model_outputs[base]
        raise Broken(f'no model for cell {cell}')

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers, clashes = {}, set()

        def add(bit, source):
            if bit in drivers:
                clashes.add(bit)
            drivers[bit] = source

        for port in module.ports:
            bits = module.bits_of(port)
            for index, bit in enumerate(bits):
                module.port_bit_index[bit] = (port, index)
                if module.direction.get(port) == 'input':
                    add(bit, ('port',))
        for left, right in module.assigns:
            add(left, ('assign', right))
        for instance in module.instances:
            if not instance.pins:
                continue
            outputs = self.cell_outputs(instance.cell)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        if not bit.startswith("'"):
                            add(bit, ('cell', instance, pin, index))
        for bit in clashes:
            drivers[bit] = ('clash',)
        module.drivers = drivers
        return drivers

    @staticmethod
    def where(context, bit):
        path = '/'.join(name for _, name, _ in context[1:])
        return f'net {bit}' + (f' in {path}' if path else '')

    def resolve(self, context, bit):
        """Follow a net to its cell driver, through assigns and the hierarchy."""
        while True:
            if bit.startswith("'"):
                raise Broken(f'tied to constant {bit[1:]}')
            module = context[-1][0]
            source = self.drivers(module).get(bit)
            if source is None:
                raise Broken(f'{self.where(context, bit)} has no driver')
            if source[0] == 'clash':
                raise Broken(f'{self.where(context, bit)} has several drivers')
            if source[0] == 'port':
                if len(context) == 1:
                    return context, None, bit
                port, index = module.port_bit_index[bit]
                parent_instance = context[-1][2]
                connected = parent_instance.pins.get(port, [])
                if index >= len(connected):
                    raise Broken(f'port {port} of {context[-1][1]} is not connected')
                bit = connected[index]
                context = context[:-1]
                continue
            if source[0] == 'assign':
                bit = source[1]
                continue
            _, instance, pin, index = source
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                self.drivers(sub)
                bit = sub.bits_of(pin)[index]
                context = context + ((sub, instance.name, instance),)
                continue
            return context, instance, pin

    def role(self, cell):
        base = VT_SUFFIX.sub('', cell)
        for pattern, role in ROLES:
            if pattern.match(base):
                return role
        return None

    def clock_of(self, context, bit):
        """Clock port and inversion that reach a clock pin."""
        key = (tuple(name for _, name, *_ in context), bit)
        if key in self.clock_memo:
            return self.clock_memo[key]
        inverted = 0
        start_key = key
        steps = 0
        while True:
            steps += 1
            if steps > 10000:
                raise Broken('clock path loops')
            context, instance, pin = self.resolve(context, bit)
            if instance is None:
                result = (pin, inverted)
                break
            role = self.role(instance.cell)
            if role == 'buffer':
                bit = instance.pins['A'][0]
            elif role == 'inverter':
                inverted ^= 1
                bit = instance.pins['A'][0]
            elif role == 'clock_gate':
                bit = instance.pins['CLK'][0]
            else:
                raise Broken(f'clock passes through {instance.cell} {instance.name}')
        self.clock_memo[start_key] = result
        return result

    def trace(self, port_bit):
        """Walk a chain back from a scan output to the scan input that feeds it."""
        context = ((self.top, '', None),)
        self.drivers(self.top)
        bit = port_bit
        elements, inverters, seen = [], 0, set()
        while True:
            context, instance, pin = self.resolve(context, bit)
            if instance is None:
                elements.reverse()
                return pin, elements, inverters
            path = '/'.join([name for _, name, *_ in context[1:]] + [instance.name])
            if path in seen:
                raise Broken(f'the chain loops at {path}')
            seen.add(path)
            role = self.role(instance.cell)
            if role == 'buffer':
                bit = instance.pins['A'][0]
            elif role == 'inverter':
                inverters += 1
                bit = instance.pins['A'][0]
            elif role in ('scan_rise', 'scan_fall', 'latch_low', 'latch_high'):
                clock, clock_inverted = self.clock_of(context, instance.pins['CLK'][0])
                elements.append((role, path, clock, clock_inverted))
                bit = instance.pins['SI' if role.startswith('scan') else 'D'][0]
            elif role == 'tie':
                raise Broken(f'tied off by {instance.cell} {path}')
            else:
                raise Broken(f'passes through {instance.cell} {path}')

    def scan_flops(self, module=None, prefix=''):
        module = module or self.top
        for instance in module.instances:
            path = prefix + instance.name
            if instance.cell in self.modules:
                yield from self.scan_flops(self.modules[instance.cell], path + '/')
            elif self.role(instance.cell) in ('scan_rise', 'scan_fall'):
                yield path

    def other_flops(self, module=None, prefix=''):
        module = module or self.top
        for instance in module.instances:
            path = prefix + instance.name
            if instance.cell in self.modules:
                yield from self.other_flops(self.modules[instance.cell], path + '/')
            elif self.role(instance.cell) == 'flop':
                yield path, instance.cell


def shift_delay(elements):
    """Samples between driving scan_in and seeing the bit on scan_out.

    Time runs in quarter periods: rising edges at 4k, falling edges at 4k+2, and
    the bench drives and samples at 4k+1. Every clock runs in phase."""
    time = 1
    for role, _, _, clock_inverted in elements:
        if role.startswith('scan'):
            falling = (role == 'scan_fall') ^ clock_inverted
            edge = 2 if falling else 0
            time = time + 1 + (edge - time - 1) % 4
        else:
            open_low = (role == 'latch_low') ^ clock_inverted
            phase = time % 4
            if open_low and phase < 2:
                time = time - phase + 2
            elif not open_low and phase >= 2:
                time = time - phase + 4
    sample = time + 1 + (1 - time - 1) % 4
    return (sample - 1) // 4


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    model_texts, model_outputs = read_models(Path(args.models))
    if not model_texts:
        print(f'scan_trace: no cell models in {args.models}', file=sys.stderr)
        return 2

    modules = {}
    netlist_copies = []
    for index, netlist in enumerate(args.netlist):
        text = Path(netlist).read_text()
        copy = out / f'netlist_{index}_{Path(netlist).name}'
        copy.write_text(PINLESS.sub('', text))
        netlist_copies.append(str(copy))
        parse_netlist(copy, modules)
    if args.top not in modules:
        print(f'scan_trace: module {args.top} not found in {" ".join(args.netlist)}', file=sys.stderr)
        return 2
    design = Design(modules, model_outputs, args.top)

    # cell models of the netlists, renamed to their threshold flavour
    used = set()
    for module in modules.values():
        used.update(instance.cell for instance in module.instances if instance.pins)
    missing = []
    models = ['`timescale 1ns/1ps', '`celldefine']
    for cell in sorted(used - set(modules)):
        match = VT_SUFFIX.search(cell)
        base = VT_SUFFIX.sub('', cell)
        family = sequential_family(base)
        if match and family:
            ports, body = SEQUENTIAL[family]
            models.append(f'module {cell} ({ports});\n  {body}\nendmodule')
        elif match and base in model_texts:
            models.append(model_texts[base].replace(f'{base}_ASAP7_75t_R', cell, 1))
        else:
            missing.append(cell)
    models.append('`endcelldefine')
    if missing:
        print(f'scan_trace: no model for cells: {", ".join(missing)}', file=sys.stderr)
        return 2
    (out / 'cells.v').write_text('\n'.join(models) + '\n')

    # chains, one per scan_out bit
    scan_out = design.top.bits_of('scan_out')
    scan_in = design.top.bits_of('scan_in')
    if 'scan_out' not in design.top.direction or 'scan_in' not in design.top.direction:
        print(f'scan_trace: {args.top} has no scan_in/scan_out ports', file=sys.stderr)
        return 2
    scan_out.reverse()
    scan_in.reverse()
    chains, placed = [], {}
    for index, out_bit in enumerate(scan_out):
        chain = {'index': index, 'output': out_bit, 'problems': []}
        try:
            start, elements, inverters = design.trace(out_bit)
        except Broken as error:
            chain['problems'].append(f'broken: {error}')
            chains.append(chain)
            continue
        flops = [e for e in elements if e[0].startswith('scan')]
        latches = [e for e in elements if e[0].startswith('latch')]
        clocks = sorted({e[2] for e in elements})
        chain.update(flops=len(flops), latches=len(latches), inverters=inverters, clocks=clocks,
                     delay=shift_delay(elements), invert=(len(flops) + inverters) % 2, input=start)
        if index >= len(scan_in) or start != scan_in[index]:
            chain['problems'].append(f'starts at {start}, not at its own scan input')
        if not flops:
            chain['problems'].append('holds no scan flop')
        if len(clocks) > 1:
            chain['problems'].append(f'mixes clocks {" and ".join(clocks)}')
        for element in flops:
            placed.setdefault(element[1], []).append(index)
        chain['blocks'] = {element[1].rpartition('/')[0] for element in flops}
        (out / f'chain_{index}.txt').write_text(
            ''.join(f'{role} {path} {clock}{" inverted" if inv else ""}\n' for role, path, clock, inv in elements))
        chains.append(chain)

    # every scan flop on exactly one chain
    every = list(design.scan_flops())
    unplaced = [path for path in every if path not in placed]
    doubled = [path for path, where in placed.items() if len(where) > 1]
    # a skipped flop is charged to the one chain that runs through its block
    skipped = {}
    for path in unplaced:
        block = path.rpartition('/')[0]
        owners = [chain for chain in chains if block in chain.get('blocks', ())]
        if len(owners) == 1:
            skipped.setdefault((owners[0]['index'], block), []).append(path)
    for (index, block), paths in sorted(skipped.items()):
        where = f'in {block}' if block else f'in {args.top}'
        chains[index]['problems'].append(f'skips {len(paths)} scan flop(s) {where}, first {paths[0]}')
    for chain in chains:
        chain.pop('blocks', None)
    coverage = {'scan_flops': len(every), 'unplaced': len(unplaced), 'doubled': len(doubled),
                'unplaced_examples': unplaced[:5], 'doubled_examples': doubled[:5],
                'other_flops': [f'{path} ({cell})' for path, cell in design.other_flops()]}

    with open(out / 'chains.txt', 'w') as table:
        for chain in chains:
            checkable = 'delay' in chain and chain['flops'] > 0
            table.write(f"{chain['index']} {chain['delay'] if checkable else 0} {chain.get('invert', 0)}\n")
    (out / 'trace.json').write_text(json.dumps({'top': args.top, 'chains': chains, 'coverage': coverage},
                                               indent=1))
    (out / 'files.txt').write_text('\n'.join([str(out / 'cells.v')] + netlist_copies) + '\n')
    return 0


def report(args):
    trace = json.loads(Path(args.trace).read_text())
    results = {}
    verdict = None
    if args.log and Path(args.log).exists():
        for line in Path(args.log).read_text().splitlines():
            match = re.match(r'CHAIN (\d+) (PASS|FAIL|SKIP)(.*)', line)
            if match:
                results[int(match.group(1))] = (match.group(2), match.group(3).strip())
            if line.startswith('BENCH '):
                verdict = line
    passed = True
    for chain in trace['chains']:
        index = chain['index']
        simulated = results.get(index, ('FAIL', 'no result from the simulation'))
        problems = list(chain['problems'])
        if simulated[0] != 'PASS':
            problems.append(f'simulation: {simulated[1]}' if simulated[1] else 'simulation failed')
        status = 'FAIL' if problems else 'PASS'
        passed &= not problems
        if 'delay' in chain:
            polarity = 'inverted' if chain['invert'] else 'true'
            summary = (f"length {chain['delay']} ({chain['flops']} flops, {chain['latches']} latches, "
                       f"{chain['inverters']} inverters), polarity {polarity}, clock {','.join(chain['clocks'])}")
        else:
            summary = 'length unknown, polarity unknown'
        line = f'chain {index} {status} {summary}'
        if problems:
            line += ' -- ' + '; '.join(problems)
        print(line)
    coverage = trace['coverage']
    status = 'PASS' if not coverage['unplaced'] and not coverage['doubled'] else 'FAIL'
    passed &= status == 'PASS'
    line = (f"coverage {status} {coverage['scan_flops']} scan flops, {coverage['unplaced']} on no chain, "
            f"{coverage['doubled']} on more than one")
    if coverage['unplaced_examples']:
        line += ' (first on no chain: ' + ', '.join(coverage['unplaced_examples']) + ')'
    print(line)
    for flop in coverage['other_flops']:
        print(f'note: not a scan flop, outside every chain: {flop}')
    if verdict is None or verdict != 'BENCH PASS':
        passed = False
        print(f"simulation: {verdict or 'no verdict'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--top', required=True)
    first.add_argument('--models', required=True)
    first.add_argument('--out', required=True)
    first.add_argument('netlist', nargs='+')
    second = commands.add_parser('report')
    second.add_argument('--trace', required=True)
    second.add_argument('--log')
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == 'prepare' else report(args)
    except (SyntaxError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'scan_trace: {type(error).__name__}: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
