#!/usr/bin/env python3
"""Derive a metal-only patch from a changed RTL's netlist and a release's layout."""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

WIDTH = 8192
SEGMENT = 1024
MASK = (1 << WIDTH) - 1
SPARE_NAME = re.compile(r'^spare_c(\d+)_([a-z0-9]+)_(\d+)$')
SPARE_LOGIC = ['sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_nand3_1', 'sg13g2_nor3_1',
               'sg13g2_a21oi_1', 'sg13g2_o21ai_1', 'sg13g2_mux2_1', 'sg13g2_xor2_1', 'sg13g2_buf_4']
SPARE_FLOP = 'sg13g2_sdfrbpq_1'
MAX_FANOUT = 8
# Output transition that a tapped net's driver may reach at the slow corner,
# under the constraints' 0.87 ns, and the load of a new branch's wire.
SLEW_TARGET = 0.65
INPUT_SLEW = 0.64
# A buffer is only worth its cluster where it stands this much nearer the
# driver than the gate it feeds.
BUFFER_GAIN = 60.0
# A weak cut net is given up only where that costs at most this many more
# spare cells, so that the change never rebuilds the release's arithmetic.
EXPANSION_CELLS = 4
WIRE_LOAD = 0.0002
CLOCK_REACH = 150.0
# A gate stands within this distance of its latest input where the
# clusters there have the cells of some mapping.
GATE_REACH = 400.0


class Failure(Exception):
    pass


# Liberty

def liberty_groups(text, start, end):
    """Yield (kind, name, body_start, body_end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def read_liberty(path):
    text = Path(path).read_text()
    library = next(liberty_groups(text, 0, len(text)))
    cells = {}
    for kind, name, start, end in liberty_groups(text, library[2], library[3]):
        if kind != 'cell':
            continue
        body = text[start:end]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        pins = {}
        next_state = None
        state_names = ()
        for pin_kind, pin_name, pin_start, pin_end in liberty_groups(text, start, end):
            pin_body = text[pin_start:pin_end]
            if pin_kind == 'pin':
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin_name] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
            elif pin_kind == 'ff':
                state_names = tuple(part.strip() for part in pin_name.split(','))
                found = re.search(r'next_state\s*:\s*"([^"]*)"', pin_body)
                next_state = found.group(1) if found else None
        cells[name] = {'pins': pins, 'sequential': sequential, 'next_state': next_state, 'state': state_names}
    return cells


def drive_limits(path, target):
    """For each cell's output pin, the load in pF at which its slowest output transition reaches target ns,
    at an input transition of INPUT_SLEW, and each input pin's capacitance."""
    text = Path(path).read_text()
    library = next(liberty_groups(text, 0, len(text)))
    limits = {}
    inputs = {}
    for kind, name, start, end in liberty_groups(text, library[2], library[3]):
        if kind != 'cell':
            continue
        for pin_kind, pin_name, pin_start, pin_end in liberty_groups(text, start, end):
            if pin_kind != 'pin':
                continue
            body = text[pin_start:pin_end]
            if re.search(r'direction\s*:\s*"?input', body):
                found = re.search(r'\bcapacitance\s*:\s*([0-9.]+)', body)
                inputs[(name, pin_name)] = float(found.group(1)) if found else 0.0
                continue
            ceiling = re.search(r'max_capacitance\s*:\s*([0-9.]+)', body)
            limit = float(ceiling.group(1)) if ceiling else 0.3
            for table in re.finditer(r'(rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                                     r'index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', body, re.S):
                slews = [float(value) for value in table.group(2).split(',')]
                loads = [float(value) for value in table.group(3).split(',')]
                rows = [[float(value) for value in row.split(',')]
                        for row in re.findall(r'"([^"]*)"', table.group(4))]
                row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - INPUT_SLEW))]
                for index in range(1, len(loads)):
                    if row[index] >= target:
                        share = (target - row[index - 1]) / (row[index] - row[index - 1])
                        limit = min(limit, loads[index - 1] + share * (loads[index] - loads[index - 1]))
                        break
            limits[(name, pin_name)] = limit
    return limits, inputs


def spef_loads(path):
    """Total capacitance of each net in pF, from a SPEF."""
    names = {}
    loads = {}
    scale = 1.0
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*C_UNIT'):
                words = line.split()
                scale = float(words[1]) * {'PF': 1.0, 'FF': 1e-3}[words[2].upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*PORTS') or line.startswith('*D_NET'):
                section = None
            if section == 'map' and line.startswith('*') and not line.startswith('*NAME_MAP'):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1].replace('\\', '')
            if line.startswith('*D_NET'):
                words = line.split()
                loads[names.get(words[1], words[1].replace('\\', ''))] = float(words[2]) * scale
    return loads


def parse_function(text):
    """Liberty function to a nested tuple: ('not', x), ('and', a, b), ('or', ..), ('xor', ..), pin name or constant."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()'*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise Failure(f'liberty function {text!r}: no closing parenthesis')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = token
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise Failure(f'liberty function {text!r} not read to its end')
    return node


def evaluate(node, values):
    if isinstance(node, str):
        return values[node]
    kind = node[0]
    if kind == 'const':
        return MASK if node[1] else 0
    if kind == 'not':
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# Verilog netlists as written by synthesis and the router

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        module = re.search(r'\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule', text, re.S)
        if not module:
            raise Failure(f'{path}: no module')
        self.name = module.group(1)
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.widths = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output', 'inout', 'wire'):
                rest = words[1] if len(words) > 1 else ''
                bus = re.match(r'\[(\d+):(\d+)\]\s*(.*)$', rest, re.S)
                names = bus.group(3) if bus else rest
                for name in [part.strip() for part in names.split(',') if part.strip()]:
                    bits = [name] if not bus else [f'{name}[{index}]' for index in
                                                   self.bit_range(int(bus.group(1)), int(bus.group(2)))]
                    if bus:
                        self.widths[name] = (int(bus.group(1)), int(bus.group(2)))
                    if keyword == 'input':
                        self.inputs += bits
                    elif keyword == 'output':
                        self.outputs += bits
                continue
            if keyword == 'assign':
                raise Failure(f'{path}: assign statements are not read: {statement[:80]}')
            instance = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
            if not instance:
                raise Failure(f'{path}: cannot read statement {statement[:80]!r}')
            cell, name, connections = instance.group(1), instance.group(2).strip(), instance.group(3)
            name = name.lstrip('\\')
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
                pins[pin] = self.expand(expression.strip())
            self.instances[name] = (cell, pins)

    @staticmethod
    def bit_range(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    @staticmethod
    def statements(body):
        current = []
        for token in re.findall(r'\\\S+\s|[^;\\]+|;|\\', body):
            if token == ';':
                yield ''.join(current).strip()
                current = []
            else:
                current.append(token)

    def expand(self, expression):
        if not expression:
            return []
        if expression.startswith('{'):
            parts = re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])
            nets = []
            for part in parts:
                nets += self.expand(part.strip())
            return nets
        if re.match(r"\d+'[bh]", expression):
            width, value = re.match(r"(\d+)'([bh][0-9a-fA-F]+)", expression).groups()
            number = int(value[1:], 2 if value[0] == 'b' else 16)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = expression.lstrip('\\').strip()
        bus = re.match(r'^(\S+)\[(\d+):(\d+)\]$', name)
        if bus:
            return [f'{bus.group(1)}[{index}]' for index in self.bit_range(int(bus.group(2)), int(bus.group(3)))]
        if name in self.widths:
            high, low = self.widths[name]
            return [f'{name}[{index}]' for index in self.bit_range(high, low)]
        return [name]


# Signatures by random simulation. Registers, latches, clock gates and
# macros are cut points, named by instance and pin, so that both netlists
# see the same values wherever a register keeps its name.

def pattern(key, seed):
    """Random values with a bias that changes by segment, so that wide ORs and ANDs of
    registers still show every input in some patterns."""
    generator = random.Random(f'{seed}:{key}')
    value = 0
    for segment, (kind, count) in enumerate([('and', 1), ('and', 2), ('and', 3), ('and', 4),
                                             ('and', 6), ('or', 2), ('or', 3), ('or', 5)]):
        bits = (1 << SEGMENT) - 1 if kind == 'and' else 0
        for _ in range(count):
            word = generator.getrandbits(SEGMENT)
            bits = bits & word if kind == 'and' else bits | word
        value |= bits << (segment * SEGMENT)
    return value


class Simulation:
    def __init__(self, netlist, cells, holds, seed, forced=None, forced_nets=None):
        self.netlist = netlist
        self.cells = cells
        self.forced = forced or {}
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.values.update(forced_nets or {})
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        known = set(netlist.inputs)
        for name, (cell, pins) in netlist.instances.items():
            model = cells.get(cell)
            if model:
                for pin, nets in pins.items():
                    if model['pins'].get(pin, ('input', None))[0] == 'output':
                        known.update(nets)
        for name, (cell, pins) in netlist.instances.items():
            model = cells.get(cell)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if model:
                        direction = model['pins'].get(pin, ('input', None))[0]
                    else:
                        direction = 'input' if net in known or net.startswith("1'b") else 'output'
                    key = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - position}]'
                    if direction == 'output':
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        self.holds = holds
        for port in netlist.inputs:
            self.values[port] = holds.get(port, pattern(('port', port), seed))
        self.seed = seed

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.cells[cell]['pins'][pin][1])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            model = self.cells.get(cell)
            if model is None or model['sequential'] or instance in self.forced:
                forced = self.forced.get(instance)
                self.values[current] = forced if forced is not None else pattern((instance, pin), self.seed)
                if model and model['sequential'] and model['pins'].get(pin, (None, None))[1] and forced is None:
                    # QN of a register is the complement of its Q
                    text = model['pins'][pin][1]
                    if text.strip() in model['state'][1:2]:
                        self.values[current] = ~pattern((instance, 'Q'), self.seed) & MASK
                stack.pop()
                continue
            inputs = {}
            missing = False
            for input_pin, (direction, _) in model['pins'].items():
                if direction != 'input':
                    continue
                nets = pins.get(input_pin)
                if not nets:
                    inputs[input_pin] = 0
                    continue
                if nets[0] not in self.values:
                    stack.append(nets[0])
                    missing = True
                else:
                    inputs[input_pin] = self.values[nets[0]]
            if missing:
                if len(stack) > 200000:
                    raise Failure(f'combinational loop through {current}')
                continue
            self.values[current] = evaluate(self.function(cell, pin), inputs)
            stack.pop()
        return self.values[net]

    def clock_enable(self, net):
        """The enable of the clock gates between a register's clock pin and its root."""
        enable = MASK
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            cell, pins = self.netlist.instances[instance]
            model = self.cells.get(cell)
            if model is None:
                break
            inputs = [name for name, (direction, _) in model['pins'].items() if direction == 'input']
            if 'GATE' in inputs and 'CLK' in inputs:
                gate = self.value(pins['GATE'][0]) if pins.get('GATE') else 0
                if pins.get('SCE'):
                    gate |= self.value(pins['SCE'][0])
                enable &= gate
                net = pins['CLK'][0]
            elif len(inputs) == 1 and not model['sequential'] and pins.get(inputs[0]):
                net = pins[inputs[0]][0]
            else:
                break
        return enable

    def next_state(self, instance):
        """The state after an edge at the root of the register's clock, clock gates included."""
        cell, pins = self.netlist.instances[instance]
        model = self.cells[cell]
        values = {}
        for pin, (direction, _) in model['pins'].items():
            if direction == 'input':
                nets = pins.get(pin)
                values[pin] = self.value(nets[0]) if nets else 0
        loaded = evaluate(parse_function(model['next_state']), values)
        enable = self.clock_enable(pins['CLK'][0]) if pins.get('CLK') else MASK
        held = self.value(pins['Q'][0]) if pins.get('Q') else pattern((instance, 'Q'), self.seed)
        return (loaded & enable) | (held & ~enable & MASK)


# Layout

def read_placement(def_path):
    text = Path(def_path).read_text()
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    places = {}
    for name, x, y in re.findall(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                 section.group(1)):
        places[name.replace('\\', '')] = (int(x), int(y))
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    spelled = {}
    for name in re.findall(r'(?m)^\s*-\s+(\S+)', section.group(1)):
        spelled[name.replace('\\', '')] = name
    nets = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    high = set()
    for entry in re.split(r'(?m)^\s*-\s+', nets.group(1))[1:]:
        name = entry.split(None, 1)[0]
        spelled[name.replace('\\', '')] = name
        if re.search(r'\b(Metal5|TopMetal\d)\b', entry):
            high.add(name.replace('\\', ''))
    return places, units, spelled, high


# A match found by simulation is taken only once a SAT proof over the two
# cones, with the registers' outputs as free inputs, shows it to hold.

def cone_assigns(simulation, net, prefix, leaves, stops=None):
    """Verilog assignments of the combinational cone in front of net, its leaves named by register pin.
    stops: nets that are given a name already, and whose own cones are not followed."""
    netlist = simulation.netlist
    cells = simulation.cells
    assigns = []
    names = dict(stops or {})
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            names[current] = current
            stack.pop()
            continue
        if current in simulation.values and current in netlist.inputs:
            held = simulation.values[current]
            if held in (0, MASK) and current in simulation.holds:
                names[current] = "1'b1" if held else "1'b0"
            else:
                names[current] = leaves.setdefault(('port', current), f'l{len(leaves)}')
            stack.pop()
            continue
        if current not in simulation.driver:
            names[current] = "1'b0"
            stack.pop()
            continue
        instance, pin = simulation.driver[current]
        cell, pins = netlist.instances[instance]
        model = cells.get(cell)
        if model is None or model['sequential']:
            names[current] = leaves.setdefault((instance, pin), f'l{len(leaves)}')
            stack.pop()
            continue
        waiting = [pins[input_pin][0] for input_pin, (direction, _) in model['pins'].items()
                   if direction == 'input' and pins.get(input_pin) and pins[input_pin][0] not in names]
        if waiting:
            stack += waiting
            continue
        inputs = {input_pin: (names[pins[input_pin][0]] if pins.get(input_pin) else "1'b0")
                  for input_pin, (direction, _) in model['pins'].items() if direction == 'input'}
        names[current] = f'{prefix}{len(assigns)}'
        assigns.append((names[current], verilog(simulation.function(cell, pin), inputs)))
        stack.pop()
    return assigns, names[net]


def compare_cones(leaves, assigns, reference, implementation, work, counterexample=False):
    """Whether two functions of the leaves, over the assignments, are equal, and where they are not, one
    leaf value each that tells them apart if counterexample is asked."""
    ports = ', '.join([f'input {name}' for name in sorted(set(leaves.values()))])

    def body(chosen):
        return (''.join(f'  wire {name};\n' for name, _ in chosen) +
                ''.join(f'  assign {name} = {text};\n' for name, text in chosen))

    # The equivalence tool, where the build names one, gets each side as a
    # design of its own with only the assignments it reads, and Yosys's sat
    # gets a miter of both.
    prover = os.environ.get('ECO_PROVER')
    if prover:
        sides = []
        for side, output in (('reference', reference), ('implementation', implementation)):
            needed = set(re.findall(r'\w+', output))
            chosen = []
            for name, text in reversed(assigns):
                if name in needed:
                    needed.update(re.findall(r'\w+', text))
                    chosen.append((name, text))
            source = work / f'{side}.v'
            source.write_text(f'module cone({ports}, output y);\n{body(chosen[::-1])}  assign y = {output};\nendmodule\n')
            sides.append(str(source))
        result = subprocess.run([prover, *sides, 'cone', str(work / 'prover')], capture_output=True, text=True)
        if result.returncode == 0:
            return True, None
        if result.returncode != 1:
            raise Failure(f'a cut proof gave no verdict (exit {result.returncode}): {result.stderr.strip()[-400:]}')
        if not counterexample:
            return False, None
        bits = dict(line.split() for line in (work / 'prover' / 'counterexample.txt').read_text().splitlines())
    else:
        source = work / 'proof.v'
        miter = f'  assign miter = {reference} ^ ({implementation});\n'
        source.write_text(f'module proof({ports}, output miter);\n{body(assigns)}{miter}endmodule\n')
        if not counterexample:
            result = subprocess.run(['yosys', '-q', '-p', f'read_verilog {source}; prep -top proof; sat -prove miter 0 -verify'],
                                    capture_output=True, text=True)
            return result.returncode == 0, None
        result = subprocess.run(['yosys', '-p', f'read_verilog {source}; prep -top proof; sat -prove miter 0 -show-inputs'],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f'a cut proof did not run: {result.stderr[-300:]}')
        if 'SAT proof finished - no model found: SUCCESS!' in result.stdout:
            return True, None
        if 'SAT proof finished - model found: FAIL!' not in result.stdout:
            raise Failure('a cut proof gave no verdict')
        bits = dict(re.findall(r'^\s+\\(l\d+)\s+\S+\s+\S+\s+([01])\s*$', result.stdout, re.M))

    # the counterexample, by leaf
    found = {key: int(bits[name]) for key, name in leaves.items() if name in bits}
    if len(found) != len(bits) or len(found) != len(leaves) or set(bits.values()) - {'0', '1'}:
        raise Failure('the counterexample of a cut proof could not be read')
    return False, found


def prove(new_sim, new_net, old_sim, old_expression, work):
    """old_expression: a function of old nets given as (text with {net} fields, [nets])."""
    leaves = {}
    new_assigns, new_name = cone_assigns(new_sim, new_net, 'n', leaves)
    old_assigns = []
    old_names = []
    for net in old_expression[1]:
        assigns, name = cone_assigns(old_sim, net, f'o{len(old_names)}_', leaves)
        old_assigns += assigns
        old_names.append(name)
    return compare_cones(leaves, new_assigns + old_assigns, new_name, old_expression[0].format(*old_names), work)[0]


def prove_substituted(new_sim, target, substitutes, old_sim, work):
    """target, a net of the new netlist, keeps its function where each node of substitutes is replaced by a
    function of old nets, given as (text with {net} fields, [nets]): the nodes need only agree with those
    functions where target can see them."""
    leaves = {}
    stops = {}
    assigns = []
    for index, (node, (text, nets)) in enumerate(sorted(substitutes.items())):
        names = []
        for net in nets:
            cone, name = cone_assigns(old_sim, net, f'o{index}_{len(names)}_', leaves)
            assigns += cone
            names.append(name)
        stops[node] = f's{index}'
        assigns.append((f's{index}', text.format(*names)))
    reference, reference_name = cone_assigns(new_sim, target, 'n', leaves)
    replaced, replaced_name = cone_assigns(new_sim, target, 'm', leaves, stops)
    try:
        return compare_cones(leaves, assigns + reference + replaced, reference_name, replaced_name, work,
                             counterexample=True)
    except Failure as error:
        raise Failure(f'{error}, proving {target}') from None


# Mapping of a small function onto the spare cell types

def verilog(node, names):
    if isinstance(node, str):
        return names[node]
    kind = node[0]
    if kind == 'const':
        return f"1'b{node[1]}"
    if kind == 'not':
        return f'~({verilog(node[1], names)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(node[1], names)} {operator} {verilog(node[2], names)})'


def map_function(assigns, inputs, liberty, work, allowed=tuple(SPARE_LOGIC)):
    """Map the cone (assignments over inputs x0.. to y) onto the spare cell types."""
    ports = ', '.join(f'input x{index}' for index in range(len(inputs)))
    wires = ''.join(f'  wire {left};\n' for left, _ in assigns if left != 'y')
    body = ''.join(f'  assign {left} = {right};\n' for left, right in assigns)
    source = work / 'cone.v'
    source.write_text(f'module cone({ports}, output y);\n{wires}{body}endmodule\n')
    mapped = work / 'cone_mapped.v'
    allowed = set(allowed)
    cells = read_liberty(liberty)
    banned = sorted(name for name in cells if name not in allowed)
    ban_file = work / 'dont_use.txt'
    ban_file.write_text(''.join(f'-dont_use {name}\n' for name in banned))
    script = (f'read_verilog {source}; synth -top cone -flatten; '
              f'abc -liberty {liberty} ' + ' '.join(f'-dont_use {name}' for name in banned) +
              f'; opt_clean; write_verilog -noattr {mapped}')
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f'mapping of a cone failed: {result.stderr[-400:]}')
    return Path(mapped).read_text()


# Patch

class Patch:
    def __init__(self, old, places, units):
        self.old = old
        self.places = places
        self.units = units
        self.lines = []
        self.used = set()
        self.counter = defaultdict(int)
        self.spares = defaultdict(list)
        self.tapped = defaultdict(int)
        self.added_loads = defaultdict(int)
        for name, (cell, pins) in old.instances.items():
            match = SPARE_NAME.match(name)
            if match and name in places:
                self.spares[cell].append((int(match.group(1)), name))
        self.clusters = defaultdict(list)
        for cell, names in self.spares.items():
            for cluster, name in names:
                self.clusters[cluster].append(places[name])
        self.centres = {cluster: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
                        for cluster, spots in self.clusters.items()}

    def distance(self, a, b):
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / self.units

    def nearest_clusters(self, spot):
        return sorted(self.centres, key=lambda cluster: self.distance(self.centres[cluster], spot))

    def free(self, cell, cluster):
        for number, name in sorted(self.spares[cell]):
            if number == cluster and name not in self.used:
                return name
        return None

    def take(self, cell, clusters):
        for cluster in clusters:
            for number, name in sorted(self.spares[cell]):
                if number == cluster and name not in self.used:
                    self.used.add(name)
                    return name
        raise Failure(f'no free spare {cell} in any cluster')

    def trial_cost(self, kinds, spot):
        """Summed distance from the spot of the spares that a mapping would take."""
        saved = set(self.used)
        try:
            return sum(self.distance(self.places[self.take(kind, self.nearest_clusters(spot))], spot)
                       for kind in kinds)
        finally:
            self.used = saved

    def net(self, stem):
        self.counter[stem] += 1
        name = f'eco_{stem}_{self.counter[stem]}'
        self.lines.append(f'create_net {name}')
        return name

    def connect(self, instance, pin, net):
        cell, pins = self.old.instances[instance]
        if pins.get(pin):
            self.lines.append(f'disconnect {instance} {pin}')
        self.lines.append(f'connect {instance} {pin} {net}')
        self.added_loads[net] += 1

    def comment(self, text):
        self.lines.append('')
        self.lines += [f'# {line}' for line in text.split('\n')]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help="the release's final netlist")
    parser.add_argument('--new', required=True, help="the changed RTL's netlist after synthesis")
    parser.add_argument('--def', dest='def_path', required=True, help="the release's final DEF")
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held in functional mode')
    parser.add_argument('--inserted', action='append', default=[],
                        help='output ports that the layout adds or rewires (glob), not compared')
    parser.add_argument('--metal', type=int, help='metal revision that the patch sets')
    parser.add_argument('--title', default='Metal-only change')
    parser.add_argument('--stem', default='change', help='stem of new net names')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--home', action='append', default=[],
                        help='REGISTER=CLUSTER: a new register whose flop and cone go into that cluster first')
    parser.add_argument('--expansion', type=int, default=EXPANSION_CELLS,
                        help='spare cells that giving up a weak cut net may add at each step')
    parser.add_argument('--spef', help="the release's extraction at the slow corner, for the loads on tapped nets")
    parser.add_argument('--care', action='store_true',
                        help="cut a register's new logic also at release nets that agree with it where the register sees them")
    parser.add_argument('--nearest-pin', action='store_true',
                        help="count a new branch's wire from the tapped net's nearest pin, not from its driver")
    parser.add_argument('--avoid', action='append', default=[],
                        help='spare cell that the router cannot enter, left out of the mapping')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    if old.name != new.name:
        raise Failure(f'the netlists hold {old.name} and {new.name}')
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split('=')
        holds[port] = MASK if value == '1' else 0
    places, units, spelled, high_nets = read_placement(arguments.def_path)
    limits, pin_loads = drive_limits(arguments.liberty, SLEW_TARGET)
    net_loads = spef_loads(arguments.spef) if arguments.spef else {}
    added_load = defaultdict(float)
    report = []

    old_sim = Simulation(old, cells, holds, arguments.seed)
    new_sim = Simulation(new, cells, holds, arguments.seed)

    def registers(netlist):
        found = {}
        for name, (cell, _) in netlist.instances.items():
            model = cells.get(cell)
            if model and model['next_state'] and not SPARE_NAME.match(name):
                found[name] = cell
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise Failure(f'{len(removed)} registers of the release are gone from the new netlist: {removed[:5]}')
    changed = [name for name in sorted(set(new_registers) & set(old_registers))
               if new_sim.next_state(name) != old_sim.next_state(name)]
    outputs = [port for port in new.outputs if new_sim.value(port) != old_sim.value(port)
               and not any(fnmatch.fnmatchcase(port, glob) for glob in arguments.inserted)]
    report.append(f'registers: {len(new_registers)} in the new netlist, {len(added)} added, {len(changed)} with a new next state')
    report += [f'added register {name}' for name in added] + [f'changed register {name}' for name in changed]
    if outputs:
        raise Failure(f'outputs that change without a register: {outputs[:5]}')
    if not added and not changed:
        report.append('no register changes its next state: the patch sets the metal revision alone')

    # old nets by signature, either polarity
    candidates = defaultdict(list)
    for net in list(old_sim.driver) + old.inputs:
        if net.startswith('spare_c'):
            continue
        value = old_sim.value(net)
        if value in (0, MASK):
            continue
        candidates[value].append((net, False))
        candidates[~value & MASK].append((net, True))
    table = {}
    spot_of_use = {}

    proofs = {'run': 0, 'failed': 0}
    proven = {}

    def proven_options(node, tries=3, spot=None):
        """Release nets, either polarity and with room for a load, proved to be the node; with a spot,
        also those whose pins come nearest it."""
        key = node if spot is None else (node, round(spot[0] / units / 50), round(spot[1] / units / 50))
        if key not in proven:
            if spot is None:
                options = sorted((inverted, len(old_sim.loads[net]), net)
                                 for net, inverted in candidates[new_sim.value(node)]
                                 if len(old_sim.loads[net]) < MAX_FANOUT)
            else:
                options = sorted((inverted, round(min((patch.distance(place, spot) for place in pin_spots(net)),
                                                      default=1e9) / 50), net)
                                 for net, inverted in candidates[new_sim.value(node)]
                                 if len(old_sim.loads[net]) < MAX_FANOUT)
            found = []
            for inverted, _, net in options[:tries]:
                if spot is not None and (net, inverted) in proven_options(node):
                    found.append((net, inverted))
                    continue
                proofs['run'] += 1
                if prove(new_sim, node, old_sim, ('~{0}' if inverted else '{0}', [net]), work):
                    found.append((net, inverted))
                else:
                    proofs['failed'] += 1
            proven[key] = found
        return proven[key]

    def pick(node, spot=None):
        """The proved release net of a node: one whose driver carries a branch to the spot first, then the true
        polarity, then one below Metal5, then the nearest."""
        options = []
        nets = list(proven_options(node))
        if arguments.nearest_pin and spot is not None:
            nets += [item for item in proven_options(node, spot=spot) if item not in nets]
        for net, inverted in nets:
            if len(old_sim.loads[net]) + patch.added_loads[net] >= MAX_FANOUT:
                continue
            place = old_driver_place(net) if net in old_sim.driver else None
            distance = patch.distance(place, spot) if place and spot else 0
            if arguments.nearest_pin and spot is not None:
                distance = min((patch.distance(other, spot) for other in pin_spots(net)), default=distance)
            short = spot is not None and headroom(net, spot, 'sg13g2_nand2_1', 'A') < 0
            options.append((short, inverted, net in high_nets, distance, net))
        if not options:
            raise Failure(f'no release net with fewer than {MAX_FANOUT} loads is proved to be {node}')
        _, inverted, _, _, net = min(options)
        return net, inverted

    for value in candidates:
        table[value] = candidates[value][0]

    added_q = {}
    for name in added:
        _, pins = new.instances[name]
        added_q[pins['Q'][0]] = name

    depths = {}

    def depth(net):
        """Cells between the registers or ports and a release net, a measure of how late it settles."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = old_sim.driver.get(current)
            model = cells.get(old.instances[driver[0]][0]) if driver else None
            if not driver or not model or model['sequential']:
                depths[current] = 0
                stack.pop()
                continue
            pins = old.instances[driver[0]][1]
            inputs = [pins[pin][0] for pin, (direction, _) in model['pins'].items()
                      if direction == 'input' and pins.get(pin)]
            waiting = [item for item in inputs if item not in depths]
            if waiting:
                stack += waiting
                continue
            depths[current] = 1 + max((depths[item] for item in inputs), default=0)
            stack.pop()
        return depths[net]

    buffer_driver = {}
    buffered = {}
    flop_of_net = {}

    def branch_load(net, place, cell, pin):
        driver = old_sim.driver.get(net)
        start = places.get(driver[0]) if driver else None
        if arguments.nearest_pin and net in old_sim.driver:
            # the branch joins the net at its pin nearest the new gate
            start = min(pin_spots(net), key=lambda spot: patch.distance(spot, place), default=start)
        if net in buffer_driver:
            start = places[buffer_driver[net]]
        if net in flop_of_net:
            start = places[flop_of_net[net]]
        length = 1.3 * patch.distance(start, place) if start else 0.0
        return length * WIRE_LOAD + pin_loads.get((cell, pin), 0.0)

    def headroom(net, place, cell, pin):
        """Load in pF that the net's driver has to spare once a pin at place joins it."""
        if net in buffer_driver:
            return (limits[('sg13g2_buf_4', 'X')] - added_load[net]
                    - branch_load(net, place, cell, pin))
        if net in flop_of_net:
            return (limits[(SPARE_FLOP, 'Q')] - added_load[net]
                    - branch_load(net, place, cell, pin))
        driver = old_sim.driver.get(net)
        if not driver or net not in net_loads:
            return 1.0
        driver_cell = old.instances[driver[0]][0]
        limit = limits.get((driver_cell, driver[1]))
        if limit is None:
            return 1.0
        return limit - net_loads[net] - added_load[net] - branch_load(net, place, cell, pin)

    def old_driver_place(net):
        if net in old_sim.driver:
            return places.get(old_sim.driver[net][0])
        return None

    patch = Patch(old, places, units)
    patch.used.update(arguments.avoid)
    work = Path(tempfile.mkdtemp(prefix='eco_patch_'))
    if arguments.metal is not None:
        patch.comment('metal revision')
        patch.lines.append(f'revision metal {arguments.metal}')

    spare_flop_of = {}

    # the cone of new logic in front of a net: gates back to nets of the
    # release (either polarity) and the new registers' outputs
    # Release nets in the fanout of some registers, within a depth, as a
    # pool in which a node of the new netlist may be an AND or OR of two.
    def release_pool(registers, depth=90, limit=30000):
        pool = []
        seen = set()
        frontier = []
        for register in registers:
            if register in old.instances:
                cell, pins = old.instances[register]
                frontier += [nets[0] for pin, nets in pins.items()
                             if nets and cells[cell]['pins'].get(pin, ('input',))[0] == 'output']
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen or len(pool) >= limit:
                    continue
                seen.add(net)
                pool.append(net)
                for load, _ in old_sim.loads[net]:
                    cell, pins = old.instances[load]
                    model = cells.get(cell)
                    if not model or model['sequential']:
                        continue
                    following += [nets[0] for pin, nets in pins.items()
                                  if nets and model['pins'].get(pin, ('input',))[0] == 'output']
            frontier = following
        return pool

    def support(net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in new_sim.driver:
                continue
            seen.add(current)
            instance, _ = new_sim.driver[current]
            cell, pins = new.instances[instance]
            model = cells.get(cell)
            if not model or model['sequential']:
                found.add(instance)
                continue
            stack += [nets[0] for pin, nets in pins.items()
                      if nets and model['pins'].get(pin, ('input',))[0] == 'input']
        return found

    pairs = {}

    def pair_match(net):
        """Two release nets whose AND or OR, either polarity, is the node."""
        registers = support(net)
        if len(registers) > 160:
            return None
        value = new_sim.value(net)
        options = []
        for candidate in release_pool(registers):
            candidate_value = old_sim.value(candidate)
            if len(old_sim.loads[candidate]) >= MAX_FANOUT:
                continue
            options.append((candidate, False, candidate_value))
            options.append((candidate, True, ~candidate_value & MASK))
        for target, inverted_output in ((value, False), (~value & MASK, True)):
            inside = [option for option in options if option[2] & ~target & MASK == 0 and option[2]]
            tries = 0
            for first in range(len(inside)):
                for second in range(first + 1, len(inside)):
                    if inside[first][0] != inside[second][0] and inside[first][2] | inside[second][2] == target:
                        (a, a_inverted, _), (b, b_inverted, _) = inside[first], inside[second]
                        text = f'({"~" if a_inverted else ""}{{0}} | {"~" if b_inverted else ""}{{1}})'
                        proofs['run'] += 1
                        if prove(new_sim, net, old_sim, ((f'~{text}' if inverted_output else text), [a, b]), work):
                            return ('or', inverted_output, (a, a_inverted), (b, b_inverted))
                        proofs['failed'] += 1
                        tries += 1
                        if tries >= 4:
                            return None
        return None

    # Matches under the register's care set. A node of the new netlist
    # matters to the register only where flipping it flips the register's
    # next state; a release net, or an OR of two, that agrees with the node
    # there may stand in for it. Each match is proved on the register's
    # whole next state, with the matches found before it in place.
    care_found = defaultdict(dict)
    cone_nets = {}

    def comb_cone(target):
        if target not in cone_nets:
            found = set()
            stack = [target]
            while stack:
                current = stack.pop()
                if current in found or current not in new_sim.driver:
                    continue
                cell, pins = new.instances[new_sim.driver[current][0]]
                model = cells.get(cell)
                if not model or model['sequential']:
                    continue
                found.add(current)
                stack += [nets[0] for pin, nets in pins.items()
                          if nets and model['pins'].get(pin, ('input',))[0] == 'input']
            cone_nets[target] = found
        return cone_nets[target]

    def resimulate(target, overrides, sim=None):
        """The target's value with some nets of its cone forced."""
        sim = sim or new_sim
        inside = comb_cone(target)
        affected = set(overrides)
        frontier = list(overrides)
        while frontier:
            current = frontier.pop()
            for load, _ in new_sim.loads[current]:
                cell, pins = new.instances[load]
                model = cells.get(cell)
                if not model or model['sequential']:
                    continue
                for pin, nets in pins.items():
                    if nets and model['pins'].get(pin, ('input',))[0] == 'output' \
                            and nets[0] in inside and nets[0] not in affected:
                        affected.add(nets[0])
                        frontier.append(nets[0])
        values = dict(overrides)
        stack = [target]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in affected:
                values[current] = sim.value(current)
                stack.pop()
                continue
            instance, pin = new_sim.driver[current]
            cell, pins = new.instances[instance]
            inputs = {}
            waiting = []
            for input_pin, (direction, _) in cells[cell]['pins'].items():
                if direction != 'input':
                    continue
                nets = pins.get(input_pin)
                if not nets:
                    inputs[input_pin] = 0
                elif nets[0] in values:
                    inputs[input_pin] = values[nets[0]]
                else:
                    waiting.append(nets[0])
            if waiting:
                stack += waiting
                continue
            values[current] = evaluate(new_sim.function(cell, pin), inputs)
            stack.pop()
        return values[target]

    def term_value(term, sim=None):
        """term: (inverted output, [(net, inverted), ...]), the OR of its nets."""
        sim = sim or old_sim
        inverted_output, nets = term
        value = 0
        for net, inverted in nets:
            value |= ~sim.value(net) & MASK if inverted else sim.value(net)
        return ~value & MASK if inverted_output else value

    def term_text(term):
        inverted_output, nets = term
        text = ' | '.join(f'{"~" if inverted else ""}{{{index}}}' for index, (_, inverted) in enumerate(nets))
        return (f'~({text})' if inverted_output else f'({text})'), [net for net, _ in nets]

    room_nets = []
    anchors = {}

    def pin_spots(net):
        """Places of the cells on a release net, where a new branch may join it."""
        instances = [old_sim.driver[net][0]] if net in old_sim.driver else []
        instances += [load for load, _ in old_sim.loads[net]]
        return [places[instance] for instance in instances if instance in places]

    def anchor(target):
        """Centre of the placed registers that a new register's next state reads."""
        if target not in anchors:
            spots = [places[name] for name in support(target) if name in places]
            anchors[target] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots)) \
                if spots else None
        return anchors[target]

    # Proofs that fail give their counterexamples, which are simulated
    # on both netlists and refuse every later term that they contradict.
    counter_sims = []

    def add_counterexample(counterexample):
        forced = {}
        forced_nets = {}
        for (instance, _), bit in counterexample.items():
            if instance == 'port':
                forced_nets[_] = MASK if bit else 0
            else:
                forced[instance] = MASK if bit else 0
        counter_sims.append((Simulation(old, cells, holds, arguments.seed, forced=forced, forced_nets=forced_nets),
                             Simulation(new, cells, holds, arguments.seed, forced=forced, forced_nets=forced_nets)))

    def care_match(target, node):
        """Release terms that agree with node wherever target sees it, proved; the first is the one
        that later matches of the same target assume."""
        found = care_found[target]
        if node in found:
            return found[node]
        if not room_nets:
            room_nets.extend((net, old_sim.value(net)) for net in list(old_sim.driver) + old.inputs
                             if not net.startswith('spare_c') and len(old_sim.loads[net]) < MAX_FANOUT
                             and old_sim.value(net) not in (0, MASK))
        earlier = {other: terms[0] for other, terms in found.items() if terms}

        def care_in(sims):
            old_s, new_s = sims
            overrides = {other: term_value(term, old_s) for other, term in earlier.items()}
            return resimulate(target, {**overrides, node: 0}, new_s) ^ resimulate(target, {**overrides, node: MASK}, new_s)

        found[node] = []
        care = care_in((old_sim, new_sim))
        if care in (0, MASK):
            return found[node]
        cares = {}

        def agrees(term):
            for index, sims in enumerate(counter_sims):
                if index not in cares:
                    cares[index] = care_in(sims)
                if (term_value(term, sims[0]) ^ sims[1].value(node)) & cares[index]:
                    return False
            return True

        value = new_sim.value(node)
        substitutes = {other: term_text(term) for other, term in earlier.items()}
        centre = anchor(target)
        singles = []
        for net, net_value in room_nets:
            for inverted in (False, True):
                if ((~net_value if inverted else net_value) ^ value) & care & MASK == 0:
                    reach = min((patch.distance(spot, centre) for spot in pin_spots(net)), default=1e9) if centre else 0
                    weak = centre is not None and headroom(net, centre, 'sg13g2_nand2_1', 'A') < 0
                    singles.append((weak, round(reach / 50), inverted, len(old_sim.loads[net]), net))
        singles = [(False, [(net, inverted)]) for _, _, inverted, _, net in sorted(singles)]
        pair_lists = {}

        def combined(values):
            """Values on the main patterns and on every counterexample, side by side."""
            total = 0
            for index, item in enumerate(values):
                total |= item << (WIDTH * index)
            return total

        def pairs_of(inverted_output):
            """ORs of two release nets that cover the node within its care set on the patterns and the
            counterexamples so far, the widest first."""
            key = (inverted_output, len(counter_sims))
            if key not in pair_lists:
                sims = [(old_sim, new_sim)] + counter_sims
                for index in range(len(counter_sims)):
                    if index not in cares:
                        cares[index] = care_in(counter_sims[index])
                all_care = combined([care] + [cares[index] for index in range(len(counter_sims))])
                full = (1 << (WIDTH * len(sims))) - 1
                node_value = combined([sims_[1].value(node) for sims_ in sims])
                target_value = (~node_value if inverted_output else node_value) & all_care & full
                inside = []
                for net, _ in room_nets:
                    net_value = combined([sims_[0].value(net) for sims_ in sims])
                    for inverted in (False, True):
                        term = (~net_value if inverted else net_value) & all_care & full
                        if term and not term & ~target_value:
                            inside.append((-bin(term).count('1'), net, inverted, term))
                inside.sort()
                found_pairs = []
                for first in range(min(len(inside), 400)):
                    needed = target_value & ~inside[first][3]
                    for second in range(first + 1, min(len(inside), 4000)):
                        if inside[second][1] != inside[first][1] and not needed & ~inside[second][3]:
                            found_pairs.append((inverted_output, [(inside[first][1], inside[first][2]),
                                                                  (inside[second][1], inside[second][2])]))
                            if len(found_pairs) >= 2000:
                                break
                    if len(found_pairs) >= 2000:
                        break
                reach = {}

                def farthest(term):
                    for net, _ in term[1]:
                        if net not in reach:
                            reach[net] = (centre is not None and headroom(net, centre, 'sg13g2_nand2_1', 'A') < 0,
                                          min((patch.distance(spot, centre) for spot in pin_spots(net)),
                                              default=1e9) if centre else 0)
                    return (any(reach[net][0] for net, _ in term[1]),
                            round(max(reach[net][1] for net, _ in term[1]) / 50))
                found_pairs.sort(key=farthest)
                pair_lists[key] = found_pairs
            return pair_lists[key]

        proven_terms = []
        tried = set()
        failures = 0
        for kind in ('single', 'pair'):
            while failures < 12 and len(proven_terms) < (4 if kind == 'single' else 3):
                options = singles if kind == 'single' else pairs_of(False) + pairs_of(True)
                term = next((term for term in options if repr(term) not in tried and agrees(term)), None)
                if term is None:
                    break
                tried.add(repr(term))
                proofs['run'] += 1
                proved, counterexample = prove_substituted(new_sim, target, {**substitutes, node: term_text(term)},
                                                           old_sim, work)
                if proved:
                    proven_terms.append(term)
                else:
                    proofs['failed'] += 1
                    failures += 1
                    add_counterexample(counterexample)
            if proven_terms:
                break
        found[node] = proven_terms
        if proven_terms:
            report.append(f'{node} in front of {target}: {len(proven_terms)} release terms agree with it '
                          f'where the register sees it')
        return proven_terms

    def cone(net, expand=frozenset()):
        leaves = []
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = new_sim.value(current)
            if current in added_q:
                leaves.append(current)
                continue
            # Under the care set, a match may be nearer or simpler than an exact one, and exact ones are
            # among its candidates.
            if arguments.care and current != net and current not in expand and current in new_sim.driver \
                    and care_match(net, current):
                leaves.append(current)
                continue
            if current != net and current not in expand and value in table and proven_options(current):
                leaves.append(current)
                continue
            if current != net and current not in expand and current not in pairs:
                pairs[current] = pair_match(current)
            if current != net and current not in expand and pairs[current]:
                leaves.append(current)
                continue
            if current in new.inputs or current not in new_sim.driver:
                raise Failure(f'cone of {net} reaches {current}, which has no match in the release')
            instance, pin = new_sim.driver[current]
            cell, pins = new.instances[instance]
            if cells[cell]['sequential']:
                raise Failure(f'cone of {net} reaches register {instance} without a match in the release')
            gates.append(instance)
            for input_pin, (direction, _) in cells[cell]['pins'].items():
                if direction == 'input' and pins.get(input_pin):
                    stack.append(pins[input_pin][0])
        return sorted(leaves), gates

    def truth_table(target, leaves, gates):
        """The cone's function over its leaves, by evaluating its gates."""
        rows = []
        for row in range(1 << len(leaves)):
            values = {leaf: (MASK if (row >> index) & 1 else 0) for index, leaf in enumerate(leaves)}

            def value(net):
                if net in values:
                    return values[net]
                instance, pin = new_sim.driver[net]
                cell, pins = new.instances[instance]
                inputs = {}
                for input_pin, (direction, _) in cells[cell]['pins'].items():
                    if direction == 'input':
                        inputs[input_pin] = value(pins[input_pin][0]) if pins.get(input_pin) else 0
                values[net] = evaluate(new_sim.function(cell, pin), inputs)
                return values[net]
            rows.append(1 if value(target) else 0)
        return rows

    # Place a mapped cone on spares, each gate in the cluster nearest its own
    # inputs, from the cone's inputs on, so that a late input meets its
    # first gate close by. Returns the output net; build.last holds the
    # spare that drives it.
    def build(mapped, leaf_nets, output_net, spot, stem, dry_run=False, home=None, reach=None):
        wires = {}
        build.reach = reach
        build.cost = 0.0
        body = re.search(r'module cone\((.*?)\);(.*)endmodule', mapped, re.S).group(2)
        instances = re.findall(r'(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', body, re.S)
        assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)
        names = {}
        driven = {}
        for cell, instance, connections in instances:
            for pin, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
                if pin in cells[cell]['pins'] and cells[cell]['pins'][pin][0] == 'output':
                    driven[wire.strip().lstrip('\\')] = instance
        aliases = {left.strip().lstrip('\\'): right.strip().lstrip('\\') for left, right in assigns}
        direct = None
        if 'y' in aliases and re.match(r'^x\d+$', aliases['y']):
            direct = leaf_nets[int(aliases['y'][1:])]
        elif 'y' in aliases:
            wires[aliases.pop('y')] = output_net

        def net_for(wire):
            wire = wire.strip().lstrip('\\')
            while wire in aliases:
                wire = aliases[wire]
            if re.match(r'^x\d+$', wire):
                return leaf_nets[int(wire[1:])]
            if wire == 'y':
                return output_net
            if wire not in wires:
                wires[wire] = patch.net(stem)
            return wires[wire]
        pending = list(instances)
        gate_depth = {}
        substitutes = {}
        build.weak = set()
        build.hops = 0
        inner_load = defaultdict(float)
        instance_cell = {instance: cell for cell, instance, _ in instances}
        output_pin = {cell: next(pin for pin, (direction, _) in cells[cell]['pins'].items() if direction == 'output')
                      for cell, _, _ in instances}
        build.last = None
        while pending:
            progress = False
            for item in list(pending):
                cell, instance, connections = item
                sources = []
                weights = []
                ready = True
                for pin, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
                    wire = wire.strip().lstrip('\\')
                    if cells[cell]['pins'].get(pin, ('input',))[0] == 'output':
                        continue
                    if re.match(r'^x\d+$', wire):
                        leaf = leaf_nets[int(wire[1:])]
                        place = places[flop_of_net[leaf]] if leaf in flop_of_net else old_driver_place(leaf)
                        if place:
                            sources.append(place)
                            weights.append(depth(leaf) if leaf not in flop_of_net else 0)
                    elif wire in driven:
                        if driven[wire] not in names:
                            ready = False
                        else:
                            sources.append(places[names[driven[wire]]])
                            weights.append(gate_depth[driven[wire]])
                if not ready:
                    continue
                leaf_inputs = [(leaf_nets[int(wire.strip().lstrip('\\')[1:])], pin)
                               for pin, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections)
                               if re.match(r'^x\d+$', wire.strip().lstrip('\\'))]
                inner_inputs = [(wire.strip().lstrip('\\'), pin)
                                for pin, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections)
                                if wire.strip().lstrip('\\') in driven
                                and cells[cell]['pins'].get(pin, ('input',))[0] != 'output']

                def inner_room(wire, place, pin, buffered=True):
                    source_cell = instance_cell[driven[wire]]
                    source = places[names[driven[wire]]]
                    load = 1.3 * patch.distance(source, place) * WIRE_LOAD + pin_loads.get((cell, pin), 0.0)
                    room = limits.get((source_cell, output_pin[source_cell]), 1.0) - inner_load[wire] - load
                    cluster = int(SPARE_NAME.match(names[driven[wire]]).group(1))
                    if room < 0 and buffered and patch.free('sg13g2_buf_4', cluster):
                        room = limits[('sg13g2_buf_4', 'X')] - load
                    return room
                # The gate goes beside its latest input, so that the late path
                # stays short and at most the earlier inputs make a long hop.
                weights = [(weight + 1) ** 3 for weight in weights]
                centre = sources[max(range(len(sources)), key=lambda index: weights[index])] if sources else spot
                is_last = 'y' in [wire.strip() for _, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections)]
                if home is not None:
                    centre = patch.centres[home]
                gate_depth[instance] = 1 + max((round(w ** (1 / 3)) - 1 for w in weights), default=0)
                # the nearest cluster whose distance every tapped driver can carry
                best = None
                tried = 0
                for cluster in patch.nearest_clusters(centre):
                    if build.reach and patch.distance(patch.centres[cluster], centre) > build.reach:
                        break
                    spare = patch.free(cell, cluster)
                    if spare is None:
                        continue
                    worst = min([headroom(net, places[spare], cell, pin) for net, pin in leaf_inputs]
                                + [inner_room(wire, places[spare], pin) for wire, pin in inner_inputs], default=1.0)
                    if best is None:
                        best = (worst, spare)
                    if worst >= 0:
                        best = (worst, spare)
                        break
                    tried += 1
                    if tried == 3:
                        break
                if best is None:
                    raise Failure(f'no free spare {cell} in any cluster')
                for net, pin in leaf_inputs:
                    if headroom(net, places[best[1]], cell, pin) < 0:
                        build.weak.add(net)
                for wire, pin in inner_inputs:
                    if inner_room(wire, places[best[1]], pin, buffered=False) < 0:
                        build.hops += 1
                    inner_load[wire] += 1.3 * patch.distance(places[names[driven[wire]]], places[best[1]]) * WIRE_LOAD \
                        + pin_loads.get((cell, pin), 0.0)
                if not dry_run:
                    for wire, pin in inner_inputs:
                        # A spare gate that cannot carry the hop gets the
                        # buffer of its own cluster, where one is free.
                        if inner_room(wire, places[best[1]], pin, buffered=False) < 0:
                            source = names[driven[wire]]
                            cluster = int(SPARE_NAME.match(source).group(1))
                            spare_buffer = patch.free('sg13g2_buf_4', cluster)
                            if spare_buffer:
                                patch.used.add(spare_buffer)
                                buffer_net = patch.net(stem)
                                patch.connect(spare_buffer, 'A', net_for(wire))
                                patch.connect(spare_buffer, 'X', buffer_net)
                                substitutes[(instance, pin)] = buffer_net
                                report.append(f'{source} drives {best[1]} through {spare_buffer}')
                if best[0] < 0 and not dry_run:
                    for net, pin in leaf_inputs:
                        room = headroom(net, places[best[1]], cell, pin)
                        if room < 0 and net in flop_of_net:
                            report.append(f'{best[1]}/{pin}: {net} from {flop_of_net[net]} is {-room * 1000:.0f} fF '
                                          f'over its load for {SLEW_TARGET} ns')
                        elif room < 0 and net in old_sim.driver:
                            driver = old_sim.driver[net]
                            report.append(f'{best[1]}/{pin}: {net} from {driver[0]} '
                                          f'({old.instances[driver[0]][0]}) is {-room * 1000:.0f} fF over its load '
                                          f'for {SLEW_TARGET} ns, with {net_loads[net] * 1000:.0f} fF in the release '
                                          f'and the driver {patch.distance(places[driver[0]], places[best[1]]):.0f} um away')
                names[instance] = best[1]
                patch.used.add(best[1])
                if not dry_run:
                    for net, pin in leaf_inputs:
                        # A driver that cannot carry the branch gets a spare
                        # buffer in the cluster nearest to it, which then
                        # serves every later tap of that net.
                        source = (places[flop_of_net[net]] if net in flop_of_net
                                  else places.get(old_sim.driver[net][0]) if old_sim.driver.get(net) else None)
                        nearer = source and patch.free('sg13g2_buf_4', patch.nearest_clusters(source)[0]) and \
                            patch.distance(source, patch.centres[patch.nearest_clusters(source)[0]]) \
                            < patch.distance(source, places[best[1]]) - BUFFER_GAIN
                        if headroom(net, places[best[1]], cell, pin) < 0 and (net in buffered or nearer):
                            if net not in buffered:
                                spare_buffer = patch.take('sg13g2_buf_4', patch.nearest_clusters(source))
                                buffer_net = patch.net(stem)
                                patch.connect(spare_buffer, 'A', net)
                                patch.connect(spare_buffer, 'X', buffer_net)
                                added_load[net] += branch_load(net, places[spare_buffer], 'sg13g2_buf_4', 'A')
                                buffer_driver[buffer_net] = spare_buffer
                                buffered[net] = buffer_net
                                report.append(f'{net} is buffered by {spare_buffer}, '
                                              f'{patch.distance(source, places[spare_buffer]):.0f} um from its driver')
                            substitutes[(instance, pin)] = buffered[net]
                            net = buffered[net]
                        added_load[net] += branch_load(net, places[best[1]], cell, pin)
                build.cost += sum((round(w ** (1 / 3))) * patch.distance(places[names[instance]], source)
                                  for source, w in zip(sources, weights))
                if 'y' in [wire.strip() for _, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections)]:
                    build.last = names[instance]
                pending.remove(item)
                progress = True
            if not progress:
                raise Failure('the mapped cone has a loop')
        if dry_run:
            return None
        if direct is not None:
            return direct
        for cell, instance, connections in instances:
            spare = names[instance]
            for pin, wire in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
                patch.connect(spare, pin, substitutes.get((instance, pin)) or net_for(wire))
        return output_net

    def leaf_net(net, spot):
        """A release net for a cone leaf, with an inverter where only its complement exists."""
        if net in added_q:
            return spare_flop_of[added_q[net]]
        old_net, inverted = pick(net, spot)
        return ('~', old_net) if inverted else old_net

    def realize(target_net, output_net, spot, stem, home=None):
        # A cut net whose driver cannot carry the branch to the gate that the
        # placement gives it is given up, and the cone reaches past it to
        # that driver's inputs.
        def attempt(expand):
            leaves, gates = cone(target_net, frozenset(expand))
            if len(leaves) > 24:
                raise Failure(f'the cone in front of {target_net} has {len(leaves)} inputs')
            names = {target_net: 'y'}
            for index, gate in enumerate(gates):
                cell, pins = new.instances[gate]
                for pin, (direction, _) in cells[cell]['pins'].items():
                    if direction == 'output' and pins.get(pin) and pins[pin][0] not in names:
                        names[pins[pin][0]] = f'w{index}_{pin}'
            nets = []
            leaf_of = {}

            def input_name(old_net, inverted):
                if old_net not in nets:
                    nets.append(old_net)
                name = f'x{nets.index(old_net)}'
                return f'(~{name})' if inverted else name

            chosen = {}
            for leaf in leaves:
                if arguments.care and care_found[target_net].get(leaf):
                    # the term whose drivers carry a branch to the spot, then whose farthest net comes
                    # nearest it
                    term = min(care_found[target_net][leaf],
                               key=lambda term: (sum(headroom(net, spot, 'sg13g2_nand2_1', 'A') < 0 for net, _ in term[1]),
                                                 max(min((patch.distance(place, spot) for place in pin_spots(net)),
                                                         default=1e9) for net, _ in term[1])))
                    chosen[leaf] = term
                    inverted_output, term_nets = term
                    expression = ' | '.join(input_name(net, inverted) for net, inverted in term_nets)
                    names[leaf] = f'(~({expression}))' if inverted_output else f'({expression})'
                    for net, _ in term_nets:
                        leaf_of.setdefault(net, leaf)
                    continue
                if leaf in pairs and pairs[leaf]:
                    operator, inverted_output, (first, first_inverted), (second, second_inverted) = pairs[leaf]
                    expression = f'({input_name(first, first_inverted)} | {input_name(second, second_inverted)})'
                    names[leaf] = f'(~{expression})' if inverted_output else expression
                    leaf_of.setdefault(first, leaf)
                    leaf_of.setdefault(second, leaf)
                    continue
                found = leaf_net(leaf, spot)
                if isinstance(found, tuple):
                    names[leaf] = input_name(found[1], True)
                    leaf_of[found[1]] = leaf
                else:
                    names[leaf] = input_name(found, False)
                    leaf_of[found] = leaf
            assigns = []
            for gate in gates:
                cell, pins = new.instances[gate]
                inputs = {pin: names.get(pins[pin][0], "1'b0") if pins.get(pin) else "1'b0"
                          for pin, (direction, _) in cells[cell]['pins'].items() if direction == 'input'}
                for pin, (direction, _) in cells[cell]['pins'].items():
                    if direction == 'output' and pins.get(pin) and pins[pin][0] in names:
                        assigns.append((names[pins[pin][0]], verilog(new_sim.function(cell, pin), inputs)))

            # Mappings onto narrower sets of spare types, the one with fewest
            # weak taps and then the shortest depth-weighted wire kept.
            best = None
            for reach, allowed in [(reach, allowed) for reach in (GATE_REACH, None) for allowed in (
                    SPARE_LOGIC, [cell for cell in SPARE_LOGIC if not re.search(r'nand3|nor3', cell)],
                            ['sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_a21oi_1', 'sg13g2_o21ai_1',
                             'sg13g2_buf_4'],
                            ['sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_buf_4'])]:
                if best is not None and reach is None:
                    break
                candidate = map_function(assigns, nets, arguments.liberty, work, allowed)
                saved = set(patch.used)
                try:
                    build(candidate, nets, output_net, spot, stem, dry_run=True, home=home, reach=reach)
                    cost = build.cost
                    weak = set(build.weak)
                    hops = build.hops
                except Failure as failure:
                    report.append(f'mapping onto {len(allowed)} spare types does not fit: {failure}')
                    continue
                finally:
                    patch.used = saved
                report.append(f'cone of {target_net}: mapping onto {len(allowed)} spare types, '
                              f'{candidate.count("sg13g2_")} cells, {len(weak)} weak taps, {hops} long hops, '
                              f'depth-weighted wire {cost:.0f} um')
                if best is None or (len(weak), hops, cost) < (len(best[2]), best[3], best[0]):
                    best = (cost, candidate, weak, hops, reach, chosen)
            if best is None:
                raise Failure(f'no mapping of the cone in front of {target_net} fits the free spares')
            expandable = sorted(leaf_of[net] for net in best[2] if net in leaf_of
                                and leaf_of[net] in new_sim.driver
                                and cells.get(new.instances[new_sim.driver[leaf_of[net]][0]][0])
                                and not cells[new.instances[new_sim.driver[leaf_of[net]][0]][0]]['sequential'])
            return best, expandable, nets

        # A cut net whose driver cannot carry the branch to the gate that the
        # placement gives it is given up, and the cone reaches past it to
        # that driver's inputs, unless that leads to registers without room.
        expand = set()
        best, expandable, nets = attempt(expand)
        for _ in range(10):
            if not expandable:
                break
            try:
                trial = attempt(expand | set(expandable))
            except Failure as failure:
                report.append(f'cone of {target_net}: {" ".join(expandable)} kept, since going past them fails: {failure}')
                break
            grown = trial[0][1].count('sg13g2_') - best[1].count('sg13g2_')
            if grown > arguments.expansion:
                report.append(f'cone of {target_net}: {" ".join(expandable)} kept, since going past them takes '
                              f'{grown} more spare cells')
                break
            report.append(f'cone of {target_net}: cut nets with weak drivers given up: {" ".join(expandable)}')
            expand |= set(expandable)
            best, expandable, nets = trial
        mapped = best[1]
        if best[5]:
            # The terms picked by place must hold together, not only each as found.
            substitutes = {leaf: term_text(term) for leaf, term in best[5].items()}
            proofs['run'] += 1
            if not prove_substituted(new_sim, target_net, substitutes, old_sim, work)[0]:
                raise Failure(f'the release terms picked for the cone of {target_net} do not give its function together')
            report.append(f'cone of {target_net}: {len(substitutes)} terms that agree where the register sees them, '
                          f'proved together')
        report.append(f'cone of {target_net}: {len(best[1].split("sg13g2_")) - 1} spare cells on '
                      f'{len(nets)} release nets: {", ".join(nets)}')
        return build(mapped, nets, output_net, spot, stem, home=home, reach=best[4]), nets

    # new registers on spare flops, with the clock and reset of their
    # neighbours in the new netlist
    plans = []
    for name in added:
        cell, pins = new.instances[name]
        d_net = pins['D'][0]
        leaves, _ = cone(d_net)
        spots = [old_driver_place(table[new_sim.value(leaf)][0]) for leaf in leaves
                 if leaf not in added_q and new_sim.value(leaf) in table]
        spots = [spot for spot in spots if spot]
        if arguments.care:
            centre = anchor(d_net)
            for leaf in leaves:
                for term in care_found[d_net].get(leaf, [])[:1]:
                    for net, _ in term[1]:
                        near = min(pin_spots(net), key=lambda place: patch.distance(place, centre), default=None) \
                            if centre else None
                        if near:
                            spots.append(near)
        homes = [int(cluster) for pattern, _, cluster in (entry.partition('=') for entry in arguments.home)
                 if fnmatch.fnmatchcase(name, pattern)]
        if homes:
            spots = [patch.centres[homes[0]]]
        if not spots:
            raise Failure(f'no placed input for {name}')
        spot = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
        spare_flop_of[name] = patch.net(arguments.stem)
        plans.append((name, spot, d_net))

    for name, spot, d_net in plans:
        cell, pins = new.instances[name]
        patch.comment(f'next state of {name}')
        d_wire = patch.net(arguments.stem)
        home = next((int(cluster) for pattern, _, cluster in (entry.partition('=') for entry in arguments.home)
                     if fnmatch.fnmatchcase(name, pattern)), None)
        d_used, _ = realize(d_net, d_wire, spot, arguments.stem, home)
        if d_used != d_wire:
            # the next state is a release net itself
            patch.lines.remove(f'create_net {d_wire}')
            d_wire = d_used
        flop = patch.take(SPARE_FLOP, patch.nearest_clusters(patch.centres[home] if home is not None
                                                              else places[build.last] if build.last else spot))
        flop_of_net[spare_flop_of[name]] = flop
        patch.comment(f'{name} on the spare flop {flop}')
        patch.connect(flop, 'D', d_wire)
        patch.connect(flop, 'Q', spare_flop_of[name])
        flop_place = places[flop]
        for pin in ('CLK', 'RESET_B'):
            # registers alone, so that the leaf has a register's latency
            siblings = [other for other, (other_cell, other_pins) in new.instances.items()
                        if other != name and other in old_registers and other in new_registers
                        and other_pins.get(pin) == pins[pin]]
            # The registers' own nets first, then the nets one buffer further
            # up their tree, and so on, since most leaves are full.
            pin_nets = {}
            for other in siblings:
                net = old.instances[other][1][pin][0]
                level = 0
                while net not in pin_nets or pin_nets[net] > level:
                    pin_nets[net] = level
                    driver = old_sim.driver.get(net)
                    if not driver:
                        break
                    driver_cell, driver_pins = old.instances[driver[0]]
                    model = cells.get(driver_cell)
                    inputs = [item for item, (direction, _) in model['pins'].items()
                              if direction == 'input'] if model else []
                    if not model or model['sequential'] or len(inputs) != 1 or not driver_pins.get(inputs[0]):
                        break
                    net = driver_pins[inputs[0]][0]
                    level += 1
            choices = []
            for net, level in pin_nets.items():
                loads = len(old_sim.loads[net]) + patch.added_loads[net]
                driver_place = old_driver_place(net)
                if loads >= MAX_FANOUT or driver_place is None:
                    continue
                choices.append((level, net in high_nets, patch.distance(driver_place, flop_place), net, loads))
            if not choices:
                raise Failure(f'no {pin} net with fewer than {MAX_FANOUT} loads for {name}')
            # The lowest level within reach of the flop, so that the branch
            # stays short; otherwise the nearest net.
            near = [choice for choice in choices if choice[2] <= CLOCK_REACH]
            level, _, distance, net, loads = min(near) if near else min(choices, key=lambda choice: choice[2])
            report.append(f'{name}: {pin} joins {net}, {level} buffers above the registers\' own nets '
                          f'({loads} loads before, driver {distance:.1f} um away)')
            patch.lines.append(f'# {pin} taps {net}')
            patch.connect(flop, pin, net)

    # changed registers: where the new next state is the release's OR a term
    # of a new register, the term is ORed in front of the register
    for name in changed:
        cell, pins = old.instances[name]
        old_d = pins['D'][0]
        new_cell, new_pins = new.instances[name]
        # The D pins are compared, under clock gates with the same enable.
        if new_sim.clock_enable(new_pins['CLK'][0]) != old_sim.clock_enable(pins['CLK'][0]):
            raise Failure(f'{name}: its clock gating differs from the release\'s')
        forced = {added_name: 0 for added_name in added}
        quiet = Simulation(new, cells, holds, arguments.seed, forced=forced)
        base = old_sim.value(old_d)
        if quiet.value(new_pins['D'][0]) != base:
            raise Failure(f'{name}: the new D with the new registers at 0 is not the release\'s')
        full = new_sim.value(new_pins['D'][0])
        extra = full & ~base & MASK
        if base & ~full & MASK:
            raise Failure(f'{name}: the new D does not contain the release\'s')
        spot = places[name]
        term_leaves = []
        for q_net, register in added_q.items():
            for load, _ in new_sim.loads[q_net]:
                load_cell, load_pins = new.instances[load]
                for input_pin, (direction, _) in cells[load_cell]['pins'].items():
                    if direction == 'input' and load_pins.get(input_pin):
                        net = load_pins[input_pin][0]
                        if net != q_net and new_sim.value(net) in table:
                            term_leaves.append((q_net, net))
        term = None
        for q_net, partner in term_leaves:
            value = new_sim.value(q_net) & new_sim.value(partner)
            if value & ~base & MASK == extra and not value & ~full & MASK:
                term = (q_net, partner)
                break
        if term is None:
            raise Failure(f'{name}: no term of a new register and one release net gives the new next state')
        q_net, partner = term
        partner_old, inverted = pick(partner, spot)
        if inverted:
            raise Failure(f'{name}: the term needs the complement of {partner_old}')
        # The term goes in where the release's wiring allows a cut: at the D
        # pin, or, where that net reaches Metal5, at a net further up with
        # one load and wiring below Metal5 that forces D high at one value.
        site = None
        queue = [old_d]
        seen = set()
        while queue and site is None:
            net = queue.pop(0)
            if net in seen or net not in old_sim.driver:
                continue
            seen.add(net)
            loads = old_sim.loads[net]
            if net not in high_nets and (net == old_d or len(loads) == 1):
                for level in (1, 0):
                    forced_sim = Simulation(old, cells, holds, arguments.seed,
                                            forced_nets={net: MASK if level else 0})
                    if forced_sim.value(old_d) == MASK:
                        site = (net, level, loads[0])
                        break
            instance, _ = old_sim.driver[net]
            cell, pins = old.instances[instance]
            if cells.get(cell) and not cells[cell]['sequential']:
                queue += [pins[pin][0] for pin, (direction, _) in cells[cell]['pins'].items()
                          if direction == 'input' and pins.get(pin)]
        if site is None:
            raise Failure(f'{name}: no net in front of D with wiring below Metal5 and one load can take the term')
        net, level, (load, load_pin) = site
        clusters = patch.nearest_clusters(places.get(load, spot))
        flag = spare_flop_of[added_q[q_net]]
        if level:
            patch.comment(f'{name} ORs in {added_q[q_net]} AND {partner_old}, at {net} into {load}/{load_pin}')
            gate = patch.take('sg13g2_a21oi_1', clusters)
            inverter = patch.take('sg13g2_inv_1', clusters)
            low = patch.net(arguments.stem)
            high = patch.net(arguments.stem)
            patch.connect(gate, 'A1', flag)
            patch.connect(gate, 'A2', partner_old)
            patch.lines.append(f'disconnect {load} {load_pin}')
            patch.connect(gate, 'B1', net)
            patch.connect(gate, 'Y', low)
            patch.connect(inverter, 'A', low)
            patch.connect(inverter, 'Y', high)
            patch.lines.append(f'connect {load} {load_pin} {high}')
            report.append(f'{name}: {load}/{load_pin} takes {net} OR ({added_q[q_net]} AND {partner_old})')
        else:
            patch.comment(f'{name} ORs in {added_q[q_net]} AND {partner_old}, '
                          f'at {net} into {load}/{load_pin} as {net} AND NOT the term')
            term = patch.take('sg13g2_nand2_1', clusters)
            gate = patch.take('sg13g2_nand2_1', clusters)
            inverter = patch.take('sg13g2_inv_1', clusters)
            not_term = patch.net(arguments.stem)
            low = patch.net(arguments.stem)
            high = patch.net(arguments.stem)
            patch.connect(term, 'A', flag)
            patch.connect(term, 'B', partner_old)
            patch.connect(term, 'Y', not_term)
            patch.lines.append(f'disconnect {load} {load_pin}')
            patch.connect(gate, 'A', net)
            patch.connect(gate, 'B', not_term)
            patch.connect(gate, 'Y', low)
            patch.connect(inverter, 'A', low)
            patch.connect(inverter, 'Y', high)
            patch.lines.append(f'connect {load} {load_pin} {high}')
            report.append(f'{name}: {load}/{load_pin} takes {net} AND NOT ({added_q[q_net]} AND {partner_old})')

    # no release net may end over the fanout limit
    for net, count in patch.added_loads.items():
        if net in old_sim.loads and len(old_sim.loads[net]) + count > MAX_FANOUT and not net.startswith('spare_c'):
            raise Failure(f'{net} would drive {len(old_sim.loads[net]) + count} loads, over the limit of {MAX_FANOUT}')
    report.append(f'matches proved: {proofs["run"] - proofs["failed"]} of {proofs["run"]} tried')
    used = sorted(patch.used - set(arguments.avoid))
    report.append(f'spares used: {len(used)}: ' + ' '.join(used))
    clusters = sorted({int(SPARE_NAME.match(name).group(1)) for name in used})
    report.append('clusters: ' + ' '.join(f'c{cluster:02d}' for cluster in clusters))
    header = [f'# {arguments.title}', '# Generated by scripts/eco_patch.py from the release\'s netlist and DEF and the',
              '# changed RTL\'s netlist; edit the generator, not this file.']
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    def spell(line):
        words = line.split()
        if not words or words[0] == '#' or line.startswith('#'):
            return line
        return ' '.join(spelled.get(word, word) if index in (1, 3) or (words[0] == 'disconnect' and index == 1)
                        else word for index, word in enumerate(words))
    Path(arguments.out).write_text('\n'.join(header + [spell(line) for line in patch.lines]) + '\n')
    Path(arguments.report).write_text('\n'.join(report) + '\n')
    print('\n'.join(f'eco patch: {line}' for line in report))


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'eco patch: FAIL {failure}', file=sys.stderr)
        sys.exit(1)
