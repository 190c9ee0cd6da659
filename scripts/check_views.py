#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import json
import os
import re
import subprocess
import sys

LIBERTY_VIEWS = ['slow', 'typical', 'fast', 'shift_slow', 'shift_fast']
SUPPLY_USES = {'POWER', 'GROUND'}
DATABASE_MARK = 'check-views database '


class Checks:
    def __init__(self):
        self.total = 0
        self.failed = 0

    def report(self, passed, text):
        self.total += 1
        if not passed:
            self.failed += 1
        print(f'{"pass" if passed else "FAIL"} check-views {text}', flush=True)
        return passed


def say(text):
    print(f'check-views: {text}', flush=True)


def nanometres(microns):
    return round(float(microns) * 1000)


def names_differ(expected, found, limit=4):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    parts = []
    if missing:
        parts.append(f'{len(missing)} missing ({" ".join(missing[:limit])})')
    if extra:
        parts.append(f'{len(extra)} extra ({" ".join(extra[:limit])})')
    return ', '.join(parts)


def read_lef(path):
    macro = None
    size = None
    pins = {}
    boxes = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and macro is None:
                macro = words[1]
            elif words[0] == 'SIZE' and macro and size is None:
                size = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == 'PIN' and pin is None:
                pin = words[1]
                pins[pin] = 'SIGNAL'
            elif words[0] == 'USE' and pin is not None:
                pins[pin] = words[1]
            elif words[0] == 'RECT' and pin is not None:
                rectangle = [nanometres(value) for value in words[-5:-1]]
                box = boxes.get(pin, rectangle)
                boxes[pin] = [min(box[0], rectangle[0]), min(box[1], rectangle[1]),
                              max(box[2], rectangle[2]), max(box[3], rectangle[3])]
            elif words[0] == 'END' and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return macro, size, pins, boxes


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    cell = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.MULTILINE)
    cells = cell.findall(text)
    body = text[cell.search(text).start():] if cells else ''
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', body, re.MULTILINE))
    return cells, pins


def read_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r'^\s*module\s+' + re.escape(module) + r'\s*\(', text, re.MULTILINE)
    if not start:
        return None
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    ports = set()
    for kind, declaration in re.findall(r'^\s*(input|output|inout)\b([^;]*);', body, re.MULTILINE):
        declaration = re.sub(r'\b(wire|reg|logic|signed)\b', ' ', declaration)
        bus = re.match(r'\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', declaration)
        if bus:
            declaration = declaration[bus.end():]
        for name in (word.strip() for word in declaration.split(',')):
            if not name:
                continue
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                ports.update(f'{name}[{bit}]' for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def spef_design(path):
    with open(path) as spef:
        for _, line in zip(range(40), spef):
            if line.startswith('*DESIGN '):
                return line.split(None, 1)[1].strip().strip('"')
    return None


def dump_database(path):
    # Runs inside 'openroad -python', the only interpreter that has the odb module
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = 1000 / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    masters = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        entry = masters.setdefault(master.getName(), {
            'size': [round(master.getWidth() * scale), round(master.getHeight() * scale)],
            'pins': sorted(term.getName() for term in master.getMTerms()),
            'instances': 0})
        entry['instances'] += 1
    facts = {
        'name': block.getName(),
        'die': [round(value * scale) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())],
        'terms': sorted(term.getName() for term in block.getBTerms()),
        'boxes': {term.getName(): [round(value * scale) for value in (term.getBBox().xMin(), term.getBBox().yMin(),
                                                                       term.getBBox().xMax(), term.getBBox().yMax())]
                  for term in block.getBTerms()},
        'masters': masters}
    print(DATABASE_MARK + json.dumps(facts), flush=True)


def read_database(path):
    if not os.path.isfile(path):
        return None, 'file missing'
    command = ['openroad', '-python', '-no_init', '-no_splash', '-threads', '1',
               os.path.abspath(__file__), '--dump-database', path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    for line in result.stdout.splitlines():
        if line.startswith(DATABASE_MARK):
            return json.loads(line[len(DATABASE_MARK):]), None
    return None, f'openroad exited {result.returncode}: {(result.stderr or result.stdout).strip()[-300:]}'


def read_gds(path, partition):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    facts = {'tops': [cell.name for cell in tops], 'box': None, 'partition': None}
    if len(tops) == 1:
        box = tops[0].dbbox()
        facts['box'] = [nanometres(value) for value in (box.left, box.bottom, box.right, box.top)]
    cell = layout.cell(partition) if partition else None
    if cell is not None and len(tops) == 1:
        box = cell.dbbox()
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        placed = sum(1 for instance in tops[0].each_inst() if instance.cell_index == cell.cell_index())
        facts['partition'] = {
            'box': [nanometres(value) for value in (box.left, box.bottom, box.right, box.top)],
            'shapes': shapes, 'instances': placed}
    return facts


def check_level(level, partition, handoff, build, checks, partition_lef):
    folder = os.path.join(handoff, level)
    say(f'checking {level} in {folder}')

    # Check every view file
    views = {
        'GDS': f'{level}.gds',
        'LEF': f'{level}.lef',
        'final netlist': f'{level}.v',
        'synthesized netlist': f'{level}.synth.v',
        'SPEF': f'{level}.spef',
        'functional SDC': f'{level}.func.sdc',
        'shift SDC': f'{level}.shift.sdc'}
    for view in LIBERTY_VIEWS:
        views[f'{view} Liberty'] = f'{level}_{view}.lib'
    present = {}
    for view, name in views.items():
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        state = 'missing' if size is None else f'{size} bytes' if size else 'empty'
        if checks.report(bool(size), f'{level} {view} {name} {state}'):
            present[view] = path

    # Read the LEF, which every other view is compared against
    if 'LEF' not in present:
        checks.report(False, f'{level} LEF comparisons skipped, no LEF')
        return
    macro, size, pins, boxes = read_lef(present['LEF'])
    signals = {pin for pin, use in pins.items() if use not in SUPPLY_USES}
    supplies = sorted(pin for pin, use in pins.items() if use in SUPPLY_USES)
    checks.report(macro == level and size is not None,
                  f'{level} LEF macro {macro} of {size[0] / 1000 if size else "?"} by {size[1] / 1000 if size else "?"} um')
    checks.report(bool(signals) and len(supplies) >= 2,
                  f'{level} LEF has {len(signals)} signal pins and supply pins {" ".join(supplies) or "none"}')
    if level == partition:
        partition_lef.update(size=size, pins=set(pins))

    # Compare the LEF with the routed database
    database_path = os.path.join(build, level, 'final.odb')
    say(f'reading {database_path}')
    database, error = read_database(database_path)
    if database is None:
        checks.report(False, f'{level} final.odb could not be read: {error}')
    else:
        die = database['die']
        die_size = (die[2] - die[0], die[3] - die[1])
        checks.report(die_size == size and die[:2] == [0, 0],
                      f'{level} LEF SIZE {size[0] / 1000} by {size[1] / 1000} um, final.odb die '
                      f'{die_size[0] / 1000} by {die_size[1] / 1000} um')
        terms = set(database['terms'])
        difference = names_differ(terms, set(pins))
        checks.report(not difference and database['name'] == level,
                      f'{level} LEF pins equal the {len(terms)} block terms of final.odb'
                      + (f': LEF has {difference}' if difference else ''))
        moved = sorted(pin for pin in terms & set(pins) if boxes.get(pin) != database['boxes'][pin])
        checks.report(not moved, f'{level} LEF pin shapes span the final.odb block terms\' boxes'
                      + (f': {len(moved)} differ, {moved[0]} {boxes.get(moved[0])} against '
                         f'{database["boxes"][moved[0]]} nm' if moved else ''))
        if partition and level != partition:
            placed = database['masters'].get(partition)
            if placed is None or not partition_lef:
                checks.report(False, f'{level} final.odb has no {partition} master, or no {partition} LEF to compare')
            else:
                difference = names_differ(set(placed['pins']), partition_lef['pins'])
                matches = tuple(placed['size']) == partition_lef['size'] and not difference
                checks.report(matches, f'{level} final.odb places {placed["instances"]} {partition} of '
                              f'{placed["size"][0] / 1000} by {placed["size"][1] / 1000} um, the partition LEF is '
                              f'{partition_lef["size"][0] / 1000} by {partition_lef["size"][1] / 1000} um'
                              + (f', its LEF has {difference}' if difference else ''))

    # Compare the LEF with the GDS
    if 'GDS' in present:
        say(f'reading {present["GDS"]}')
        gds = read_gds(present['GDS'], partition if level != partition else None)
        box = gds['box']
        checks.report(gds['tops'] == [level] and box == [0, 0, size[0], size[1]],
                      f'{level} GDS top cell {" ".join(gds["tops"])} spans '
                      + (f'{box[2] / 1000} by {box[3] / 1000} um from ({box[0] / 1000}, {box[1] / 1000})'
                         if box else 'nothing') + f', the LEF {size[0] / 1000} by {size[1] / 1000} um')
        if partition and level != partition:
            merged = gds['partition']
            if merged is None or not partition_lef:
                checks.report(False, f'{level} GDS has no {partition} cell, or no {partition} LEF to compare')
            else:
                expected = [0, 0, partition_lef['size'][0], partition_lef['size'][1]]
                placed = database['masters'].get(partition, {}).get('instances') if database else None
                checks.report(merged['shapes'] > 0 and merged['box'] == expected and merged['instances'] == placed,
                              f'{level} GDS {partition} cell has {merged["shapes"]} shapes over '
                              f'{merged["box"][2] / 1000} by {merged["box"][3] / 1000} um (partition LEF '
                              f'{expected[2] / 1000} by {expected[3] / 1000} um) and {merged["instances"]} '
                              f'placements (final.odb {placed})')

    # Compare the LEF with each Liberty
    for view in LIBERTY_VIEWS:
        if f'{view} Liberty' not in present:
            continue
        cells, liberty_pins = read_liberty(present[f'{view} Liberty'])
        difference = names_differ(set(pins), liberty_pins)
        checks.report(cells == [level] and not difference,
                      f'{level} {view} Liberty cell {" ".join(cells) or "none"} has {len(liberty_pins)} pins, '
                      f'the LEF {len(pins)}'
                      + (f': Liberty has {difference}' if difference else ''))

    # Compare the LEF with the netlists
    for view in ('final netlist', 'synthesized netlist'):
        if view not in present:
            continue
        ports = read_ports(present[view], level)
        if ports is None:
            checks.report(False, f'{level} {view} has no module {level}')
            continue
        difference = names_differ(signals, ports)
        checks.report(not difference, f'{level} {view} module has {len(ports)} ports, the LEF {len(signals)} signal pins'
                      + (f': netlist has {difference}' if difference else ''))

    # Check the SPEF names the level
    if 'SPEF' in present:
        design = spef_design(present['SPEF'])
        checks.report(design == level, f'{level} SPEF design {design}')


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off views against the routed databases')
    parser.add_argument('--handoff', default='build/handoff')
    parser.add_argument('--build', default='build')
    parser.add_argument('--levels', nargs='+', default=['llr_channel', 'llr_top'])
    parser.add_argument('--partition', default='llr_channel')
    parser.add_argument('--dump-database')
    arguments = parser.parse_args()

    if arguments.dump_database:
        dump_database(arguments.dump_database)
        return 0

    # Read the partition's LEF first, since the top's checks compare against it
    checks = Checks()
    partition_lef = {}
    if arguments.partition not in arguments.levels:
        path = os.path.join(arguments.handoff, arguments.partition, f'{arguments.partition}.lef')
        if os.path.isfile(path):
            _, size, pins, _ = read_lef(path)
            partition_lef.update(size=size, pins=set(pins))
    levels = sorted(arguments.levels, key=lambda level: level != arguments.partition)
    for level in levels:
        try:
            check_level(level, arguments.partition, arguments.handoff, arguments.build, checks, partition_lef)
        except Exception as error:
            checks.report(False, f'{level} check stopped: {type(error).__name__} {error}')

    if checks.failed:
        print(f'FAIL check-views {checks.failed} of {checks.total} checks failed on {" ".join(levels)}')
        return 1
    print(f'pass check-views {checks.total} checks on {" ".join(levels)}')
    return 0


# Leave a passing run without sys.exit, which 'openroad -python' prints as a traceback
if __name__ == '__main__':
    status = main()
    if status:
        sys.exit(status)
