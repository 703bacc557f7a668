#!/usr/bin/env python3
# ============================================================================
# check_pin_plan.py
# Abstract of a level against a release's pin plan
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
import pin_plan


def main():
    parser = argparse.ArgumentParser(description='Compare a LEF abstract with a committed pin plan.')
    parser.add_argument('--plan', required=True)
    parser.add_argument('abstract')
    args = parser.parse_args()
    try:
        size, pins = pin_plan.read_abstract(args.abstract)
        with open(args.plan) as handle:
            planned = [line.rstrip('\n') for line in handle if line.strip() and not line.startswith('#')]
    except (OSError, ValueError) as error:
        print('FAIL pin plan: %s' % error)
        return 1
    if not planned:
        print('FAIL pin plan: %s holds no pins' % args.plan)
        return 1

    found = pin_plan.plan_lines(size, pins)
    missing = sorted(set(planned) - set(found))
    extra = sorted(set(found) - set(planned))
    for line in missing[:10]:
        print('  planned, not in the abstract: %s' % line)
    for line in extra[:10]:
        print('  in the abstract, not planned: %s' % line)
    verdict = 'PASS' if not missing and not extra else 'FAIL'
    print('%s pin plan %s: %d lines planned, %d differ from %s' %
          (verdict, os.path.basename(args.plan), len(planned), len(missing) + len(extra), args.abstract))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
