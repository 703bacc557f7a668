#!/usr/bin/env python3
# ============================================================================
# path_groups.py
# Groups setup endpoints by start and end unit
# ============================================================================

import argparse
import collections
import re
import sys


def unit_and_register(pin):
    """Unit (first level of hierarchy, or the port) and register base name of a pin."""
    if '/' not in pin:
        name = re.sub(r'\[\d+\]$', '', pin)
        return 'port ' + re.sub(r'\d+$', '*', name) if name.startswith('scan_') else 'port ' + name, name
    cell = pin.rsplit('/', 1)[0]
    cell = re.sub(r'\$.*$', '', cell)
    parts = cell.split('/')
    unit = re.sub(r'^u_slice\d$', 'u_slice*', parts[0])
    if len(parts) == 1:
        unit = 'top'
    register = re.sub(r'\[\d+\]', '', '/'.join(parts[1:]) if len(parts) > 1 else parts[0])
    register = re.sub(r'_reg$', '', register)
    return unit, register


def main():
    parser = argparse.ArgumentParser(description='Group setup endpoints by start and end unit.')
    parser.add_argument('--title', required=True)
    parser.add_argument('--limit', type=float, default=0.0, help='endpoints below this slack count as failing')
    parser.add_argument('--area', action='store_true', help='rows are hold cells, whose area is summed')
    parser.add_argument('tsv', help='output of path_groups.tcl')
    args = parser.parse_args()

    rows = []
    with open(args.tsv) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['slack_ps', 'start', 'end']:
            sys.exit('path_groups: %s has no header' % args.tsv)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit('path_groups: %s line %d is not parsed' % (args.tsv, number))
            if fields[0] == 'INF':
                fields[:3] = ['inf', 'untimed', 'untimed']
            rows.append((float(fields[0]), fields[1], fields[2], float(fields[4]) if args.area else 0.0))

    groups = collections.OrderedDict()
    for slack, start, end, area in sorted(rows):
        if slack >= args.limit and not args.area:
            continue
        start_unit, _ = unit_and_register(start)
        end_unit, register = unit_and_register(end)
        group = groups.setdefault((start_unit, end_unit), {'count': 0, 'worst': slack, 'area': 0.0,
                                                           'registers': collections.Counter()})
        group['count'] += 1
        group['area'] += area
        group['registers'][register] += 1

    print(args.title)
    print('-' * len(args.title))
    print()
    failing = sum(group['count'] for group in groups.values())
    if args.area:
        print('%d hold cells, %.1f um2.' % (failing, sum(group['area'] for group in groups.values())))
    else:
        print('%d endpoints below %.0f ps, of %d read.' % (failing, args.limit, len(rows)))
    print()
    if not groups:
        return 0
    width = [28, 28, 9, 9, 60]
    rule = '  '.join('=' * w for w in width)
    print(rule)
    titles = ['Start', 'End', 'Cells', 'Area um2', 'End registers'] if args.area else \
        ['Start', 'End', 'Endpoints', 'Worst ps', 'End registers']
    print('  '.join(title.ljust(w) for title, w in zip(titles, width)).rstrip())
    print(rule)
    order = sorted(groups.items(), key=lambda item: -item[1]['area']) if args.area else groups.items()
    for (start_unit, end_unit), group in order:
        registers = ', '.join('%s (%d)' % item for item in group['registers'].most_common(3))
        if len(group['registers']) > 3:
            registers += ', ...'
        figure = '%.1f' % (group['area'] if args.area else group['worst'])
        cells = [start_unit, end_unit, str(group['count']), figure, registers]
        print('  '.join(cell.ljust(w) for cell, w in zip(cells, width)).rstrip())
    print(rule)
    return 0


if __name__ == '__main__':
    sys.exit(main())
