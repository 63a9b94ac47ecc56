#!/usr/bin/env python3
# Patch points of ECO 1 in the routed partition netlist
#
# The routed netlist names its registers as the RTL does, but none of its gates or nets. The ECO needs
# three kinds of net inside the update logic, so this script finds them by their function. It gives every
# register and macro output a random value in each of 256 vectors at once (one bit of a Python integer
# for each vector), evaluates the gates from their Liberty functions, and computes the wanted signals
# from the register values as the RTL defines them. A net whose 256 values equal one wanted signal, or
# its complement, is a patch point. The script fails when a wanted signal has no such net.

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
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
    expression = re.sub(r'(?<![A-Za-z0-9_"])1(?![A-Za-z0-9_])', 'MASK', expression)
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
            continue
        pins = {}
        for pin in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', head.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((head.group(1), head.group(2).lstrip('\\'), pins))
    return instances, assigns


def register_name(instance):
    """Map '\\u_read.read_instruction[57]$_DFF_P_' to ('u_read.read_instruction', 57)."""
    base = instance.split('$')[0]
    match = re.match(r'(.*)\[(\d+)\]$', base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # Read the cells and the netlist
    cells = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)
    print(f'Points: {len(instances)} instances in {arguments.netlist}')

    # Give every register and macro output a random value
    values = {'1\'b0': 0, '1\'b1': MASK}
    registers = {}
    drivers = {}
    gates = []
    for cell_name, name, pins in instances:
        cell = cells.get(cell_name)
        if cell is None:
            # Macros: outputs are free
            for pin, net in pins.items():
                if pin.startswith(('rd_out', 'rdata', 'Q', 'rd')):
                    values.setdefault(net, generator.getrandbits(VECTORS))
            continue
        if cell['sequential']:
            state = generator.getrandbits(VECTORS)
            base, bit = register_name(name)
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
        if outputs:
            gates.append((name, pins, [(net, compile_function(function), cell['inputs']) for pin, net, function in outputs]))
    for left, right in assigns:
        gates.append(('assign', {'A': right}, [(left, compile('v["A"]', 'assign', 'eval'), ['A'])]))
        drivers[left] = len(gates) - 1

    # Evaluate the gates in order of their inputs
    pending = list(range(len(gates)))
    inputs_seen = set()
    while pending:
        progress = []
        for index in pending:
            name, pins, outputs = gates[index]
            ready = all(pins.get(pin, '') in values or pins.get(pin, '') not in drivers for pin in outputs[0][2])
            if not ready:
                continue
            local = {}
            for pin in outputs[0][2]:
                net = pins.get(pin)
                if net not in values:
                    values[net] = generator.getrandbits(VECTORS)
                    inputs_seen.add(net)
                local[pin] = values[net]
            for net, code, _ in outputs:
                values[net] = eval(code, {'MASK': MASK}, {'v': local}) & MASK
            progress.append(index)
        if not progress:
            raise SystemExit(f'Points: FAIL: {len(pending)} gates in a combinational loop')
        done = set(progress)
        pending = [index for index in pending if index not in done]
    print(f'Points: evaluated {len(gates)} gates, {len(registers)} register groups, {len(inputs_seen)} free inputs')

    # Read the registers of the read stage
    def word(base, width):
        if base not in registers:
            raise SystemExit(f'Points: FAIL: no register {base}')
        bits = registers[base]
        return [sum(((bits[bit] >> vector) & 1) << bit for bit in range(width)) for vector in range(VECTORS)]

    instruction = word('u_read.read_instruction', 118)
    read_word = word('u_read.read_word', 64)
    update_word = word('u_update.update_word', 64)
    writeback_word = word('u_update.writeback_word', 64)
    from_update = word('u_read.read_from_update', 1)
    from_writeback = word('u_read.read_from_writeback', 1)
    from_read = word('u_read.read_from_read', 1)
    operand_a = word('u_read.read_a', 32)
    operand_b = word('u_read.read_b', 32)
    immediate = word('u_read.read_immediate', 64)

    # Slot operation fields for the decode
    port_slot = word('u_port.port_slot', 4)
    stored = {}
    for half in ('low', 'high'):
        for slot in range(12):
            stored[(half, slot)] = word(f'u_store.g_slot[{slot}].update_{half}', 20)

    def field(value, low, width):
        return (value >> low) & ((1 << width) - 1)

    # Compute the wanted signals vector by vector
    wanted = {}

    def add_wanted(name, vector, bit):
        wanted.setdefault(name, 0)
        wanted[name] |= bit << vector

    for vector in range(VECTORS):
        old = (update_word[vector] if from_update[vector] else 0) | \
              (writeback_word[vector] if from_writeback[vector] else 0) | \
              (read_word[vector] if from_read[vector] else 0)
        sources = [old & 0xFFFFFFFF, old >> 32, operand_a[vector], operand_b[vector],
                   immediate[vector] & 0xFFFFFFFF, immediate[vector] >> 32]
        operands = sources[2:]
        word_value = instruction[vector]
        for half_index, half in enumerate(('low', 'high')):
            held = sources[half_index]
            for operation_index in range(2):
                operation = field(word_value, 34 + 18 * (2 * half_index + operation_index), 18)
                operand = 0
                for select in range(4):
                    if (operation >> (10 + select)) & 1:
                        operand |= operands[select]
                flip = (operation >> 9 & 1) << 31
                invert = (operation >> 7 & 1) | (operation >> 6 & 1) | (operation >> 5 & 1)
                total = (held ^ flip) + (operand ^ flip ^ (0xFFFFFFFF if invert else 0)) + invert
                add_wanted(f'carry_{half}_{operation_index}', vector, total >> 32 & 1)
                arithmetic = (operation >> 8 & 1) | (operation >> 7 & 1)
                for bit in range(32):
                    add_wanted(f'sum_{half}_{operation_index}_{bit}', vector, total >> bit & 1)
                    add_wanted(f'gated_{half}_{operation_index}_{bit}', vector, arithmetic & (total >> bit))
            slot = port_slot[vector]
            for operation_index in range(2):
                code = field(stored[(half, slot)][vector], 10 * operation_index, 4) if slot < 12 else 0
                for bit in range(4):
                    add_wanted(f'code_{half}_{operation_index}_{bit}', vector, code >> bit & 1)

    # Match nets against the wanted signals
    # A net that a gate drives counts; register outputs and free inputs do not. Every match is listed,
    # with its polarity and driving cell, and the ECO takes the one nearest the logic that computes it.
    driver_cells = {}
    for name, pins, outputs in gates:
        for net, _, _ in outputs:
            driver_cells[net] = next((cell for cell, instance, _ in instances if instance == name), 'assign')
    by_value = {}
    for net, value in values.items():
        if net in drivers:
            by_value.setdefault(value, []).append(net)
    failed = []
    found = set()
    with open(arguments.out, 'w') as handle:
        handle.write('# Patch points of ECO 1, written by eco/find_points.py\n')
        for name in sorted(wanted):
            value = wanted[name]
            if value in (0, MASK):
                failed.append(f'{name} is constant in the draw')
                continue
            matches = [(net, 'true') for net in sorted(by_value.get(value, []))]
            matches += [(net, 'inverted') for net in sorted(by_value.get(~value & MASK, []))]
            if not matches:
                continue
            found.add(name)
            listed = ' '.join(f'{{{net} {polarity} {driver_cells[net]}}}' for net, polarity in matches)
            handle.write(f'set points({name}) {{{listed}}}\n')

    # Check that every patch has its point
    # Each bit of each adder needs its sum, or failing that the update's output bit.
    for half in ('low', 'high'):
        for operation_index in range(2):
            for name in [f'carry_{half}_{operation_index}'] + [f'code_{half}_{operation_index}_{bit}' for bit in (0, 2)]:
                if name not in found:
                    failed.append(f'{name} has no net')
            for bit in range(32):
                sum_name = f'sum_{half}_{operation_index}_{bit}'
                if sum_name in found:
                    continue
                if f'gated_{half}_{operation_index}_{bit}' in found:
                    print(f'Points: {sum_name} has no net, the sum bit gated by the add and subtract flags stands in')
                else:
                    failed.append(f'{sum_name} and the gated sum bit have no net')
    if failed:
        for line in failed:
            print(f'Points: FAIL: {line}')
        sys.exit(1)
    print('Points: PASS')


if __name__ == '__main__':
    main()
