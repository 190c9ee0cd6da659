#!/usr/bin/env python3
"""Hand-off folder with one broken view"""

import os
import re
import sys

source, target, case = sys.argv[1:4]
level = os.path.basename(os.path.normpath(source))
broken = {'renamed_pin': f'{level}.lef', 'moved_pin': f'{level}.lef', 'taller_macro': f'{level}.lef',
          'missing_liberty_pin': f'{level}_slow.lib'}[case]
pin = 'ring_in_valid'

# Link every view but the one to break
os.makedirs(target, exist_ok=True)
for name in sorted(os.listdir(source)):
    link = os.path.join(target, name)
    if os.path.lexists(link):
        os.remove(link)
    if name != broken:
        os.symlink(os.path.abspath(os.path.join(source, name)), link)
with open(os.path.join(source, broken)) as view:
    text = view.read()

# Rename one LEF pin
if case == 'renamed_pin':
    text, count = re.subn(rf'^(\s*(PIN|END) ){pin}$', rf'\g<1>{pin}_renamed', text, flags=re.MULTILINE)
    expected = 2

# Move one LEF pin 1 um along x
if case == 'moved_pin':
    block = re.search(rf'^\s*PIN {pin}$.*?^\s*END {pin}$', text, re.MULTILINE | re.DOTALL)
    count = 0
    if block:
        def shift(rectangle):
            x0, y0, x1, y1 = (float(value) for value in rectangle.group(2).split())
            return f'{rectangle.group(1)}{x0 + 1:g} {y0:g} {x1 + 1:g} {y1:g} ;'
        moved, count = re.subn(r'(RECT\s+)(\S+ \S+ \S+ \S+) ;', shift, block.group(0))
        text = text[:block.start()] + moved + text[block.end():]
    expected = 1

# Make the macro one row taller
if case == 'taller_macro':
    size = re.search(r'^(\s*SIZE \S+ BY )(\S+) ;$', text, re.MULTILINE)
    if size:
        height = float(size.group(2)) + 0.27
        text = text[:size.start()] + f'{size.group(1)}{height:g} ;' + text[size.end():]
    count = 1 if size else 0
    expected = 1

# Drop one pin group from the Liberty cell
if case == 'missing_liberty_pin':
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f'bad_view: no pin {pin} in {source}/{broken}')
    end = text.index('{', start)
    depth = 0
    while True:
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    text = text[:start] + text[end:]
    count = expected = 1

with open(os.path.join(target, broken), 'w') as view:
    view.write(text)
print(f'bad_view: {case} in {target}/{broken}, {count} edits')
sys.exit(0 if count == expected else 1)
