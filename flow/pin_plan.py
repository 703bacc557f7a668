#!/usr/bin/env python3
# ============================================================================
# pin_plan.py
# Pin plan of a level, written from its abstract
# ============================================================================

import argparse
import re
import sys


def read_abstract(path):
    """Outline and pin shapes of the one macro in a LEF abstract."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = {'direction': None, 'use': None, 'shapes': []}
            elif pin and words[0] == 'DIRECTION':
                pins[pin]['direction'] = words[1]
            elif pin and words[0] == 'USE':
                pins[pin]['use'] = words[1]
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                if layer is None or len(words) < 6:
                    raise ValueError('%s line %d: shape without a layer or four corners' % (path, number))
                pins[pin]['shapes'].append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
            elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
    if size is None or not pins:
        raise ValueError('%s: no SIZE or no PIN found' % path)
    return size, pins


def plan_lines(size, pins):
    lines = ['SIZE %.3f %.3f' % size]
    for name in sorted(pins):
        pin = pins[name]
        for shape in sorted(pin['shapes']):
            lines.append('PIN %s %s %s %s %.3f %.3f %.3f %.3f' % ((name, pin['direction'], pin['use']) + shape))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write a pin plan from a LEF abstract.')
    parser.add_argument('--release', required=True, help='release whose abstract is read')
    parser.add_argument('abstract')
    args = parser.parse_args()
    try:
        size, pins = read_abstract(args.abstract)
    except (OSError, ValueError) as error:
        sys.exit('pin_plan: %s' % error)
    print('# Pin plan of release %s, written by flow/pin_plan.py from the level\'s abstract' % args.release)
    print('# SIZE width height; PIN name direction use layer x0 y0 x1 y1 (um)')
    for line in plan_lines(size, pins):
        print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
