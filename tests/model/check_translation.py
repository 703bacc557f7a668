#!/usr/bin/env python3
# ============================================================================
# check_translation.py
# Checks prefix and port translation against worked cases
# ============================================================================
"""Usage: check_translation.py [CASES]

Each case is one line; '#' starts a comment. Ranges are LOW-HIGH or a single
value, and a port piece is HIGH_BYTE_RANGE:LOW_BYTE_RANGE.

  port   LOW HIGH = PIECE ...
  prefix A.B.C.D/LENGTH = RANGE RANGE RANGE RANGE
  pieces SOURCE_LOW-SOURCE_HIGH DESTINATION_LOW-DESTINATION_HIGH = COUNT

Without CASES the cases below are checked. Exit status is 1 on the first
case that differs and 2 when the cases cannot be read.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from acl_model import Rule, port_pieces, prefix_ranges  # noqa: E402

CASES = """
# interface specification, section 3.4
port   1000 3000  = 3:232-255 4-10:0-255 11:0-184
port   0 65535    = 0-255:0-255

# one high byte
port   80 80      = 0:80
port   256 511    = 1:0-255
port   300 400    = 1:44-144

# edges of the three-piece split
port   256 1023   = 1-3:0-255
port   255 256    = 0:255-255 1:0
port   1 65534    = 0:1-255 1-254:0-255 255:0-254
port   0 767      = 0-2:0-255
port   512 65535  = 2-255:0-255

prefix 10.1.0.0/16     = 10 1 0-255 0-255
prefix 192.168.1.77/24 = 192 168 1 0-255
prefix 10.129.0.0/9    = 10 128-255 0-255 0-255
prefix 1.2.3.4/32      = 1 2 3 4
prefix 255.255.255.255/0 = 0-255 0-255 0-255 0-255
prefix 172.16.5.9/30   = 172 16 5 8-11

pieces 1000-3000 0-65535    = 3
pieces 1000-3000 1000-3000  = 9
pieces 80-80 1-65534        = 3
"""


class CaseError(Exception):
    pass


def span(text):
    low, _, high = text.partition("-")
    try:
        return (int(low), int(high or low))
    except ValueError:
        raise CaseError("bad range '%s'" % text)


def address(text):
    parts = text.split(".")
    if len(parts) != 4:
        raise CaseError("bad address '%s'" % text)
    value = 0
    for part in parts:
        value = (value << 8) | int(part)
    return value


def evaluate(kind, arguments):
    if kind == "port":
        low, high = (int(value) for value in arguments)
        return port_pieces(low, high)
    if kind == "prefix":
        prefix, _, length = arguments[0].partition("/")
        return [tuple(item) for item in prefix_ranges(address(prefix), int(length))]
    if kind == "pieces":
        source, destination = (span(value) for value in arguments)
        rule = Rule(source_port_low=source[0], source_port_high=source[1],
                    destination_port_low=destination[0], destination_port_high=destination[1])
        return len(rule.pieces())
    raise CaseError("unknown case kind '%s'" % kind)


def expected(kind, words):
    if kind == "port":
        pieces = []
        for word in words:
            high, _, low = word.partition(":")
            pieces.append((span(high), span(low)))
        return pieces
    if kind == "prefix":
        return [span(word) for word in words]
    return int(words[0])


def check(text):
    count = 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        left, equals, right = line.partition("=")
        words = left.split()
        if not equals or len(words) < 2 or not right.split():
            raise CaseError("line %d: cannot parse '%s'" % (number, line))
        try:
            got = evaluate(words[0], words[1:])
            want = expected(words[0], right.split())
        except (CaseError, ValueError) as error:
            raise CaseError("line %d: %s" % (number, error))
        if got != want:
            print("check_translation: FAIL: line %d: %s gives %s, expected %s"
                  % (number, left.strip(), got, want))
            return False, count
        count += 1
    if count == 0:
        raise CaseError("no cases")
    return True, count


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    try:
        if argv:
            with open(argv[0]) as handle:
                text = handle.read()
        else:
            text = CASES
        passed, count = check(text)
    except (OSError, CaseError) as error:
        print("check_translation: FAIL: %s" % error)
        return 2
    if not passed:
        return 1
    print("check_translation: PASS: %d cases" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
