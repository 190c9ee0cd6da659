#!/usr/bin/env python3
"""Netlist with one broken scan link"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--mode', choices=['cut', 'bypass'], required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    # Pick two neighbouring flops in the middle of chain 0
    flops = []
    with open(options.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == '0':
                flops.append((int(fields[1]), fields[2]))
    middle = len(flops) // 2
    while flops[middle + 1][0] != flops[middle][0] + 1:
        middle += 1
    first, second = flops[middle][1], flops[middle + 1][1]

    with open(options.netlist) as handle:
        text = handle.read()

    def si_span(name):
        start = text.find(f'\\{name} ')
        if start < 0:
            sys.exit(f'break_chain: no instance {name}')
        match = re.compile(r'\.SI\(([^()]*)\)').search(text, start)
        return match.span(1), match.group(1)

    # Cut leaves the first flop's scan input open, bypass feeds the second from the first one's source
    (first_start, first_end), first_net = si_span(first)
    if options.mode == 'cut':
        text = text[:first_start] + text[first_end:]
        print(f'break_chain: cut the scan input of {first}')
    else:
        (second_start, second_end), _ = si_span(second)
        text = text[:second_start] + first_net + text[second_end:]
        print(f'break_chain: {second} now takes {first_net.strip()}, so {first} leaves chain 0')
    with open(options.out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
