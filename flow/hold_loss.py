#!/usr/bin/env python3
"""Compare two endpoint hold reports of flow/hold_loss.tcl: the global route's and the routed extraction's.

Prints, for SI and D endpoints found in both, the slack lost from the first to the second (median, 90th and 99th
percentile, largest), the endpoints that miss in the second with their slack in the first, and the smallest margin M
such that no endpoint lost more than M or its first slack, whichever is larger. Fails on a report without endpoint
lines or with a line in the endpoint table that it cannot read.
"""
import re
import sys

LINE = re.compile(r'^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$')


def load(path):
    slacks = {}
    in_table = False
    with open(path) as report:
        for line in report:
            line = line.rstrip('\n')
            if line.startswith('min_delay/hold group'):
                in_table = False
                continue
            if line.startswith('-----'):
                in_table = True
                continue
            if not in_table or not line.strip():
                continue
            found = LINE.match(line)
            if not found:
                sys.exit(f'FAIL hold_loss: {path}: cannot read "{line}"')
            slacks[found.group(1)] = float(found.group(4))
    if not slacks:
        sys.exit(f'FAIL hold_loss: {path} has no endpoints')
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: hold_loss.py GLOBAL_ROUTE_REPORT ROUTED_REPORT')
    first, second = load(sys.argv[1]), load(sys.argv[2])
    common = [name for name in second if name in first]
    print(f'hold_loss: {len(first)} and {len(second)} endpoints, {len(common)} in both')
    for pin in ('SI', 'D'):
        losses = sorted(first[name] - second[name] for name in common if name.endswith('/' + pin))
        if not losses:
            print(f'hold_loss: no {pin} endpoints in both')
            continue
        print(f'hold_loss: {pin} pins {len(losses)}: lost median {percentile(losses, 0.5):.1f} ps, '
              f'90% {percentile(losses, 0.9):.1f} ps, 99% {percentile(losses, 0.99):.1f} ps, '
              f'largest {losses[-1]:.1f} ps')
    missed = sorted((name for name in common if second[name] < 0.0), key=lambda name: second[name])
    print(f'hold_loss: {len(missed)} endpoints miss in the second report')
    for name in missed:
        print(f'hold_loss:   {name}: {first[name]:.2f} ps, then {second[name]:.2f} ps')
    # With a margin M at the global route, an endpoint keeps max(slack, M) there and misses if it loses more.
    need = max((first[name] - second[name] for name in common if first[name] - second[name] > first[name]),
               default=0.0)
    if need > 0.0:
        print(f'hold_loss: with every endpoint at {need:.1f} ps or more at the global route, none would have missed')
    else:
        print('hold_loss: no endpoint lost more than its global-route slack')

if __name__ == '__main__':
    main()
