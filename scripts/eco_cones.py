#!/usr/bin/env python3
"""Finds what a functional change needs in a routed top.

The patched netlist and the routed top's netlist are read with their cells' functions. Every input pin of a
register, a bank or a cell that the RTL instantiates, and every output port, is a point. Every output of such an
instance, input port and constant is a source. A point whose function of the sources differs between the netlists on
random vectors, or that only the patched netlist has, is changed, and its fan-in cone of synthesized gates is written
out for the ECO to copy. The cone stops early at a net that computes what a net of the routed top already computes.
The equivalence checks of the sign-off prove the result.
"""
import argparse
import fnmatch
import hashlib
import json
import re
import sys

VECTOR_BITS = 16384
FANOUT_LIMIT = 8                         # the kit's Liberty limit
MASK = (1 << VECTOR_BITS) - 1


# LIBERTY
def read_liberty(path, cells):
    """Pin directions and output functions of each cell, bus pins expanded."""
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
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
        pins = {}
        functions = {}
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        for pin_match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:$]+)"?\s*\)\s*\{', body):
            kind, pin = pin_match.groups()
            rest = body[pin_match.end():pin_match.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
            if not direction:
                continue
            if kind == 'bus':
                bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', rest).group(1)
                width = re.search(r'type\s*\(\s*"?' + bus_type + r'"?\s*\)\s*\{[^}]*bit_from\s*:\s*(\d+)\s*;[^}]*bit_to\s*:\s*(\d+)',
                                  text)
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f'{pin}[{bit}]'] = direction.group(1)
                continue
            pins[pin] = direction.group(1)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', rest[:rest.find('\n      }') if '\n      }' in rest else 600],
                                 re.M)
            if function and direction.group(1) == 'output':
                functions[pin] = function.group(1)
        cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}


def compile_function(expression):
    python = expression.replace('*', '&').replace('+', '|').replace('!', '~')
    python = re.sub(r'\b0\b', '0', python)
    python = re.sub(r'\b1\b', 'MASK', python)
    return compile(python, expression, 'eval')


# NETLIST
def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'\bmodule\s+stq_top\b(.*?)\bendmodule\b', text, re.S).group(1)
    widths = {}
    ports = {}
    for kind, high, low, names in re.findall(r'\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', module):
        for name in names.split(','):
            name = name.strip()
            if high:
                widths[name] = (int(high), int(low))
            if kind != 'wire':
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f'{name}[{bit}]'] = kind
                else:
                    ports[name] = kind
    instances = {}
    token = r'(?:\\\S+\s|[\w$]+)'
    for cell, name, body in re.findall(r'\n\s*([\w$]+)\s+(' + token + r')\s*\((.*?)\);', module, re.S):
        if cell in ('input', 'output', 'wire', 'assign'):
            continue
        name = name.strip().lstrip('\\')
        connections = {}
        for pin, net in re.findall(r'\.([\w$]+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)\s*(?:,|$)', body, re.S):
            bits = expand(net, widths)
            if len(bits) == 1 and f'{pin}' in cells.get(cell, {}).get('pins', {}):
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
        instances[name] = (cell, connections)
    return ports, instances


def expand(net, widths):
    net = net.strip()
    if not net:
        return []
    if net.startswith('{'):
        bits = []
        for part in split_concatenation(net[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    net = net.lstrip('\\').strip()
    if re.fullmatch(r"\d+'b[01]+", net):
        digits = net.split("'b")[1]
        return [f"1'b{digit}" for digit in digits]
    if net in widths:
        high, low = widths[net]
        step = -1 if high >= low else 1
        return [f'{net}[{bit}]' for bit in range(high, low + step, step)]
    return [net]


def split_concatenation(text):
    parts = []
    for part in re.findall(r'\\\S+\s|[^,\s]+', text):
        parts.append(part.strip())
    return parts


# DESIGN MODEL
class Design:
    def __init__(self, path, cells, kept=None):
        self.cells = cells
        self.kept = kept
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            pins = cells[cell]['pins']
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    sys.exit(f'unknown pin {cell}/{pin} of {name}')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads.setdefault(port, []).append(('port', port))

    def named(self, instance):
        """Registers, banks and the RTL's own cell instances; the routed top's tree and repair cells are not."""
        cell = self.instances[instance][0]
        if self.cells[cell]['sequential'] or not self.cells[cell]['functions']:
            return True
        if self.kept is not None:
            return instance in self.kept
        return not re.fullmatch(r'_\d+_', instance)

    def source_key(self, net):
        if net.startswith("1'b"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return 'undriven:' + net
        instance, pin = driver
        if instance == 'port':
            return 'port:' + pin
        if self.named(instance):
            return f'{instance}/{pin}'
        return None

    def points(self):
        result = {}
        for name, (cell, connections) in self.instances.items():
            if not self.named(name):
                continue
            for pin, net in connections.items():
                if self.cells[cell]['pins'][pin] == 'input':
                    result[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                result['port:' + port] = port
        return result

    def support(self, net):
        """Sources that a net's function reads, with every net behind it remembered on the way."""
        if not hasattr(self, 'supports'):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            instance, _ = self.driver[current]
            cell, connections = self.instances[instance]
            inputs = [n for p, n in connections.items() if self.cells[cell]['pins'][p] == 'input']
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def buffered(self, net):
        """A net and its copies through buffers."""
        result = [net]
        index = 0
        while index < len(result):
            for instance, pin in self.loads.get(result[index], []):
                if instance == 'port':
                    continue
                cell, connections = self.instances[instance]
                if cell.startswith('sg13g2_buf_') and not self.named(instance):
                    result.append(connections['X'])
            index += 1
        return result

    def cone(self, net, seen, matched):
        """Unnamed gates behind a net, as far as the sources or a net that the routed top already has."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.source_key(net) is not None or net in matched:
                continue
            instance, _ = self.driver[net]
            if instance in seen:
                continue
            seen.add(instance)
            cell, connections = self.instances[instance]
            for pin, input_net in connections.items():
                if self.cells[cell]['pins'][pin] == 'input':
                    stack.append(input_net)
        return seen


def random_vector(key):
    """Five stretches of bits, one at even odds and the others biased, so that wide ANDs and ORs toggle too."""
    def plain(tag):
        digest = b''
        counter = 0
        while len(digest) * 8 < VECTOR_BITS:
            digest += hashlib.sha256(f'{key}/{tag}/{counter}'.encode()).digest()
            counter += 1
        return int.from_bytes(digest[:VECTOR_BITS // 8], 'little')

    draws = [plain(tag) for tag in range(6)]
    stretch = VECTOR_BITS // 5
    even = draws[0]
    low = draws[0] & draws[1] & draws[2]
    high = draws[0] | draws[1] | draws[2]
    rare = low & draws[3] & draws[4] & draws[5]
    common = high | draws[3] | draws[4] | draws[5]
    value = 0
    for index, part in enumerate((even, low, high, rare, common)):
        width = stretch if index < 4 else VECTOR_BITS - 4 * stretch
        value |= ((part >> (index * stretch)) & ((1 << width) - 1)) << (index * stretch)
    return value


class Evaluator:
    """Values of nets on vectors: random ones for every source, or given ones for some (a truth table)."""
    def __init__(self, design, compiled, given=None, mask=MASK):
        self.design = design
        self.compiled = compiled
        self.values = {}
        self.given = given
        self.mask = mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.design.source_key(current)
            if key is not None:
                if key == "1'b0":
                    self.values[current] = 0
                elif key == "1'b1":
                    self.values[current] = self.mask
                elif self.given is not None:
                    self.values[current] = self.given[key]
                else:
                    self.values[current] = random_vector(key)
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            cell, connections = self.design.instances[instance]
            inputs = {p: n for p, n in connections.items() if self.design.cells[cell]['pins'][p] == 'input'}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.compiled[(cell, pin)]
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope['MASK'] = self.mask
            self.values[current] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


EXACT_SOURCES = 16                        # functions of this many sources or fewer are compared exactly


def truth_table(design, compiled, net, support):
    """The whole truth table of a net over its sources, as one integer."""
    order = sorted(support)
    width = 1 << len(order)
    mask = (1 << width) - 1
    given = {}
    for index, key in enumerate(order):
        pattern = 0
        for row in range(width):
            if (row >> index) & 1:
                pattern |= 1 << row
        given[key] = pattern
    return Evaluator(design, compiled, given, mask).value(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help="the routed top's netlist")
    parser.add_argument('--new', required=True, help='the patched netlist')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--inserted', action='append', default=[],
                        help='points that the layout adds to, such as scan ports, left out of the comparison')
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    compiled = {}
    for cell, data in cells.items():
        for pin, function in data['functions'].items():
            compiled[(cell, pin)] = compile_function(function)

    new = Design(arguments.new, cells)
    kept = {name for name in new.instances if new.named(name)}
    old = Design(arguments.routed, cells, kept)
    old_points = old.points()
    new_points = new.points()
    old_values = Evaluator(old, compiled)
    new_values = Evaluator(new, compiled)

    changed = {}
    for point, net in sorted(new_points.items()):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.inserted):
            continue
        if point not in old_points:
            changed[point] = 'new'
            continue
        if new_values.value(net) != old_values.value(old_points[point]):
            changed[point] = 'differs'
    removed = sorted(point for point in old_points if point not in new_points)

    new_instances = sorted(name for name in new.instances if new.named(name) and name not in old.instances)
    removed_instances = sorted(name for name in old.instances if old.named(name) and name not in new.instances)

    # A net of the new cone that computes what a net of the routed top computes is taken from there. Near-constant
    # functions are never matched, since random vectors can't tell them apart. Among routed nets of one function
    # (a register's output and its buffered copies, say), one with room for the new loads under the fanout
    # limit is taken, and an internal net that finds none is copied after all.
    routed_nets = {}
    routed_net_of = {}
    for net, (instance, pin) in old.driver.items():
        key = 'port:' + pin if instance == 'port' else f'{instance}/{pin}'
        routed_nets.setdefault(old_values.value(net), []).append([key, len(old.loads.get(net, [])), net])
        routed_net_of[key] = net
    routed_support = {}

    def same_support(new_net, routed_net):
        if routed_net not in routed_support:
            routed_support[routed_net] = old.support(routed_net)
        return routed_support[routed_net] == new.support(new_net)

    # Two nets compute the same function when they read the same sources and agree on every input vector where
    # there are few sources, or on the random vectors, away from near-constant functions, where there are many.
    def same_function(new_net, routed_net):
        if not new.support(new_net):
            return False
        if len(new.support(new_net)) > EXACT_SOURCES and not matchable(new_values.value(new_net)):
            return False
        if not same_support(new_net, routed_net):
            return False
        support = routed_support[routed_net]
        if len(support) <= EXACT_SOURCES:
            return truth_table(new, compiled, new_net, support) == truth_table(old, compiled, routed_net, support)
        return matchable(new_values.value(new_net))

    floor = VECTOR_BITS // 64

    def matchable(value):
        ones = bin(value).count('1')
        return floor < ones < VECTOR_BITS - floor

    # The whole resynthesized cones, with nothing taken from the routed top, bound what the ECO may add.
    full_cones = set()
    for point in changed:
        full_cones = new.cone(new_points[point], full_cones, {})
    for instance in new_instances:
        cell, connections = new.instances[instance]
        for pin, net in connections.items():
            if cells[cell]['pins'][pin] == 'input':
                full_cones = new.cone(net, full_cones, {})

    cone_nets = set()
    for instance in full_cones:
        cell, connections = new.instances[instance]
        cone_nets.update(connections.values())
    matched = {}
    for net in sorted(cone_nets):
        if net not in new.driver or new.driver[net][0] == 'port' or new.source_key(net) is not None:
            continue
        value = new_values.value(net)
        if value in routed_nets and any(same_function(net, candidate[2]) for candidate in routed_nets[value]):
            matched[net] = True

    deferred_pins = {'CLK', 'RESET_B'}
    while True:
        cone_cells = set()
        for point in changed:
            cone_cells = new.cone(new_points[point], cone_cells, matched)
        for instance in new_instances:
            cell, connections = new.instances[instance]
            for pin, net in connections.items():
                if cells[cell]['pins'][pin] == 'input':
                    cone_cells = new.cone(net, cone_cells, matched)

        # New loads on each net at the edge of the copy
        added = {}
        for instance in sorted(cone_cells) + new_instances:
            cell, connections = new.instances[instance]
            for pin, net in connections.items():
                if cells[cell]['pins'][pin] != 'input':
                    continue
                if instance in new_instances and pin in deferred_pins:
                    continue
                if new.source_key(net) is not None or net in matched:
                    added[net] = added.get(net, 0) + 1
        for point in changed:
            if not point.startswith('port:') and point.rpartition('/')[0] not in new_instances:
                net = new_points[point]
                if new.source_key(net) is not None or net in matched:
                    added[net] = added.get(net, 0) + 1

        taken = {}
        room = {}
        dropped = []
        for net in sorted(added):
            key = new.source_key(net)
            if key is not None and (key.startswith("1'b") or key in ('port:clk', 'port:hclk')):
                continue
            if key is not None and key.rpartition('/')[0] in new_instances:
                continue
            # A source is taken from its own net or a buffered copy of it, and an internal net from a routed net
            # of the same function of the same sources.
            if key is not None:
                own = routed_net_of.get(key)
                if own is None:
                    sys.exit(f'source {key} is not in the routed top')
                copies = set(old.buffered(own))
                candidates = [c for c in routed_nets.get(new_values.value(net), []) if c[2] in copies]
            else:
                candidates = [c for c in routed_nets.get(new_values.value(net), []) if same_function(net, c[2])]
            best = None
            for candidate in candidates:
                loads = candidate[1] + room.get(candidate[0], 0)
                if loads + added[net] <= FANOUT_LIMIT and (best is None or loads < best[1]):
                    best = (candidate[0], loads)
            if best is None:
                if net in matched:
                    dropped.append(net)
                    continue
                sys.exit(f'no routed net of the function of {net} ({key}) has room for {added[net]} more loads')
            room[best[0]] = room.get(best[0], 0) + added[net]
            taken[net] = best[0]
        if not dropped:
            break
        for net in dropped:
            del matched[net]

    # Nets of the copy: inside the cone they are new, at its edge they are nets of the routed top.
    nets = {}
    for instance in sorted(cone_cells) + new_instances:
        cell, connections = new.instances[instance]
        for pin, net in connections.items():
            key = new.source_key(net)
            if net in taken:
                key = taken[net] if taken[net] == key else 'match:' + taken[net]
            elif key is None and net in matched:
                sys.exit(f'matched net {net} has no routed net')
            nets[net] = key
    for point in changed:
        net = new_points[point]
        if net in taken and net not in nets:
            nets[net] = taken[net] if taken[net] == new.source_key(net) else 'match:' + taken[net]

    report = {
        'changed_points': changed,
        'removed_points': removed,
        'new_instances': {name: new.instances[name][0] for name in new_instances},
        'removed_instances': removed_instances,
        'cone_cells': {name: new.instances[name][0] for name in sorted(cone_cells)},
        'cone_cell_count': len(cone_cells),
        'full_cone_cell_count': len(full_cones) + len(new_instances),
        'sources': sorted({key for key in nets.values() if key}),
        'matched_nets': len([key for key in nets.values() if key and key.startswith('match:')]),
    }
    json.dump(report, open(arguments.json, 'w'), indent=1, sort_keys=True)

    # Tcl lists for the ECO script: cells with their pin nets, point connections, sources
    def tcl_word(text):
        return '{' + text + '}'

    lines = ['# generated by scripts/eco_cones.py from the frozen and the patched netlist']
    lines.append('set ::eco_cells {')
    for instance in sorted(cone_cells) + new_instances:
        cell, connections = new.instances[instance]
        pins = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in sorted(connections.items()))
        kind = 'register' if instance in new_instances else 'gate'
        lines.append(f'  {{{tcl_word(instance)} {cell} {kind} {{{pins}}}}}')
    lines.append('}')
    lines.append('set ::eco_sources {')
    for net, key in sorted(nets.items()):
        if key:
            lines.append(f'  {{{tcl_word(net)} {tcl_word(key)}}}')
    lines.append('}')
    lines.append('set ::eco_points {')
    for point, why in sorted(changed.items()):
        instance, _, pin = point.rpartition('/') if not point.startswith('port:') else (point, '', '')
        if point.startswith('port:'):
            lines.append(f'  {{port {tcl_word(point[5:])} {tcl_word(new_points[point])} {why}}}')
        elif instance in new_instances:
            continue
        else:
            lines.append(f'  {{pin {tcl_word(point)} {tcl_word(new_points[point])} {why}}}')
    lines.append('}')
    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')

    print(f'changed points {len(changed)}, new instances {len(new_instances)}, removed instances {len(removed_instances)}, '
          f'cone gates {len(cone_cells)}, nets taken from the routed top {report["matched_nets"]}, '
          f'cells of the whole resynthesized cones {report["full_cone_cell_count"]}')
    for point, why in sorted(changed.items()):
        print(f'  {why:8s} {point}')
    for instance in removed_instances:
        print(f'  removed  {instance}')


if __name__ == '__main__':
    main()
