#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r'^(DFF|SDF)')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def main():
    parser = argparse.ArgumentParser(description='list the flip-flops of a netlist that no scan chain holds')
    parser.add_argument('netlist')
    parser.add_argument('--stages', required=True, help='every stage of every chain, from scan_chains.py')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        stages = open(args.stages).read().split('\n')
    except OSError as error:
        print(f'FAIL  cannot read: {error}')
        return 1

    chained = set()
    for number, line in enumerate(stages, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4:
            print(f'FAIL  {args.stages}:{number}: not a stage line: {line}')
            return 1
        chained.add(fields[3])

    groups = {}
    flops = 0
    for kind, name, body in INSTANCE.findall(text):
        if not FLOP.match(kind):
            continue
        flops += 1
        name = name.lstrip('\\')
        if name in chained:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        clock = pins.get('CLK', '')
        if name.startswith('spare_'):
            group = 'spare, in use' if 'clk' in clock.lower() else 'spare, clock tied'
        else:
            group = 'design'
        groups.setdefault(group, []).append((name, kind, clock))

    if not flops or not chained:
        print('FAIL  no flops or no chain stages read')
        return 1
    with open(args.out, 'w') as out:
        for group in sorted(groups):
            for name, kind, clock in sorted(groups[group]):
                out.write(f'{group}\t{name}\t{kind}\t{clock}\n')
    unscanned = sum(len(members) for members in groups.values())
    print(f'{flops} flops, {flops - unscanned} on chains, {unscanned} off them:')
    for group in sorted(groups):
        kinds = {}
        for _, kind, _ in groups[group]:
            kinds[kind] = kinds.get(kind, 0) + 1
        listed = ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))
        print(f'  {group}: {len(groups[group])} ({listed})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
