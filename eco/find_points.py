#!/usr/bin/env python3
# Patch points of ECO 2 in a routed netlist
#
# The routed netlists name their registers as the RTL does, but none of their gates or nets. This script
# finds the nets that ECO 2 joins by their function: it gives every register and free input a random value
# in each of 256 vectors at once (one bit of a Python integer for each vector), evaluates the gates from
# their Liberty functions, and computes the wanted signals from the register values as the RTL defines
# them. A net whose values equal a wanted signal, or its complement, on every vector where the signal is
# defined is a patch point. The script fails when a wanted signal has no such net or is constant.

import argparse
import gzip
import random
import re
import sys

VECTORS = 256
MASK = (1 << VECTORS) - 1


def read_liberty(paths):
    """Return {cell: {'inputs': [...], 'outputs': {pin: function or None}, 'sequential': bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text))
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', tail)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', tail.split('pin (')[0])
                if direction and direction.group(1) == 'input':
                    inputs.append(pin_name)
                elif direction and direction.group(1) == 'output':
                    outputs[pin_name] = function.group(1) if function else None
            cells[name] = {'inputs': inputs, 'outputs': outputs, 'sequential': sequential}
    return cells


def compile_function(function):
    """Turn a Liberty function into a Python expression on the dict 'v'."""
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
    expression = re.sub(r'(?<![A-Za-z0-9_"])1(?![A-Za-z0-9_])', 'MASK', expression)
    expression = re.sub(r'(?<![A-Za-z0-9_"])0(?![A-Za-z0-9_])', '0', expression)
    return compile(expression.strip(), function, 'eval')


def read_netlist(path):
    """Return (instances, assigns): instances as (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//.*', '', text)
    body = text[text.index(';') + 1:]
    instances = []
    assigns = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'wire', 'inout', 'endmodule')):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=')
            assigns.append((left.strip(), right.strip()))
            continue
        head = re.match(r'([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*)\)\s*$', statement, re.S)
        if not head:
            raise SystemExit(f'Points: FAIL: unread statement: {statement[:80]}')
        pins = {}
        for pin in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', head.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((head.group(1), head.group(2).lstrip('\\'), pins))
    return instances, assigns


def register_name(instance):
    """Map 'u_read.read_instruction[57]$_DFF_P_' to ('u_read.read_instruction', 57)."""
    base = instance.split('$')[0]
    match = re.match(r'(.*)\[(\d+)\]$', base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


def biased_word(generator, width):
    """Draw a word for each vector: a third zero, a third with one bit set, a third at random."""
    bits = [0] * width
    for vector in range(VECTORS):
        kind = generator.randrange(3)
        if kind == 0:
            value = 0
        elif kind == 1:
            value = 1 << generator.randrange(width)
        else:
            value = generator.getrandbits(width)
        for bit in range(width):
            bits[bit] |= (value >> bit & 1) << vector
    return bits


def unit_wanted(word):
    """The partition's compare fields of the selected slot, and the access kind."""
    wanted = {}
    port_slot = word('u_port.port_slot', 4)
    control = word('u_port.port_control', 1)
    conditions = [word(f'u_store.g_slot[{slot}].condition', 25) for slot in range(12)]
    care = 0
    for vector in range(VECTORS):
        if port_slot[vector] < 12:
            care |= 1 << vector
    for compare in range(2):
        for field, offset in (('a', 0), ('b', 3), ('op', 6)):
            for bit in range(3):
                value = 0
                for vector in range(VECTORS):
                    slot = port_slot[vector]
                    if slot < 12:
                        value |= (conditions[slot][vector] >> (9 * compare + offset + bit) & 1) << vector
                wanted[f'c{compare}_{field}{bit}'] = (value, care)
    value = sum((control[vector] & 1) << vector for vector in range(VECTORS))
    wanted['control'] = (value, MASK)

    # Terms of compare 0's operator decode that its less test can take
    for name, codes in (('c0_op_0_or_4', (0, 4)), ('c0_op_not_1_or_5', (0, 2, 3, 4, 6, 7))):
        value = 0
        for vector in range(VECTORS):
            slot = port_slot[vector]
            if slot < 12 and (conditions[slot][vector] >> 6 & 7) in codes:
                value |= 1 << vector
        wanted[name] = (value, care)
    return wanted


def top_wanted(word):
    """The control block's SNAPSHOT hit and the held access's write flag."""
    address = word('u_control.address', 16)
    write = word('u_control.write', 1)
    hit = sum((1 << vector) for vector in range(VECTORS) if (address[vector] >> 2) == 0)
    value = sum((write[vector] & 1) << vector for vector in range(VECTORS))
    return {'hit_snapshot': (hit, MASK), 'write': (value, MASK)}


LEVELS = {
    'unit': (unit_wanted, {}),
    'top': (top_wanted, {'u_control.address': range(2, 16)}),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    compute_wanted, biased = LEVELS[arguments.level]

    # Read the cells and the netlist
    cells = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)
    print(f'Points: {len(instances)} instances in {arguments.netlist}')

    # Draw the biased registers first, one word a group
    drawn = {}
    for base, bits in biased.items():
        words = biased_word(generator, len(bits))
        for index, bit in enumerate(bits):
            drawn[(base, bit)] = words[index]

    # Give every register a value, and note every gate
    values = {"1'b0": 0, "1'b1": MASK}
    registers = {}
    drivers = {}
    driver_cells = {}
    gates = []
    for cell_name, name, pins in instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if cell['sequential']:
            base, bit = register_name(name)
            state = drawn.get((base, bit), generator.getrandbits(VECTORS))
            registers.setdefault(base, {})[bit] = state
            for pin in cell['outputs']:
                if pin in pins:
                    values[pins[pin]] = (~state & MASK) if pin.startswith('QN') else state
            continue
        outputs = [(pin, pins[pin], cell['outputs'][pin]) for pin in cell['outputs'] if pin in pins]
        for pin, net, function in outputs:
            if function is None:
                raise SystemExit(f'Points: FAIL: no function for {cell_name}/{pin}')
            drivers[net] = len(gates)
            driver_cells[net] = f'{name} {cell_name} {pin}'
        if outputs:
            gates.append((name, pins, [(net, compile_function(function), cell['inputs']) for pin, net, function in outputs]))
    for left, right in assigns:
        gates.append(('assign', {'A': right}, [(left, compile('v["A"]', 'assign', 'eval'), ['A'])]))
        drivers[left] = len(gates) - 1
        driver_cells[left] = 'assign'

    # Evaluate the gates in order of their inputs
    # Nets that nothing in the netlist drives (ports, macro outputs) are free inputs.
    pending = list(range(len(gates)))
    free = 0
    while pending:
        progress = []
        for index in pending:
            name, pins, outputs = gates[index]
            if not all(pins.get(pin, '') in values or pins.get(pin, '') not in drivers for pin in outputs[0][2]):
                continue
            local = {}
            for pin in outputs[0][2]:
                net = pins.get(pin)
                if net not in values:
                    values[net] = generator.getrandbits(VECTORS)
                    free += 1
                local[pin] = values[net]
            for net, code, _ in outputs:
                values[net] = eval(code, {'MASK': MASK}, {'v': local}) & MASK
            progress.append(index)
        if not progress:
            raise SystemExit(f'Points: FAIL: {len(pending)} gates in a combinational loop')
        done = set(progress)
        pending = [index for index in pending if index not in done]
    print(f'Points: evaluated {len(gates)} gates, {len(registers)} register groups, {free} free inputs')

    def word(base, width):
        if base not in registers:
            raise SystemExit(f'Points: FAIL: no register {base}')
        bits = registers[base]
        missing = [bit for bit in range(width) if bit not in bits and not (base, bit) in drawn]
        if base == 'u_control.address':
            missing = [bit for bit in missing if bit >= 2]
        if missing:
            raise SystemExit(f'Points: FAIL: {base} has no bits {missing}')
        return [sum(((bits.get(bit, 0) >> vector) & 1) << bit for bit in range(width)) for vector in range(VECTORS)]

    wanted = compute_wanted(word)

    # Match every driven net against the wanted signals
    # Register outputs and free inputs count too, since a wanted signal can be a register itself.
    failed = []
    with open(arguments.out, 'w') as handle:
        handle.write(f'# Patch points of ECO 2 ({arguments.level}), written by eco/find_points.py\n')
        for name in sorted(wanted):
            value, care = wanted[name]
            if value & care in (0, care):
                failed.append(f'{name} is constant in the draw')
                continue
            matches = []
            for net, net_value in values.items():
                if net.startswith("1'b"):
                    continue
                if (net_value ^ value) & care == 0:
                    matches.append((net, 'true'))
                elif (net_value ^ ~value) & care == 0:
                    matches.append((net, 'inverted'))
            if not matches:
                failed.append(f'{name} has no net')
                continue
            listed = ' '.join(f'{{{net} {polarity} {{{driver_cells.get(net, "register or input")}}}}}'
                              for net, polarity in sorted(matches))
            handle.write(f'set points({name}) {{{listed}}}\n')
            print(f'Points: {name}: {len(matches)} nets')
    if failed:
        for line in failed:
            print(f'Points: FAIL: {line}')
        sys.exit(1)
    print('Points: PASS')


if __name__ == '__main__':
    main()
