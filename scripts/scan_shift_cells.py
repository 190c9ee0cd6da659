#!/usr/bin/env python3
"""Cell models from the kit's Liberty"""

import argparse
import glob
import gzip
import os
import re
import sys

CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced braces')


def subgroups(body, kind):
    found = []
    for match in re.finditer(r'\b' + kind + r'\s*\(([^)]*)\)\s*\{', body):
        found.append((match.group(1).replace('"', '').strip(), group_body(body, match.end() - 1)))
    return found


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def top_level(body):
    # Drop nested groups so that only the group's own attributes remain
    result = []
    depth = 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            result.append(char)
    return ''.join(result)


# Translate Liberty expressions to Verilog
def tokens(expression):
    position = 0
    while position < len(expression):
        char = expression[position]
        if char.isspace():
            position += 1
            continue
        match = re.match(r'[A-Za-z_][\w]*|[01]', expression[position:])
        if match:
            yield ('name', match.group(0))
            position += len(match.group(0))
        elif char in '!\'*&+|^()':
            yield ('op', char)
            position += 1
        else:
            raise ValueError(f'unexpected {char!r} in {expression!r}')


def translate(expression):
    items = list(tokens(expression))
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else (None, None)

    def take():
        item = peek()
        position[0] += 1
        return item

    def primary():
        kind, value = take()
        if value == '!':
            result = f'~{primary()}'
        elif value == '(':
            result = f'({either()})'
            if take()[1] != ')':
                raise ValueError(f'missing ) in {expression!r}')
        elif kind == 'name':
            result = {"0": "1'b0", "1": "1'b1"}.get(value, value)
        else:
            raise ValueError(f'unexpected {value!r} in {expression!r}')
        while peek()[1] == "'":
            take()
            result = f'~{result}'
        return result

    def both():
        result = primary()
        while True:
            kind, value = peek()
            if value in ('*', '&'):
                take()
                result = f'{result} & {primary()}'
            elif kind == 'name' or value in ('!', '('):
                result = f'{result} & {primary()}'
            else:
                return result

    def exclusive():
        result = both()
        while peek()[1] == '^':
            take()
            result = f'{result} ^ {both()}'
        return result

    def either():
        result = exclusive()
        while peek()[1] in ('+', '|'):
            take()
            result = f'{result} | {exclusive()}'
        return result

    result = either()
    if position[0] != len(items):
        raise ValueError(f'trailing text in {expression!r}')
    return result


def model(name, body):
    own = top_level(body)
    pins = subgroups(body, 'pin')
    ports = []
    lines = []
    internal = set()
    for pin, pin_body in pins:
        direction = attribute(top_level(pin_body), 'direction')
        if direction == 'internal':
            internal.add(pin)
            continue
        ports.append((pin, direction))
    declarations = [f'  {"output" if d == "output" else "input"} {p}' for p, d in ports]

    # Model a flip-flop with optional asynchronous clear and preset
    for states, ff_body in subgroups(body, 'ff'):
        state, state_inverse = [s.strip() for s in states.split(',')]
        clock = attribute(ff_body, 'clocked_on')
        next_state = translate(attribute(ff_body, 'next_state'))
        clear = attribute(ff_body, 'clear')
        preset = attribute(ff_body, 'preset')
        if not re.fullmatch(r'\w+', clock):
            raise ValueError(f'{name}: clock {clock!r}')
        events = [f'posedge {clock}']
        branches = []
        for expression, value in ((clear, "1'b0"), (preset, "1'b1")):
            if expression is None:
                continue
            match = re.fullmatch(r'!\s*(\w+)|(\w+)', expression.strip())
            if not match:
                raise ValueError(f'{name}: asynchronous term {expression!r}')
            if match.group(1):
                events.append(f'negedge {match.group(1)}')
                branches.append((f'!{match.group(1)}', value))
            else:
                events.append(f'posedge {match.group(2)}')
                branches.append((match.group(2), value))
        if clear and preset:
            both_value = attribute(ff_body, 'clear_preset_var1')
            both_value = {"L": "1'b0", "H": "1'b1"}.get(both_value, "1'bx")
            branches.insert(0, (f'({branches[0][0]}) && ({branches[1][0]})', both_value))
        lines.append(f'  reg {state};')
        lines.append(f'  wire {state_inverse} = ~{state};')
        lines.append(f'  always @({" or ".join(events)})')
        for index, (condition, value) in enumerate(branches):
            lines.append(f'    {"if" if index == 0 else "else if"} ({condition}) {state} <= {value};')
        lines.append(f'    {"else " if branches else ""}{state} <= {next_state};')

    # Model a level-sensitive latch
    for states, latch_body in subgroups(body, 'latch'):
        state, state_inverse = [s.strip() for s in states.split(',')]
        enable = translate(attribute(latch_body, 'enable'))
        data = translate(attribute(latch_body, 'data_in'))
        if attribute(latch_body, 'clear') or attribute(latch_body, 'preset'):
            raise ValueError(f'{name}: latch with clear or preset')
        lines.append(f'  reg {state};')
        lines.append(f'  wire {state_inverse} = ~{state};')
        lines.append(f'  always @*')
        lines.append(f'    if ({enable}) {state} <= {data};')

    # Model an integrated clock gate from its pin roles, since its state table is not parsed
    gating = attribute(own, 'clock_gating_integrated_cell')
    if gating:
        if gating != 'latch_posedge_precontrol':
            raise ValueError(f'{name}: clock gate kind {gating}')
        roles = {}
        for pin, pin_body in pins:
            for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                         'clock_gate_out_pin'):
                if attribute(top_level(pin_body), role) == 'true':
                    roles[role] = pin
        state = sorted(internal)[0] if internal else 'enable_state'
        clock = roles['clock_gate_clock_pin']
        lines.append(f'  reg {state};')
        lines.append(f'  always @*')
        enables = [roles['clock_gate_enable_pin']]
        if 'clock_gate_test_pin' in roles:
            enables.append(roles['clock_gate_test_pin'])
        lines.append(f'    if (!{clock}) {state} <= {" | ".join(enables)};')

    # Drive the outputs
    for pin, pin_body in pins:
        pin_own = top_level(pin_body)
        if attribute(pin_own, 'direction') != 'output':
            continue
        function = attribute(pin_own, 'function') or attribute(pin_own, 'state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {translate(function)};')

    header = f'module {name} (' + ', '.join(p for p, _ in ports) + ');'
    return '\n'.join([header] + [d + ';' for d in declarations] + lines + ['endmodule', ''])


def used_cells(netlists, prefix):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            for match in INSTANCE.finditer(handle.read()):
                if match.group(1).endswith(prefix):
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--corner', default='SS')
    options = parser.parse_args()

    # Collect the kit cells that the netlists place
    wanted = set()
    for flavour in ('R', 'L', 'SL'):
        wanted |= used_cells(options.netlist, f'_ASAP7_75t_{flavour}')
    print(f'cells: {len(wanted)} kit cells used', flush=True)

    # Read the Liberty of every flavour
    lib_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    libraries = []
    for group in ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ'):
        for vt in ('RVT', 'LVT', 'SLVT'):
            found = sorted(glob.glob(f'{lib_dir}/asap7sc7p5t_{group}_{vt}_{options.corner}_nldm_*.lib*'))
            found = [path for path in found if '250407' not in path]
            if not found:
                sys.exit(f'cells: no Liberty for {group} {vt} {options.corner}')
            libraries.append(found[0])

    # Write one model for each cell used
    models = {}
    for path in libraries:
        text = read_text(path)
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in wanted and name not in models:
                models[name] = model(name, group_body(text, match.end() - 1))

    # Give physical-only cells an empty model
    for name in wanted - set(models):
        if re.match(r'(TAPCELL|FILLER|DECAP)', name):
            models[name] = f'module {name} ();\nendmodule\n'
    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f'cells: no Liberty for {" ".join(missing)}')
    with open(options.out, 'w') as handle:
        handle.write('// Generated by scripts/scan_shift_cells.py from the kit Liberty\n')
        handle.write('`timescale 1ns/1ps\n')
        for name in sorted(models):
            handle.write(models[name])
    print(f'cells: wrote {len(models)} models to {options.out}')


if __name__ == '__main__':
    main()
