#!/usr/bin/env python3
"""Functional patch of a routed netlist from the netlist of the changed RTL.

Both netlists are simulated from the same random values on their common boundary (ports, register
and macro outputs), and every equality that the patch rests on is then proved with an SMT solver.
A register of the new netlist whose next state differs from the routed one's, and a register that
the routed netlist lacks, gets its fan-in cone copied from the new netlist, down to the first nets
that the routed netlist already carries. The result is a patch file of cells and connections for
the layout's ECO script, and a summary of what was compared.
"""

import argparse
import math
import random
import re
import subprocess
import sys
import fnmatch
from collections import defaultdict


# LIBRARIES
def read_liberty(path, cells):
    """Cell name -> {'pins': {pin: direction}, 'functions': {pin: expression}, 'sequential': bool}."""
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*{', text):
        name = match.group(1)
        depth, start = 1, match.end()
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        cell = {'pins': {}, 'functions': {}, 'sequential': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*{', body):
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
            cell['pins'][pin.group(1)] = direction.group(1) if direction else 'input'
            function = re.match(r'(?:(?!\bpin\s*\().)*?function\s*:\s*"([^"]*)"', segment, re.S)
            if function and cell['pins'][pin.group(1)] == 'output':
                cell['functions'][pin.group(1)] = function.group(1)
        cells[name] = cell


def read_lef_macros(path, cells):
    """Macro pin directions from a LEF; a macro is a boundary of the comparison."""
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            macro = words[1]
            cells[macro] = {'pins': {}, 'functions': {}, 'sequential': True}
        elif words[0] == 'PIN' and macro:
            pin = words[1]
            cells[macro]['pins'][pin] = 'input'
        elif words[0] == 'DIRECTION' and macro and pin:
            cells[macro]['pins'][pin] = words[1].lower()
        elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
            macro = None


# NETLISTS
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+|[(),;.\[\]:{}]')


def net_name(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}            # name -> (master, {pin: net})
        self.ports = {}                # name -> direction
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        module = re.search(r'\bmodule\b(.*?)\bendmodule\b', text, re.S).group(1)
        for statement in module.split(';')[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout'):
                self._ports(words)
            elif words[0] == 'assign':
                raise SystemExit('assign statements are not supported: ' + statement.strip()[:80])
            elif words[0] in ('wire', 'reg'):
                continue
            elif words[0] in cells:
                self._instance(statement, cells)
            elif not re.match(r'sg13g2_(fill|decap)', words[0]):
                raise SystemExit(f'{path}: unknown cell {words[0]}')

    def _ports(self, words):
        direction = words[0]
        width = None
        rest = ' '.join(words[1:])
        bus = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
        if bus:
            high, low = int(bus.group(1)), int(bus.group(2))
            names = [n.strip() for n in bus.group(3).split(',')]
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
        else:
            for name in rest.split(','):
                self.ports[name.strip()] = direction

    def _instance(self, statement, cells):
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], net_name(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == '.':
                pin = tokens[position + 1]
                assert tokens[position + 2] == '('
                if tokens[position + 3] == ')':
                    position += 4
                    continue
                net = net_name(tokens[position + 3])
                if position + 4 < len(tokens) and tokens[position + 4] == '[':
                    net = f'{net}[{tokens[position + 5]}]'
                pins[pin] = net
                position += 4
            else:
                position += 1
        self.instances[name] = (master, pins)


# SIMULATION
def biased_words(width, seed):
    """Random values in chunks of different densities, so rare decodes still toggle."""
    densities = [0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.5]
    generator = random.Random(seed)
    chunk = width // len(densities)
    value = 0
    for index, density in enumerate(densities):
        bits = 0
        for bit in range(chunk):
            if generator.random() < density:
                bits |= 1 << bit
        value |= bits << (index * chunk)
    return value


def compile_function(expression):
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    python = re.sub(r'\b1\b', 'ONES', re.sub(r'\b0\b', 'ZERO', python))
    return compile(python, expression, 'eval')


class Simulator:
    def __init__(self, netlist, cells, width, boundary_value, constants):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.boundary = {}            # net -> boundary key
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if cell['pins'].get(pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)
        self.constants = constants
        self.boundary_value = boundary_value
        self.functions = {}
        self.order_nets()

    def order_nets(self):
        self.order = []
        state = {}
        for net in list(self.driver):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    self.order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                for source in self.inputs_of(current):
                    if source not in state and source in self.driver:
                        stack.append((source, False))

    def is_boundary(self, net):
        name, pin = self.driver[net]
        return name == '<port>' or self.cells[self.netlist.instances[name][0]]['sequential']

    def inputs_of(self, net):
        if net not in self.driver or self.is_boundary(net):
            return []
        name, pin = self.driver[net]
        master, pins = self.netlist.instances[name]
        return [pins[p] for p in pins if self.cells[master]['pins'].get(p) != 'output']

    def key(self, net):
        name, pin = self.driver[net]
        if name == '<port>':
            return ('port', pin)
        return ('cell', name, pin)

    def run(self):
        environment = {'ZERO': 0, 'ONES': self.mask}
        for net in self.order:
            name, pin = self.driver[net]
            if name == '<port>' and pin in self.constants:
                self.values[net] = self.mask if self.constants[pin] else 0
                continue
            if self.is_boundary(net):
                self.values[net] = self.boundary_value(self.key(net))
                continue
            master, pins = self.netlist.instances[name]
            expression = self.cells[master]['functions'].get(pin)
            if expression is None:
                raise SystemExit(f'no function for {master}/{pin}')
            code = self.functions.get((master, pin))
            if code is None:
                code = self.functions[(master, pin)] = compile_function(expression)
            local = dict(environment)
            for input_pin, input_net in pins.items():
                if self.cells[master]['pins'].get(input_pin) != 'output':
                    local[input_pin] = self.value(input_net)
            self.values[net] = eval(code, {}, local) & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return self.mask
        if net not in self.driver:
            return 0
        raise SystemExit(f'net {net} used before it is computed')


# PROOFS
def to_smt(expression):
    """A Liberty function in prefix form: ! first, then *, then ^, then +."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()]', expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == '!':
            return f'(not {factor()})'
        if token == '(':
            inner = disjunction()
            take()
            return inner
        if token == '0':
            return 'false'
        if token == '1':
            return 'true'
        return '{' + token + '}'

    def product():
        terms = [factor()]
        while peek() == '*' or (peek() is not None and peek() not in '+^)'):
            if peek() == '*':
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        result = terms[0]
        for term in terms[1:]:
            result = f'(xor {result} {term})'
        return result

    def disjunction():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

    return disjunction()


class Prover:
    """Proves two nets equal as functions of the common boundary, one solver run a question."""

    def __init__(self, simulators, constants):
        self.simulators = simulators
        self.constants = constants
        self.symbols = {}
        self.templates = {}
        self.runs = 0

    def symbol(self, key):
        if key not in self.symbols:
            self.symbols[key] = f'b{len(self.symbols)}'
        return self.symbols[key]

    def cone(self, which, net, lines, defined):
        sim = self.simulators[which]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            name = f'{which}_{len(defined)}' if current not in defined.setdefault(which, {}) else None
            if current in defined[which] and not expanded:
                continue
            if current in ("1'b0", "1'b1"):
                defined[which][current] = 'false' if current == "1'b0" else 'true'
                continue
            if current not in sim.driver:
                defined[which][current] = 'false'
                continue
            driver, pin = sim.driver[current]
            if driver == '<port>' and pin in self.constants:
                defined[which][current] = 'true' if self.constants[pin] else 'false'
                continue
            if sim.is_boundary(current):
                symbol = self.symbol(sim.key(current))
                defined[which][current] = symbol
                continue
            master, pins = sim.netlist.instances[driver]
            inputs = [(p, n) for p, n in pins.items() if sim.cells[master]['pins'].get(p) != 'output']
            if not expanded:
                stack.append((current, True))
                for _, input_net in inputs:
                    if input_net not in defined[which]:
                        stack.append((input_net, False))
                continue
            template = self.templates.get((master, pin))
            if template is None:
                template = self.templates[(master, pin)] = to_smt(sim.cells[master]['functions'][pin])
            body = template
            for input_pin, input_net in inputs:
                body = body.replace('{' + input_pin + '}', defined[which][input_net])
            identifier = f'n{which}_{len(lines)}'
            lines.append(f'(define-fun {identifier} () Bool {body})')
            defined[which][current] = identifier

    def equal(self, left, right):
        """left and right are (simulator index, net); True only when the solver proves it."""
        lines, defined = [], {}
        self.cone(left[0], left[1], lines, defined)
        self.cone(right[0], right[1], lines, defined)
        declarations = [f'(declare-const {symbol} Bool)' for symbol in sorted(set(self.symbols.values()))]
        query = '\n'.join(declarations + lines + [
            f'(assert (not (= {defined[left[0]][left[1]]} {defined[right[0]][right[1]]})))', '(check-sat)'])
        self.runs += 1
        result = subprocess.run(['z3', '-in', '-T:120'], input=query, capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ('sat', 'unsat'):
            raise SystemExit(f'the solver gave no answer ({verdict or result.stderr.strip()[:200]})')
        return verdict == 'unsat'


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--constant', nargs='*', default=[], help='PORT=0|1 held in functional mode')
    parser.add_argument('--scan-flop', nargs=2, action='append', default=[],
                        help='plain flop master of the new netlist and its scan twin')
    parser.add_argument('--scope', nargs='+', required=True,
                        help='instance name patterns of the changed RTL modules; registers elsewhere must be equal')
    parser.add_argument('--ignore-output', nargs='*', default=[], help='output patterns left out (scan)')
    parser.add_argument('--width', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.lef:
        read_lef_macros(path, cells)
    constants = {}
    for item in arguments.constant:
        port, value = item.split('=')
        constants[port] = int(value)

    routed = Netlist(arguments.routed, cells)
    new = Netlist(arguments.new, cells)

    values = {}
    seeds = random.Random(arguments.seed)

    def boundary_value(key):
        if key not in values:
            values[key] = biased_words(arguments.width, seeds.getrandbits(64))
        return values[key]

    routed_sim = Simulator(routed, cells, arguments.width, boundary_value, constants)
    new_sim = Simulator(new, cells, arguments.width, boundary_value, constants)
    routed_sim.run()
    new_sim.run()

    # Placement of the routed cells, for the choice between nets of equal value.
    locations = read_def_locations(arguments.def_file)

    # The clock network is never a source of patch logic.
    clock_nets = set()
    for sim in (routed_sim,):
        for name, (master, pins) in routed.instances.items():
            for pin in ('CLK', 'A_CLK', 'B_CLK', 'GATE', 'clk_core', 'clk_rx', 'clk_apb'):
                if pin in pins:
                    stack = [pins[pin]]
                    while stack:
                        net = stack.pop()
                        if net in clock_nets:
                            continue
                        clock_nets.add(net)
                        stack.extend(sim.inputs_of(net))

    # Registers: compare the next state of every register that both netlists hold.
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if cells[master]['sequential'] and 'D' in pins and master.startswith('sg13g2_'):
                found[name] = pins
        return found

    routed_registers = registers(routed)
    new_registers = registers(new)
    prover = Prover([new_sim, routed_sim], constants)

    # A register that reads a new one is proved too, wherever it lies: a random run can miss the
    # rare decode that selects the new register.
    new_outputs = {pins['Q'] for name, pins in new_registers.items() if name not in routed_registers and 'Q' in pins}
    readers = set()
    for name, pins in new_registers.items():
        seen, stack = set(), [pins['D']]
        while stack:
            net = stack.pop()
            if net in new_outputs:
                readers.add(name)
                break
            if net in seen:
                continue
            seen.add(net)
            stack.extend(new_sim.inputs_of(net))

    changed, added, equal, proved, outside = [], [], 0, 0, []
    for name, pins in sorted(new_registers.items()):
        value = new_sim.value(pins['D'])
        in_scope = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.scope)
        if name in readers and name in routed_registers and not in_scope \
                and routed_sim.value(routed_registers[name]['D']) == value \
                and not prover.equal((0, pins['D']), (1, routed_registers[name]['D'])):
            changed.append(name)
            outside.append(name)
            continue
        if name not in routed_registers:
            added.append(name)
        elif routed_sim.value(routed_registers[name]['D']) != value:
            changed.append(name)
            if not in_scope:
                outside.append(name)
        elif in_scope:
            if prover.equal((0, pins['D']), (1, routed_registers[name]['D'])):
                equal += 1
                proved += 1
            else:
                changed.append(name)
        else:
            equal += 1
    missing = sorted(set(routed_registers) - set(new_registers) - {n for n in routed_registers if is_inserted(n)})
    output_changes = [port for port, direction in new.ports.items()
                      if direction == 'output' and port in new_sim.values and port in routed_sim.values
                      and not any(fnmatch.fnmatchcase(port, p) for p in arguments.ignore_output)
                      and new_sim.value(port) != routed_sim.value(port)]

    # Nets of the routed netlist by value; values that barely toggle are never matched, since a
    # random run cannot tell them apart.
    least_toggles = max(16, arguments.width // 1000)
    by_value = defaultdict(list)
    for net, value in routed_sim.values.items():
        if net in clock_nets:
            continue
        ones = bin(value).count('1')
        if least_toggles <= ones <= arguments.width - least_toggles:
            by_value[value].append(net)

    def routed_location(net):
        name, pin = routed_sim.driver[net]
        if name == '<port>':
            return None
        return locations.get(name)

    # COPY
    new_cells = {}          # new netlist instance -> patch name
    new_nets = {}           # new netlist net -> patch net
    reused = {}             # new netlist net -> routed net
    patch_cells = []        # (patch name, master, {pin: patch or routed net}, anchor register)
    counter = [0]

    def patch_net(net, anchor):
        if net in reused:
            return reused[net]
        if net in new_nets:
            return new_nets[net]
        if net in ("1'b0", "1'b1"):
            return net
        value = new_sim.value(net)
        candidates = by_value.get(value, [])
        target = locations.get(anchor)
        for candidate in sorted(candidates, key=lambda n: distance(routed_location(n), target))[:4]:
            if prover.equal((0, net), (1, candidate)):
                reused[net] = candidate
                return candidate
        name, pin = new_sim.driver[net]
        if name == '<port>' or cells[new.instances[name][0]]['sequential'] and name not in added:
            raise SystemExit(f'boundary net {net} has no match in the routed netlist')
        copy_cell(name, anchor)
        return new_nets[net]

    def copy_cell(name, anchor):
        if name in new_cells:
            return
        counter[0] += 1
        patch_name = f'eco_cell_{counter[0]}'
        new_cells[name] = patch_name
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if cells[master]['pins'].get(pin) == 'output':
                new_nets[net] = f'eco_net_{counter[0]}_{pin}'
        connections = {}
        for pin, net in pins.items():
            if cells[master]['pins'].get(pin) == 'output':
                connections[pin] = new_nets[net]
        entry = [patch_name, master, connections, anchor]
        patch_cells.append(entry)
        for pin, net in pins.items():
            if cells[master]['pins'].get(pin) != 'output':
                connections[pin] = patch_net(net, anchor)

    # New registers keep their names, so the equivalence checks find them.
    scan_twins = dict(arguments.scan_flop)
    added_records = []
    for name in added:
        master, pins = new.instances[name]
        if master not in scan_twins:
            raise SystemExit(f'no scan twin given for {master} of {name}')
        new_cells[name] = name
        for pin, net in pins.items():
            if cells[master]['pins'].get(pin) == 'output':
                new_nets[net] = net
    for name in added:
        master, pins = new.instances[name]
        anchor = nearest_register(name, pins, new, new_sim, routed_registers, locations)
        connections = {}
        for pin, net in pins.items():
            if cells[master]['pins'].get(pin) == 'output':
                connections[pin] = new_nets[net]
            elif pin == 'CLK':
                connections[pin] = ('clock_of', anchor)
            else:
                connections[pin] = patch_net(net, anchor)
        added_records.append([name, scan_twins[master], connections, anchor])

    reconnects = []
    for name in changed:
        pins = new_registers[name]
        reconnects.append((name, 'D', patch_net(pins['D'], name), routed_registers[name]['D']))

    # Removed cells: gates of the routed netlist that drive nothing once the D pins move.
    loads = {net: list(entries) for net, entries in routed_sim.loads.items()}
    removed = []
    for name, pin, new_net, old_net in reconnects:
        loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (name, pin)]
    used_nets = {net for _, _, connections, _ in patch_cells + added_records for net in connections.values()
                 if isinstance(net, str)}
    used_nets |= {new_net for _, _, new_net, _ in reconnects}
    work = [old_net for _, _, _, old_net in reconnects]
    while work:
        net = work.pop()
        if loads.get(net) or net in used_nets or net not in routed_sim.driver:
            continue
        name, pin = routed_sim.driver[net]
        if name == '<port>' or cells[routed.instances[name][0]]['sequential'] or name in removed:
            continue
        removed.append(name)
        master, pins = routed.instances[name]
        for input_pin, input_net in pins.items():
            if cells[master]['pins'].get(input_pin) != 'output':
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry != (name, input_pin)]
                work.append(input_net)

    # PATCH FILE
    with open(arguments.patch, 'w') as out:
        out.write('# Generated by flow/lib/eco_patch.py: the ECO stage reads it.\n')
        for name, master, connections, anchor in added_records:
            out.write(f'register {tcl(name)} {master} {tcl(anchor)} {tcl_pins(connections)}\n')
        for name, master, connections, anchor in patch_cells:
            out.write(f'cell {name} {master} {tcl(anchor)} {tcl_pins(connections)}\n')
        for name, pin, new_net, old_net in reconnects:
            out.write(f'reconnect {tcl(name)} {pin} {tcl(new_net)}\n')
        for name in removed:
            out.write(f'remove {tcl(name)}\n')

    with open(arguments.summary, 'w') as out:
        out.write(f'random vectors: {arguments.width}\n')
        out.write(f'registers compared: {equal + len(changed)}, equal: {equal}, '
                  f'of them proved in the changed modules: {proved}\n')
        out.write(f'registers changed outside the changed modules: {len(outside)} {" ".join(outside)}\n')
        out.write(f'registers changed: {len(changed)} {" ".join(changed)}\n')
        out.write(f'registers added: {len(added)} {" ".join(added)}\n')
        out.write(f'registers of the routed netlist missing from the new one: {len(missing)} {" ".join(missing[:20])}\n')
        out.write(f'outputs changed: {len(output_changes)} {" ".join(output_changes)}\n')
        out.write(f'cells copied: {len(patch_cells)}\n')
        out.write(f'nets reused: {len(set(reused.values()))}\n')
        out.write(f'solver runs: {prover.runs}\n')
        out.write(f'cells removed: {len(removed)} {" ".join(removed)}\n')
    print(open(arguments.summary).read(), end='')
    if missing or output_changes or outside:
        sys.exit('the new netlist changes registers outside the changed modules, drops registers or changes outputs')


def is_inserted(name):
    return name.startswith(('lockup', 'scan_', 'spare_')) or 'lockup' in name


def nearest_register(name, pins, new, new_sim, routed_registers, locations):
    """The first existing register, by name, whose next state reads the new one."""
    output = pins['Q']
    readers = []
    for register in sorted(routed_registers):
        register_pins = new.instances.get(register, (None, {}))[1]
        if 'D' not in register_pins or register not in locations:
            continue
        seen, stack = set(), [register_pins['D']]
        while stack:
            net = stack.pop()
            if net == output:
                readers.append(register)
                break
            if net in seen:
                continue
            seen.add(net)
            stack.extend(new_sim.inputs_of(net))
        if readers:
            return readers[0]
    raise SystemExit(f'no existing register reads {name}')


def distance(a, b):
    if a is None or b is None:
        return math.inf if a is None else 0
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_def_locations(path):
    locations = {}
    inside = False
    pending = None
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        start = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
        if start:
            pending = start.group(1).replace('\\', '')
        place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if place and pending:
            locations[pending] = (int(place.group(1)), int(place.group(2)))
    return locations


def tcl(text):
    return '{' + text + '}'


def tcl_pins(connections):
    items = []
    for pin, net in connections.items():
        if isinstance(net, tuple):
            items.append(f'{pin} {{{net[0]} {net[1]}}}')
        else:
            items.append(f'{pin} {tcl(net)}')
    return '{' + ' '.join(items) + '}'


if __name__ == '__main__':
    main()
