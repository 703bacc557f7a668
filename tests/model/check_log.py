#!/usr/bin/env python3
# ============================================================================
# check_log.py
# Checks a bench transaction log against the reference model
# ============================================================================
"""Usage: check_log.py [--rules-per-slice N] LOG

LOG holds only these lines, in the order the bench saw them (lines starting
with '#' and blank lines are skipped):

  TXN RESET <cycle>
  TXN IN    <cycle> <in_data, 32 hex digits>
  TXN OUT   <cycle> <kind> <status> <tag, 4 hex> <hit> <index, 2 hex> <action, 16 hex>

kind and status are codes or names (LOOKUP, INSERT, DELETE, COMMIT, READ,
UNKNOWN; OK, SLOT, FORMAT). The log must start with TXN RESET and hold at
least one IN and one OUT line. Exit status is 0 when every result matches,
1 on the first mismatch and 2 when the log cannot be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from acl_model import (AclModel, Answer, Lookup, Result, KIND_LOOKUP,  # noqa: E402
                       KIND_NAMES, STATUS_NAMES, lookup_result)

HEX = r"[0-9a-fA-F]"
RESET_LINE = re.compile(r"^TXN RESET (\d+)$")
IN_LINE = re.compile(r"^TXN IN (\d+) (%s{32})$" % HEX)
OUT_LINE = re.compile(r"^TXN OUT (\d+) (\w+) (\w+) (%s{4}) ([01]) (%s{2}) (%s{16})$" % (HEX, HEX, HEX))


class LogError(Exception):
    pass


class Mismatch(Exception):
    pass


def code(text, names, what):
    if text.isdigit() and int(text) in names:
        return int(text)
    table = {name: value for value, name in names.items()}
    if text in table:
        return table[text]
    raise LogError("unknown %s '%s'" % (what, text))


def parse(lines):
    records = []
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = RESET_LINE.match(line)
        if match:
            records.append((number, "RESET", int(match.group(1)), None))
            continue
        match = IN_LINE.match(line)
        if match:
            records.append((number, "IN", int(match.group(1)), int(match.group(2), 16)))
            continue
        match = OUT_LINE.match(line)
        if match:
            try:
                result = Result(code(match.group(2), KIND_NAMES, "kind"),
                                code(match.group(3), STATUS_NAMES, "status"),
                                int(match.group(4), 16), int(match.group(5)),
                                int(match.group(6), 16), int(match.group(7), 16))
            except LogError as error:
                raise LogError("line %d: %s" % (number, error))
            records.append((number, "OUT", int(match.group(1)), result))
            continue
        raise LogError("line %d: cannot parse '%s'" % (number, line))

    if not records:
        raise LogError("empty log")
    if records[0][1] != "RESET":
        raise LogError("log does not start with TXN RESET")
    for kind in ("IN", "OUT"):
        if not any(record[1] == kind for record in records):
            raise LogError("log has no TXN %s section" % kind)
    cycles = [record[2] for record in records]
    for (number, _, cycle, _), previous in zip(records[1:], cycles):
        if cycle < previous:
            raise LogError("line %d: cycle %d before cycle %d" % (number, cycle, previous))
    return records


class Checker:
    """Lookups leave in order, answers leave in order, a lookup leaves before
    the answer of any packet accepted after it, and a lookup sees the rules of
    the last changing commit whose answer left before it."""

    def __init__(self, rules_per_slice):
        self.model = AclModel(rules_per_slice)
        self.checked = 0
        self.reset()

    def reset(self):
        self.model.reset()
        self.live = {}
        self.lookups = []
        self.answers = []
        self.accepted_lookups = 0
        self.left_lookups = 0

    def accept(self, data):
        event = self.model.beat(data)
        if isinstance(event, Lookup):
            self.lookups.append(event)
            self.accepted_lookups += 1
        elif isinstance(event, Answer):
            self.answers.append((event, self.accepted_lookups))

    def leave(self, result):
        if result.kind == KIND_LOOKUP:
            if not self.lookups:
                raise Mismatch("lookup result with no lookup outstanding: %s" % result.text())
            expected = lookup_result(self.lookups.pop(0), self.live)
            self.left_lookups += 1
        else:
            if not self.answers:
                raise Mismatch("answer with no packet outstanding: %s" % result.text())
            answer, lookups_before = self.answers.pop(0)
            expected = answer.result
            if self.left_lookups < lookups_before:
                raise Mismatch("answer left before a lookup accepted ahead of its packet: %s"
                               % result.text())
            if answer.live is not None and expected == result:
                self.live = answer.live
        if result != expected:
            raise Mismatch("expected %s, got %s" % (expected.text(), result.text()))
        self.checked += 1

    def outstanding(self):
        return len(self.lookups) + len(self.answers)


def check(records, rules_per_slice=64):
    checker = Checker(rules_per_slice)
    for number, kind, cycle, value in records:
        try:
            if kind == "RESET":
                checker.reset()
            elif kind == "IN":
                checker.accept(value)
            else:
                checker.leave(value)
        except Mismatch as error:
            raise Mismatch("line %d, cycle %d: %s" % (number, cycle, error))
    if records[-1][1] != "RESET" and checker.outstanding():
        raise Mismatch("log ends with %d results outstanding" % checker.outstanding())
    return checker.checked


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a bench transaction log.")
    parser.add_argument("--rules-per-slice", type=int, default=64)
    parser.add_argument("log")
    args = parser.parse_args(argv)

    try:
        with open(args.log) as handle:
            records = parse(handle.readlines())
    except (OSError, LogError) as error:
        print("check_log: FAIL: %s" % error)
        return 2
    try:
        checked = check(records, args.rules_per_slice)
    except Mismatch as error:
        print("check_log: FAIL: %s" % error)
        return 1
    print("check_log: PASS: %d results checked" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
