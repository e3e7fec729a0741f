#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed netlist.

Both netlists are simulated on the same random values of their ports, registers and macro outputs,
which keep their names, so every net gets a signature of a few thousand patterns. A register, macro
input or output port whose input signature differs between the two netlists is an endpoint that the
change reaches. The new netlist's cone of each such endpoint is copied until it meets a net that the
routed netlist already has with the same signature. Each such reuse is then proved by Yosys's SAT
solver on the two cones down to the named leaves; a reuse that is refuted or not decided within the
time-out is dropped and that cone copied further, until every reuse is proved. The result is a Tcl
script of calls to the ECO stage's procedures, and a report. Endpoints that the signatures judge
unchanged are not proved here; sign-off's equivalence proof, not this script, shows the patch right.
"""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

LEAF = re.compile(r'^(DFF|SDF|ICG|fake)')
CLOCK_PINS = {'CLK', 'clk'}
SCAN_PINS = {'SE', 'SI'}
HELD_LOW = {'scan_en', 'scan_mode'}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A signature with fewer ones or zeros than this says too little to stand for a net.
INFORMATIVE = 24


# LIBERTY
def read_library(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = pin = None
        pattern = r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\b(direction|function)\s*:\s*"([^"]*)"|\bdirection\s*:\s*(\w+)'
        for match in re.finditer(pattern, text):
            kind, name, attribute, quoted, bare = match.groups()
            if kind == 'cell':
                cell, pin = name, None
                cells.setdefault(cell, {'dir': {}, 'func': {}})
            elif kind in ('pin', 'bus'):
                pin = name
            elif cell and pin:
                if attribute == 'function':
                    cells[cell]['func'].setdefault(pin, quoted)
                else:
                    cells[cell]['dir'].setdefault(pin, quoted if attribute else bare)
    return cells


def function_text(text):
    """A Liberty function in the operators that Python and Verilog share."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r"(\w+)'", r'(~\1)', expression).strip()


def compile_function(text):
    return compile(function_text(text), text, 'eval')


# STRUCTURAL VERILOG
def strip(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)


TOKEN = re.compile(r'\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)')


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ('id', odb_name(escaped))
        elif name is not None:
            yield ('id', name)
        elif constant is not None:
            yield ('const', constant)
        elif number is not None:
            yield ('num', number)
        else:
            yield ('sym', symbol)


# OpenDB keeps the brackets of a flattened name escaped, and the Verilog writers drop the escapes
# inside an escaped identifier, so such names are escaped again here. A bit of a bus stays plain.
def odb_name(escaped):
    return escaped.replace('[', '\\[').replace(']', '\\]')


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = strip(handle.read())
        self.buses = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        body = text[text.index('module'):]
        for statement in body.split(';')[1:]:
            items = list(tokens(statement))
            if items and items[0][1] == 'endmodule':
                break
            if items:
                self.statement(items)

    def bits(self, name, high=None, low=None):
        if high is None:
            if name not in self.buses:
                return [name]
            high, low = self.buses[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]

    def expression(self, items, position):
        kind, value = items[position]
        if (kind, value) == ('sym', '{'):
            result = []
            position += 1
            while True:
                part, position = self.expression(items, position)
                result += part
                position += 1
                if items[position - 1][1] == '}':
                    return result, position
        if kind == 'const':
            return constant_bits(value), position + 1
        position += 1
        if position < len(items) and items[position] == ('sym', '['):
            high = int(items[position + 1][1])
            if items[position + 2] == ('sym', ':'):
                return self.bits(value, high, int(items[position + 3][1])), position + 5
            return ['%s[%d]' % (value, high)], position + 3
        return self.bits(value), position

    def statement(self, items):
        head = items[0][1]
        if head in ('input', 'output', 'inout', 'wire'):
            position, high, low = 1, None, None
            if items[1] == ('sym', '['):
                high, low, position = int(items[2][1]), int(items[4][1]), 6
            for kind, name in items[position:]:
                if kind != 'id':
                    continue
                if high is not None:
                    self.buses[name] = (high, low)
                if head != 'wire':
                    for bit in self.bits(name):
                        self.ports[bit] = head
            return
        if head == 'assign':
            equal = items.index(('sym', '='))
            left, _ = self.expression(items, 1)
            right, _ = self.expression(items, equal + 1)
            self.aliases.update(zip(left, right))
            return
        pins = {}
        position = 3
        while position < len(items):
            if items[position] == ('sym', '.'):
                pin = items[position + 1][1]
                if items[position + 3] == ('sym', ')'):
                    pins[pin] = []
                    position += 4
                    continue
                pins[pin], position = self.expression(items, position + 3)
            position += 1
        self.cells[items[1][1]] = (items[0][1], pins)


class View:
    """Drivers, loads and pin bits of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in library:
                if any(pins.values()):
                    sys.exit('eco_patch: no Liberty for master %s of %s' % (master, name))
                continue
            directions = library[master]['dir']
            inputs, outputs = {}, {}
            for pin, nets in pins.items():
                if pin not in directions:
                    sys.exit('eco_patch: master %s has no pin %s' % (master, pin))
                width = len(nets)
                for index, net in enumerate(nets):
                    bit_pin = pin if width == 1 else '%s[%d]' % (pin, width - 1 - index)
                    net = self.resolve(net)
                    if directions[pin] == 'output':
                        outputs[bit_pin] = net
                        self.driver[net] = (name, bit_pin)
                    else:
                        inputs[bit_pin] = net
                        self.loads[net].append((name, bit_pin))
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def resolve(self, net):
        for _ in range(100):
            if net not in self.netlist.aliases:
                break
            net = self.netlist.aliases[net]
        return net

    def master(self, name):
        return self.netlist.cells[name][0]


# SIMULATION
# A quarter of the patterns has each input at 1 with a chance of 1/4, and a quarter at 3/4. Uniform
# patterns alone missed a difference in the new counter read select that needs most inputs at 1.
def leaf_value(key):
    source = random.Random(key)
    quarter = PATTERNS // 4
    uniform = source.getrandbits(2 * quarter)
    sparse = source.getrandbits(quarter) & source.getrandbits(quarter)
    dense = source.getrandbits(quarter) | source.getrandbits(quarter)
    return uniform | sparse << (2 * quarter) | dense << (3 * quarter)


LEAF_BITS = {}


def leaf_bit(key):
    return 1 << LEAF_BITS.setdefault(key, len(LEAF_BITS))


class Simulator:
    """Signature and support (the set of ports, registers and macro pins that reach it) of each net."""

    def __init__(self, view, library, names):
        self.view = view
        self.library = library
        self.names = names
        self.values = {}
        self.supports = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.library[master]['func'].get(pin)
            if text is None:
                sys.exit('eco_patch: %s pin %s has no function' % (master, pin))
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            direct = self.direct(current)
            if direct is not None:
                self.values[current], self.supports[current] = direct
                stack.pop()
                continue
            name, pin = self.view.driver[current]
            pending = [n for n in self.view.inputs[name].values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {p.split('[')[0]: self.values[n] for p, n in self.view.inputs[name].items()}
            self.values[current] = eval(self.function(self.view.master(name), pin), {}, scope) & MASK
            support = 0
            for n in self.view.inputs[name].values():
                support |= self.supports[n]
            self.supports[current] = support
            stack.pop()
        return self.values[net]

    def support(self, net):
        self.value(net)
        return self.supports[net]

    def direct(self, net):
        symbol = self.symbol(net)
        if symbol is None:
            return None
        if symbol[0] == 'const':
            return (MASK if symbol[1] else 0), 0
        _, key, inverted = symbol
        state = leaf_value(key)
        return (~state & MASK if inverted else state), leaf_bit(key)

    def symbol(self, net):
        """('const', value), ('leaf', key, inverted) or None for a net that a logic cell drives."""
        if net.startswith("1'b"):
            return ('const', net[3] == '1')
        if net not in self.view.driver:
            if self.view.netlist.ports.get(net) == 'input':
                if net in HELD_LOW:
                    return ('const', False)
                return ('leaf', 'port ' + net, False)
            sys.exit('eco_patch: net %s has no driver' % net)
        name, pin = self.view.driver[net]
        master = self.view.master(name)
        if master.startswith('TIEHI') or master.startswith('TIELO'):
            return ('const', master.startswith('TIEHI'))
        if LEAF.match(master):
            name = self.names.get(name, name)
            if pin in ('QN', 'Q'):
                return ('leaf', 'state ' + name, pin == 'QN')
            return ('leaf', '%s %s' % (name, pin), False)
        return None


# PROOF OF REUSED NETS
class Prover:
    """Proves with Yosys's SAT solver that a new net and a routed net are one function of the leaves
    (ports, registers, clock gates and macro pins by name, scan_en and scan_mode at 0)."""

    def __init__(self, sims, folder, timeout):
        self.sims = sims
        self.folder = folder
        self.timeout = timeout
        self.results = {}
        self.runs = 0

    def cone(self, sim, net, prefix, lines, leaves):
        wires = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in wires:
                stack.pop()
                continue
            symbol = sim.symbol(current)
            if symbol is not None:
                if symbol[0] == 'const':
                    wires[current] = "1'b1" if symbol[1] else "1'b0"
                else:
                    leaf = leaves.setdefault(symbol[1], 'l%d' % len(leaves))
                    wires[current] = '(~%s)' % leaf if symbol[2] else leaf
                stack.pop()
                continue
            name, pin = sim.view.driver[current]
            pending = [n for n in sim.view.inputs[name].values() if n not in wires]
            if pending:
                stack.extend(pending)
                continue
            master = sim.view.master(name)
            text = sim.library[master]['func'].get(pin)
            if text is None:
                sys.exit('eco_patch: %s pin %s has no function' % (master, pin))
            scope = {p.split('[')[0]: wires[n] for p, n in sim.view.inputs[name].items()}
            expression = re.sub(r'\b[A-Za-z_]\w*\b', lambda m: scope[m.group(0)], function_text(text))
            wire = '%s%d' % (prefix, len(wires))
            lines.append('  wire %s = %s;' % (wire, expression))
            wires[current] = wire
            stack.pop()
        return wires[net]

    def prove(self, pairs):
        """Decides each pair of (new net, routed net) not yet decided; True where proved equal."""
        pairs = sorted(set(p for p in pairs if p not in self.results))
        if not pairs:
            return
        self.runs += 1
        base = os.path.join(self.folder, 'eco_patch_proof_%d' % self.runs)
        with open(base + '.v', 'w') as handle:
            handle.write('// Generated by flow/scripts/eco_patch.py: one miter for each reused net\n')
            for index, (new_net, routed_net) in enumerate(pairs):
                lines, leaves = [], {}
                a = self.cone(self.sims[0], new_net, 'a', lines, leaves)
                b = self.cone(self.sims[1], routed_net, 'b', lines, leaves)
                ports = ''.join('input %s, ' % leaf for leaf in leaves.values())
                handle.write('module pair_%d(%soutput d);\n' % (index, ports))
                handle.write('\n'.join(lines) + '\n')
                handle.write('  assign d = %s ^ %s;\nendmodule\n' % (a, b))
        with open(base + '.ys', 'w') as handle:
            handle.write('read_verilog %s.v\n' % base)
            for index in range(len(pairs)):
                handle.write('log ECO_PAIR %d\nsat -prove d 0 -timeout %d pair_%d\n' % (index, self.timeout, index))
        yosys = os.environ.get('YOSYS_EXE', 'yosys')
        run = subprocess.run([yosys, '-q', '-l', base + '.log', '-s', base + '.ys'],
                             stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if run.returncode != 0:
            sys.exit('eco_patch: yosys failed on %s.ys: %s' % (base, run.stderr.strip()[-500:]))
        verdicts = {}
        current = None
        with open(base + '.log') as handle:
            for line in handle:
                match = re.match(r'ECO_PAIR (\d+)$', line.strip())
                if match:
                    current = int(match.group(1))
                elif current is not None and 'SAT proof finished' in line:
                    verdicts[current] = 'no model found: SUCCESS!' in line
        for index, pair in enumerate(pairs):
            # A pair that the solver did not decide, for a time-out or any other reason, is not proved.
            self.results[pair] = verdicts.get(index, False)


def informative(signature):
    ones = bin(signature).count('1')
    return INFORMATIVE <= ones <= PATTERNS - INFORMATIVE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('new_synth', help='netlist of the resynthesized RTL')
    parser.add_argument('routed', help='netlist of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='ecn')
    parser.add_argument('--timeout', type=int, default=120, help='seconds of SAT for each reused net')
    args = parser.parse_args()

    library = read_library(args.liberty)
    new = View(Netlist(args.new_synth), library)
    routed = View(Netlist(args.routed), library)

    # Registers that synthesis left unnamed are numbered in the order it made them, so the routed
    # and new ones pair up in that order.
    def unnamed(view, other):
        found = [n for n, (m, _) in view.netlist.cells.items()
                 if LEAF.match(m) and re.match(r'^_[0-9]+_$', n)
                 and not (n in other.netlist.cells and LEAF.match(other.master(n)))]
        return sorted(found, key=lambda n: int(n.strip('_')))
    routed_unnamed, new_unnamed = unnamed(routed, new), unnamed(new, routed)
    if len(routed_unnamed) != len(new_unnamed):
        sys.exit('eco_patch: %d unnamed registers routed and %d new' % (len(routed_unnamed), len(new_unnamed)))
    renamed = dict(zip(new_unnamed, routed_unnamed))

    new_sim = Simulator(new, library, renamed)
    routed_sim = Simulator(routed, library, {})

    # ROUTED NETS BY SIGNATURE
    # Port nets are left out, so that new loads sit behind the port buffers, and hold buffers' and
    # clock nets come last.
    def rank(net):
        if net not in routed.driver:
            return 3
        master = routed.master(routed.driver[net][0])
        if master.startswith('HB') or master.startswith('BUF'):
            return 1
        return 0
    by_signature = {}
    for net in sorted(routed.driver, key=rank):
        name, _ = routed.driver[net]
        if routed.master(name).startswith('ICG') or net in routed.netlist.ports:
            continue
        signature = routed_sim.value(net)
        if informative(signature):
            by_signature.setdefault(signature, net)
    for net, direction in routed.netlist.ports.items():
        if direction == 'input' and net not in HELD_LOW:
            by_signature.setdefault(routed_sim.value(net), net)

    # Equal signatures can hide a difference on a rare input, such as one more decoded address, but
    # such a change also brings inputs into the support that the routed net does not read. Synthesis
    # may leave redundant inputs in the routed cone, so a smaller new support is no difference.
    def same(new_net, routed_net):
        return (new_sim.value(new_net) == routed_sim.value(routed_net)
                and new_sim.support(new_net) & ~routed_sim.support(routed_net) == 0)

    # ENDPOINTS
    changed = []
    new_leaves = []
    for new_cell, (master, _) in new.netlist.cells.items():
        if not LEAF.match(master):
            continue
        name = renamed.get(new_cell, new_cell)
        if name not in routed.netlist.cells:
            new_leaves.append(new_cell)
            continue
        for pin, net in new.inputs[new_cell].items():
            if pin in CLOCK_PINS:
                continue
            routed_net = routed.inputs[name].get(pin)
            if routed_net is None:
                sys.exit('eco_patch: routed %s has no pin %s' % (name, pin))
            if not same(net, routed_net):
                changed.append(('pin', name, pin, net))
    for port, direction in new.netlist.ports.items():
        if direction != 'output' or port.startswith('scan_out'):
            continue
        if not same(new.resolve(port), routed.resolve(port)):
            changed.append(('port', port, '', new.resolve(port)))

    # CONE COPY
    # A reused net that the proof refutes is left out of the next pass, which copies its cell instead.
    def copy_cones(refuted):
        lines = []
        created = {}
        connected = set()
        realized = {}
        counts = defaultdict(int)
        port_nets = {net: port for kind, port, _, net in changed if kind == 'port'}
        ties = [0]
        reused = set()

        def word(text):
            return '{%s}' % text

        def tie(value):
            ties[0] += 1
            name = '%s_tie_%d' % (args.prefix, ties[0])
            master, pin = ('TIEHIx1_ASAP7_75t_L', 'H') if value else ('TIELOx1_ASAP7_75t_L', 'L')
            lines.append('eco_cell %s %s' % (word(name), master))
            lines.append('eco_net %s' % word(name))
            lines.append('eco_connect %s %s %s' % (word(name), pin, word(name)))
            counts[master] += 1
            return name

        def target(net):
            found = realized[net]
            return tie(found[1]) if isinstance(found, tuple) else found

        def realize(net):
            stack = [net]
            while stack:
                current = stack[-1]
                name, pin = new.driver.get(current, (None, None))
                if current in realized and (name not in created or name in connected):
                    stack.pop()
                    continue
                master = new.master(name) if name else ''
                if master.startswith('TIEHI') or master.startswith('TIELO'):
                    realized[current] = ('const', master.startswith('TIEHI'))
                    stack.pop()
                    continue
                signature = new_sim.value(current)
                if current not in port_nets and informative(signature) and signature in by_signature \
                        and (current, by_signature[signature]) not in refuted \
                        and same(current, by_signature[signature]):
                    realized[current] = by_signature[signature]
                    reused.add((current, by_signature[signature]))
                    stack.pop()
                    continue
                if name is None:
                    sys.exit('eco_patch: new net %s has no driver and no routed match' % current)
                if LEAF.match(master) and renamed.get(name, name) in routed.netlist.cells:
                    realized[current] = routed.outputs[renamed.get(name, name)][pin]
                    stack.pop()
                    continue
                if name not in created:
                    created[name] = name if LEAF.match(master) else '%s_%s' % (args.prefix, name.strip('_'))
                    lines.append('eco_cell %s %s' % (word(created[name]), master))
                    counts[master] += 1
                    for out_pin, out_net in new.outputs[name].items():
                        if out_net in port_nets:
                            lines.append('eco_drive_port %s %s %s' % (word(created[name]), out_pin, word(port_nets[out_net])))
                            realized[out_net] = port_nets[out_net]
                        else:
                            routed_name = '%s_%s' % (args.prefix, re.sub(r'[^A-Za-z0-9_]+', '_', out_net).strip('_'))
                            lines.append('eco_net %s' % word(routed_name))
                            lines.append('eco_connect %s %s %s' % (word(created[name]), out_pin, word(routed_name)))
                            realized[out_net] = routed_name
                if LEAF.match(master):
                    connected.add(name)
                    stack.pop()
                    continue
                pending = [n for n in new.inputs[name].values() if n not in realized]
                if pending:
                    stack.extend(pending)
                    continue
                for in_pin, in_net in new.inputs[name].items():
                    lines.append('eco_connect %s %s %s' % (word(created[name]), in_pin, word(target(in_net))))
                connected.add(name)
                stack.pop()
            return realized[net]

        for name in new_leaves:
            for net in new.outputs[name].values():
                realize(net)
        for name in new_leaves:
            for pin, net in new.inputs[name].items():
                if pin in CLOCK_PINS:
                    lines.append('eco_clock %s %s %s' % (word(created[name]), pin, word(clock_source(new, net))))
                else:
                    realize(net)
                    lines.append('eco_connect %s %s %s' % (word(created[name]), pin, word(target(net))))
        for kind, name, pin, net in changed:
            realize(net)
            if kind == 'pin':
                lines.append('eco_endpoint %s %s %s' % (word(name), pin, word(target(net))))
        return lines, counts, reused

    prover = Prover((new_sim, routed_sim), os.path.dirname(os.path.abspath(args.report)), args.timeout)
    refuted = set()
    passes = 0
    while True:
        passes += 1
        lines, counts, reused = copy_cones(refuted)
        prover.prove(reused)
        wrong = set(pair for pair in reused if not prover.results[pair])
        if not wrong:
            break
        refuted |= wrong

    with open(args.tcl, 'w') as handle:
        handle.write('# Generated by flow/scripts/eco_patch.py from %s onto %s\n' % (args.new_synth, args.routed))
        handle.write('\n'.join(lines) + '\n')
    with open(args.report, 'w') as handle:
        handle.write('eco_patch: %d new registers, clock gates or macros\n' % len(new_leaves))
        for name in new_leaves:
            handle.write('  new %s %s\n' % (new.master(name), name))
        handle.write('eco_patch: %d changed endpoints\n' % len(changed))
        for kind, name, pin, _ in changed:
            handle.write('  changed %s %s %s\n' % (kind, name, pin))
        handle.write('eco_patch: %d reused nets proved by SAT, %d refuted or undecided and copied, in %d passes\n'
                     % (len(reused), len(refuted), passes))
        for new_net, routed_net in sorted(refuted):
            handle.write('  refuted %s as %s\n' % (new_net, routed_net))
        handle.write('eco_patch: %d cells to add\n' % sum(counts.values()))
        for master in sorted(counts):
            handle.write('  %5d %s\n' % (counts[master], master))
    print(open(args.report).read(), end='')


def clock_source(view, net):
    """The port or clock gate that clocks a register, through buffers."""
    for _ in range(50):
        if net not in view.driver:
            break
        name, _ = view.driver[net]
        master = view.master(name)
        if master.startswith('ICG'):
            return name
        if not master.startswith('BUF'):
            sys.exit('eco_patch: clock net %s is driven by %s %s' % (net, master, name))
        net = view.inputs[name]['A']
    if view.netlist.ports.get(net) == 'input':
        return 'port:' + net
    sys.exit('eco_patch: clock net %s has no source' % net)


if __name__ == '__main__':
    main()
