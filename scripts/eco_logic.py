#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import json
import random
import re
import sys
from collections import defaultdict


def say(text):
    print(f"eco: {text}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'                       # group opening
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'   # simple attribute
    r'|\w+\s*\([^)]*\)\s*;'                            # complex attribute
    r'|(\})', re.S)


def read_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = {'type': 'root', 'name': '', 'attrs': {}, 'groups': []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = {'type': match.group(1), 'name': match.group(2).strip().strip('"'), 'attrs': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]['attrs'][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            if len(stack) == 1:
                raise SystemExit(f"eco: unbalanced braces in {path}")
            stack.pop()
    if len(stack) != 1:
        raise SystemExit(f"eco: {path} ends inside a group")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        self.buses = {}
        self.state = False
        self.clock_gate = False
        self.gate_pins = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        libraries = [g for g in root['groups'] if g['type'] == 'library']
        if not libraries:
            raise SystemExit(f"eco: no library group in {path}")
        bus_types = {}
        for group in libraries[0]['groups']:
            if group['type'] == 'type':
                first, last = int(group['attrs'].get('bit_from', 0)), int(group['attrs'].get('bit_to', 0))
                bus_types[group['name']] = range(min(first, last), max(first, last) + 1)
        for group in libraries[0]['groups']:
            if group['type'] != 'cell':
                continue
            cell = Cell(group['name'])
            cell.clock_gate = 'clock_gating_integrated_cell' in group['attrs']
            for child in group['groups']:
                if child['type'] in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank'):
                    cell.state = True
                if child['type'] == 'bus':
                    cell.buses[child['name']] = child['attrs'].get('direction', '')
                    bits = bus_types.get(child['attrs'].get('bus_type'))
                    if bits is None:
                        raise SystemExit(f"eco: bus {child['name']} of {cell.name} has no known bus_type")
                    for bit in bits:
                        add_pin(cell, {'name': f"{child['name']}[{bit}]", 'attrs': child['attrs']}, '')
                elif child['type'] == 'pin':
                    add_pin(cell, child, '')
            # A cell whose outputs lack a function is a macro and is kept whole
            if any(function is None for function in cell.outputs.values()):
                cell.state = True
            cells[cell.name] = cell
    return cells


def add_pin(cell, group, direction):
    direction = group['attrs'].get('direction', direction)
    for name in group['name'].split(','):
        name = name.strip().strip('"')
        if re.search(r'\[\d+:\d+\]', name):
            continue
        for role in ('clock', 'enable', 'test', 'out'):
            if group['attrs'].get(f'clock_gate_{role}_pin') == 'true':
                cell.gate_pins[role] = name
        if direction == 'input':
            cell.inputs.add(name)
            if group['attrs'].get('clock') == 'true':
                cell.clock_pins.add(name)
        elif direction in ('output', 'inout'):
            function = group['attrs'].get('function') or group['attrs'].get('state_function')
            cell.outputs[name] = function


# Liberty functions as Python expressions on bit vectors

def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and():
        terms = [parse_unary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary():
        if peek() == '!':
            take()
            return '(' + parse_unary() + ' ^ M)'
        token = take()
        if token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError(text)
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'M'
        elif token in inputs:
            value = f"v[{token!r}]"
        else:
            raise ValueError(f"{text}: unknown name {token}")
        while peek() == "'":
            take()
            value = '(' + value + ' ^ M)'
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, M: {expression}")


# Verilog netlists, flat

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def odb_name(escaped):
    return re.sub(r'([/\[\]])', r'\\\1', escaped)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        self.read(path, cells)
        self.link(cells)

    def read(self, path, cells):
        text = open(path).read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1):
                tokens.append(('id', odb_name(match.group(1))))
            elif match.group(2):
                tokens.append(('id', match.group(2)))
            elif match.group(3):
                tokens.append(('const', match.group(3)))
            elif match.group(4):
                tokens.append(('num', match.group(4)))
            else:
                tokens.append(('sym', match.group(5)))
        self.tokens = tokens
        self.position = 0
        self.ranges = {}
        modules = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if value == 'module':
                modules += 1
                if modules > 1:
                    raise SystemExit(f"eco: {path} holds more than one module, a flat netlist is needed")
                self.skip_to(';')
            elif value == 'endmodule':
                continue
            elif value in ('input', 'output', 'inout', 'wire'):
                self.declaration(value)
            elif value == 'assign':
                left = self.expression()
                self.expect('=')
                right = self.expression()
                self.expect(';')
                if len(left) != len(right):
                    raise SystemExit(f"eco: {path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif kind == 'id':
                self.instance(value, cells)
            else:
                raise SystemExit(f"eco: {path}: unexpected '{value}' at token {self.position}")
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise SystemExit(f"eco: {self.path}: expected '{symbol}', found '{value}' at token {self.position}")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self, kind):
        bits = None
        if self.peek() == '[':
            self.take()
            msb = int(self.take()[1])
            self.expect(':')
            lsb = int(self.take()[1])
            self.expect(']')
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.take()[1]
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if bits is not None:
                self.ranges[name] = names
            if kind == 'input':
                self.inputs.extend(names)
            elif kind == 'output':
                self.outputs.extend(names)
            if self.take()[1] == ';':
                break

    def expression(self):
        kind, value = self.take()
        if value == '{':
            bits = []
            while True:
                if self.peek() == '}':
                    self.take()
                    return bits
                bits.extend(self.expression())
                if self.peek() == ',':
                    self.take()
        if kind == 'const':
            width, digits = value.split("'")
            base = digits[0].lower() if digits[0] not in 'sS' else digits[1].lower()
            digits = digits.lstrip('sS')[1:].replace('_', '')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
            width = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind == 'id':
            if self.peek() == '[':
                self.take()
                bit = self.take()[1]
                self.expect(']')
                return [f"{value}[{bit}]"]
            return self.ranges.get(value, [value])
        raise SystemExit(f"eco: {self.path}: unexpected '{value}' in an expression")

    def instance(self, master, cells):
        name = self.take()[1]
        if master not in cells:
            raise SystemExit(f"eco: {self.path}: no Liberty cell for {master} ({name})")
        cell = cells[master]
        self.expect('(')
        pins = {}
        while self.peek() != ')':
            self.expect('.')
            pin = self.take()[1]
            self.expect('(')
            bits = [] if self.peek() == ')' else self.expression()
            self.expect(')')
            if pin in cell.buses:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif len(bits) > 1:
                raise SystemExit(f"eco: {self.path}: {name} pin {pin} takes {len(bits)} bits")
            if self.peek() == ',':
                self.take()
        self.take()
        self.expect(';')
        self.instances[name] = (master, pins)

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 100:
                raise SystemExit(f"eco: {self.path}: assign loop at {name}")
        return name

    def link(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ('port', name)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                if pin in cell.outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco: {self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise SystemExit(f"eco: {self.path}: {master} has no pin {pin}")
        self.output_nets = {port: self.net(port) for port in self.outputs}
        for port, net in self.output_nets.items():
            self.loads[net].append(('port', port))


# Random values of the sources
# Each bus is drawn a block at a time as random bits, all zeros, all ones, a small number, sparse or dense
# bits, so that decodes of one address or state are hit too, which uniform bits would almost never do.

BLOCK = 256
MODES = ('random', 'random', 'zero', 'ones', 'small', 'small', 'sparse', 'dense')


def group_of(name):
    match = re.match(r'^(.*?)\\?\[(\d+)\\?\]((?:\$.*)?)$', name)
    if match:
        return match.group(1) + match.group(3), int(match.group(2))
    return name, 0


class Sources:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.modes = {}

    def mode(self, group, block):
        key = (group, block)
        if key not in self.modes:
            self.modes[key] = random.Random(f"{self.seed}:mode:{group}:{block}").choice(MODES)
        return self.modes[key]

    def value(self, key):
        if key in self.values:
            return self.values[key]
        group, bit = group_of(key)
        generator = random.Random(f"{self.seed}:bits:{key}")
        value = 0
        for block in range(self.width // BLOCK):
            mode = self.mode(group, block)
            if mode == 'random' or (mode == 'small' and bit < 4):
                bits = generator.getrandbits(BLOCK)
            elif mode == 'ones':
                bits = (1 << BLOCK) - 1
            elif mode == 'sparse':
                bits = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
            elif mode == 'dense':
                bits = generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
            else:
                bits = 0
            value |= bits << (block * BLOCK)
        self.values[key] = value
        return value


def simulate(netlist, cells, sources, constants, functions):
    mask = sources.mask
    values = {"1'b0": 0, "1'b1": mask}
    for port in netlist.inputs:
        values[port] = constants[port] * mask if port in constants else sources.value(port)

    # Sequential cells and macros drive values of their own, flops through their state
    pending = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.state:
            pending.append(name)
            continue
        state = {'IQ': sources.value(name)}
        state['IQN'] = state['IQ'] ^ mask
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            if function in ('IQ', 'IQN'):
                values[pins[pin]] = state[function]
            else:
                values[pins[pin]] = sources.value(f"{name}/{pin}")

    # Evaluate the logic in order of its inputs
    waiting = {}
    ready = []
    users = defaultdict(list)
    for name in pending:
        master, pins = netlist.instances[name]
        count = 0
        for pin in cells[master].inputs:
            net = pins.get(pin)
            if net is not None and net not in values and net in netlist.driver:
                count += 1
                users[net].append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    undriven = set()
    done = 0
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {}
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None or (net not in values and net not in netlist.driver):
                undriven.add(f"{name}/{pin}")
                inputs[pin] = 0
            else:
                inputs[pin] = values[net]
        for pin, net in pins.items():
            if pin in cell.outputs:
                values[net] = functions[(master, pin)](inputs, mask)
                for user in users.pop(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        done += 1
    if done != len(pending):
        stuck = [name for name in pending if waiting[name] > 0][:5]
        raise SystemExit(f"eco: {netlist.path}: combinational loop or undriven input near {', '.join(stuck)}")
    return values, undriven


def endpoints(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.state:
            continue
        for pin in cell.inputs - cell.clock_pins:
            if pin in pins:
                points[(name, pin)] = pins[pin]
    for port, net in netlist.output_nets.items():
        points[('port', port)] = net
    return points


def read_locations(path):
    locations = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        raise SystemExit(f"eco: no placed components in {path}")
    return locations


# Tcl form of the patch: every string braced, which holds since no name carries a brace
def tcl_value(value):
    if isinstance(value, dict):
        return '{' + ' '.join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if '{' in text or '}' in text:
        raise SystemExit(f"eco: {text} cannot be written as a braced Tcl word")
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description='Find the cells that take a routed netlist to a new synthesis')
    parser.add_argument('--database', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty file, once a file')
    parser.add_argument('--def', dest='def_file', help='DEF of the routed database, for the nearest of equal nets')
    parser.add_argument('--constant', action='append', default=[], help='PORT=0 or PORT=1 in the database')
    parser.add_argument('--scan-twin', action='append', default=[], help='FLOP=SCAN_FLOP for new flops')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--buffer-penalty', type=float, default=100.0,
                        help='distance (um) by which a logic net may lie farther than a buffered copy')
    parser.add_argument('--output', required=True, help='patch in JSON')
    parser.add_argument('--tcl', help='the patch as a Tcl dict, for the layout script')
    arguments = parser.parse_args()

    # Read the cells and both netlists
    cells = read_liberty(arguments.liberty)
    functions = {}
    for cell in cells.values():
        if cell.state:
            continue
        for pin, function in cell.outputs.items():
            functions[(cell.name, pin)] = compile_function(function, cell.inputs)
    say(f"{len(cells)} Liberty cells, {len(functions)} combinational outputs")
    database = Netlist(arguments.database, cells)
    patched = Netlist(arguments.patched, cells)
    say(f"database netlist {len(database.instances)} cells, patched netlist {len(patched.instances)} cells")
    constants = {}
    for item in arguments.constant:
        port, value = item.split('=')
        if port not in database.inputs:
            raise SystemExit(f"eco: constant {port} is no input port of the database netlist")
        constants[port] = int(value)
    twins = dict(item.split('=') for item in arguments.scan_twin)

    # Simulate both netlists on the same source values
    width = max(BLOCK, arguments.vectors // BLOCK * BLOCK)
    sources = Sources(width, arguments.seed)
    database_values, database_undriven = simulate(database, cells, sources, constants, functions)
    patched_values, patched_undriven = simulate(
        patched, cells, sources, {port: value for port, value in constants.items() if port in patched.inputs}, functions)
    say(f"simulated {width} vectors, undriven inputs: database {len(database_undriven)}, patched {len(patched_undriven)}")

    # Simulate both again with the constant ports free, so that a reused net also equals in the other modes
    # (scan_mode selects the raw reset, for one), which the equivalence proofs with the constants cannot show.
    database_free, _ = simulate(database, cells, sources, {}, functions)
    patched_free, _ = simulate(patched, cells, sources, {}, functions)
    say(f"simulated {width} vectors again with {', '.join(sorted(constants)) or 'no port'} free")

    # Compare the endpoints that both netlists hold
    database_points = endpoints(database, cells)
    patched_points = endpoints(patched, cells)
    new_flops = sorted(name for name, (master, pins) in patched.instances.items()
                       if cells[master].state and name not in database.instances)
    # A sequential cell of the database alone that feeds only pins which the patched netlist lacks (a lockup
    # latch between scan flops, say) is left alone.
    lost_flops = []
    for name, (master, pins) in sorted(database.instances.items()):
        if not cells[master].state or name in patched.instances:
            continue
        loads = [load for pin in cells[master].outputs if pin in pins for load in database.loads.get(pins[pin], ())]
        if any(load[0] == 'port' or load in patched_points for load in loads):
            lost_flops.append(name)
    changed = []
    compared = 0
    for key, net in sorted(patched_points.items()):
        if key[0] in new_flops:
            continue
        if key not in database_points:
            raise SystemExit(f"eco: endpoint {key[0]}/{key[1]} of the patched netlist is missing in the database")
        compared += 1
        if patched_values[net] != database_values[database_points[key]]:
            changed.append(key)
    say(f"{compared} endpoints compared, {len(changed)} changed, {len(new_flops)} new flops and clock gates, "
        f"{len(lost_flops)} database flops missing from the patched netlist")
    for key in changed:
        say(f"changed endpoint {key[0]}/{key[1]}")
    for name in lost_flops:
        say(f"flop only in the database: {name}")
    if lost_flops:
        raise SystemExit("eco: removing flops is not supported")

    # Index the database nets by signature, leaving out clocks and nets that the constants steer
    clock_nets = set()
    for name, (master, pins) in database.instances.items():
        for pin in cells[master].clock_pins:
            if pin in pins:
                clock_nets.add(pins[pin])
    patched_steered = constant_cone(patched, cells, [patched.net(port) for port in constants if port in patched.inputs])
    index = defaultdict(list)
    for net, value in database_values.items():
        if net in clock_nets or net not in database.driver and not net.startswith("1'b"):
            continue
        index[(value, database_free[net])].append(net)

    locations = read_locations(arguments.def_file) if arguments.def_file else {}
    dbu = 1000.0

    def place_of(name):
        return locations.get(name)

    def kind_of(net):
        driver = database.driver.get(net)
        if driver is None or driver[0] == 'port':
            return 'port'
        master = database.instances[driver[0]][0]
        cell = cells[master]
        if not cell.state and len(cell.inputs) == 1 and cell.outputs.get(driver[1], '').strip('() ') in cell.inputs:
            return 'buffer'
        return 'logic'

    # Take the best of the database nets equal to a net: logic over buffers, near the endpoint, not full
    def best_net(candidates, near):
        scored = []
        for net in candidates:
            kind = kind_of(net)
            if kind == 'port' and len(candidates) > 1:
                continue
            driver = database.driver.get(net, (None,))[0]
            distance = 0.0
            if near and driver in locations:
                (x, y), (nx, ny) = locations[driver], near
                distance = (abs(x - nx) + abs(y - ny)) / dbu
            score = distance + (arguments.buffer_penalty if kind == 'buffer' else 0.0)
            if len(database.loads.get(net, ())) >= arguments.max_fanout:
                score += 10 * arguments.buffer_penalty
            scored.append((score, net))
        return min(scored)[1]

    # Walk each changed cone back to nets that the database already holds
    mapping = {}
    new_cells = {}
    new_nets = []
    reused = {}

    def new_net_name():
        name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    def map_net(net, near):
        if net in mapping:
            return mapping[net]
        value = (patched_values[net], patched_free[net])
        if net in patched_steered and value[0] in (0, sources.mask) and value[1] == value[0]:
            raise SystemExit(f"eco: patched net {net} is held constant only by the constant ports, and a tie "
                             "cell of the database would stand in for it")
        if value in index:
            chosen = best_net(index[value], near)
            mapping[net] = chosen
            reused[chosen] = net
            return chosen
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: patched net {net} has no driver and no equal in the database")
        name, pin = driver
        if name == 'port':
            raise SystemExit(f"eco: input port {net} of the patched netlist has no equal in the database")
        master, pins = patched.instances[name]
        if cells[master].state and name not in new_flops:
            raise SystemExit(f"eco: output {name}/{pin} of a kept cell differs between the netlists")
        mapping[net] = new_net_name()
        if name in new_flops:
            return mapping[net]
        cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
        new_cells[name] = {'name': cell_name, 'master': master, 'source': name, 'pins': {}}
        for input_pin in sorted(cells[master].inputs):
            if input_pin in pins:
                new_cells[name]['pins'][input_pin] = map_net(pins[input_pin], near)
        for output_pin in cells[master].outputs:
            if output_pin in pins:
                new_cells[name]['pins'][output_pin] = map_net(pins[output_pin], near) \
                    if pins[output_pin] != net else mapping[net]
        return mapping[net]

    moves = []
    for name, pin in changed:
        near = place_of(name) if name != 'port' else None
        target = map_net(patched_points[(name, pin)], near)
        moves.append({'inst': name, 'pin': pin, 'net': target, 'from': database_points[(name, pin)]})

    # New flops take their scan twin, their inputs as mapped and the clock of their gate
    # A pin that a constant port drives through buffers alone (a gate's test enable from scan_en, say) is left
    # to the layout script, which hangs it on that port's tree.
    flops = []
    gates = []
    for name in new_flops:
        master, pins = patched.instances[name]
        cell = cells[master]
        if not cell.clock_gate and (len(cell.clock_pins) != 1 or 'Q' not in cell.outputs):
            raise SystemExit(f"eco: new cell {name} ({master}) is neither a flop nor a clock gate")
        near = None
        for output in cell.outputs:
            for load, _ in patched.loads.get(pins.get(output, ''), ()):
                if load in database.instances:
                    near = place_of(load)
        connections = {}
        trees = {}
        clock = None
        for pin, net in sorted(pins.items()):
            if pin in cell.clock_pins:
                clock = clock_source(patched, cells, net)
                clock['pin_of_cell'] = pin
                if 'inst' in clock:
                    clock['new'] = clock['inst'] in new_flops
                continue
            if pin in cell.outputs:
                connections[pin] = map_net(net, near)
        for pin, net in sorted(pins.items()):
            if pin in cell.inputs and pin not in cell.clock_pins:
                port = buffered_port(patched, cells, net)
                if port in constants:
                    trees[pin] = port
                else:
                    connections[pin] = map_net(net, near)
        if clock is None:
            raise SystemExit(f"eco: new cell {name} has no clock")
        if name in database.instances:
            raise SystemExit(f"eco: new flop {name} already names a database cell")
        entry = {'name': name, 'master': twins.get(master, master), 'source_master': master,
                 'pins': connections, 'clock': clock, 'trees': trees}
        if cell.clock_gate:
            entry['gate_pins'] = cell.gate_pins
            gates.append(entry)
        else:
            flops.append(entry)

    # Find database cells that lose every load
    moved_pins = {(move['inst'], move['pin']) for move in moves}
    dead = []
    front = [move['from'] for move in moves]
    lost = set()
    while front:
        net = front.pop()
        loads = [load for load in database.loads.get(net, ()) if load not in moved_pins]
        if any(load[0] == 'port' or load[0] not in lost for load in loads):
            continue
        driver = database.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        master, pins = database.instances[driver[0]]
        if cells[master].state or driver[0] in lost:
            continue
        outputs = [pins[out] for out in cells[master].outputs if out in pins]
        if any(database.loads.get(other) and other != net for other in outputs):
            continue
        lost.add(driver[0])
        dead.append({'name': driver[0], 'master': master})
        front.extend(pins[pin] for pin in sorted(cells[master].inputs) if pin in pins)

    # Write the patch and sum it up
    patch = {
        'database': arguments.database,
        'patched': arguments.patched,
        'vectors': width,
        'cells': sorted(new_cells.values(), key=lambda cell: cell['name']),
        'nets': new_nets,
        'flops': flops,
        'gates': gates,
        'moves': moves,
        'reused': sorted(reused),
        'dead': dead,
    }
    with open(arguments.output, 'w') as file:
        json.dump(patch, file, indent=1)
        file.write('\n')
    if arguments.tcl:
        with open(arguments.tcl, 'w') as file:
            file.write(f"# Generated by scripts/eco_logic.py from {arguments.database} and {arguments.patched}\n")
            file.write(f"set patch {tcl_value(patch)}\n")
    masters = defaultdict(int)
    for cell in new_cells.values():
        masters[cell['master']] += 1
    for flop in flops + gates:
        masters[flop['master']] += 1
    say(f"new cells by master: {', '.join(f'{m} {n}' for m, n in sorted(masters.items())) or 'none'}")
    for flop in flops:
        say(f"new flop {flop['name']} ({flop['master']}), clock from {flop['clock']}, tree pins {flop['trees']}")
    for gate in gates:
        say(f"new clock gate {gate['name']} ({gate['master']}), clock from {gate['clock']}, tree pins {gate['trees']}")
    say(f"{len(new_nets)} new nets, {len(reused)} database nets reused: {' '.join(sorted(reused))}")
    for move in moves:
        say(f"move {move['inst']}/{move['pin']} from {move['from']} to {move['net']}")
    say(f"dead cells (kept): {len(dead)} {' '.join(cell['name'] + ' (' + cell['master'] + ')' for cell in dead)}")
    say(f"patch written to {arguments.output}")


def constant_cone(netlist, cells, nets):
    cone = set()
    front = list(nets)
    while front:
        net = front.pop()
        if net in cone:
            continue
        cone.add(net)
        for load, pin in netlist.loads.get(net, ()):
            if load == 'port' or cells[netlist.instances[load][0]].state:
                continue
            master, pins = netlist.instances[load]
            front.extend(pins[out] for out in cells[master].outputs if out in pins)
    return cone


# The input port that drives a net through buffers alone, or None
def buffered_port(netlist, cells, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == 'port':
            return driver[1]
        master, pins = netlist.instances[driver[0]]
        cell = cells[master]
        inputs = [pin for pin in cell.inputs if pin in pins]
        if cell.state or len(inputs) != 1 or cell.outputs.get(driver[1], '').strip('() ') != inputs[0]:
            return None
        net = pins[inputs[0]]
    return None


def clock_source(netlist, cells, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco: clock net {net} has no driver")
        if driver[0] == 'port':
            return {'port': driver[1]}
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell.state:
            return {'inst': name, 'pin': pin, 'master': master}
        inputs = [p for p in cell.inputs if p in pins]
        if len(inputs) != 1:
            raise SystemExit(f"eco: clock net {net} passes {name}, which is neither buffer nor gate")
        net = pins[inputs[0]]
    raise SystemExit(f"eco: clock of {net} not found within 64 cells")


if __name__ == '__main__':
    main()
