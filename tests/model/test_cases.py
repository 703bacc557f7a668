#!/usr/bin/env python3
# ============================================================================
# test_cases.py
# Replays the directed cases through the reference model
# ============================================================================

import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from acl_model import (AclModel, Answer, Lookup, Result, Rule, KIND_NAMES,  # noqa: E402
                       STATUS_NAMES, commit_beat, delete_beat, insert_beats, lookup_beat,
                       lookup_result, make_key, read_beat)

CASES = os.path.join(HERE, "..", "cases", "cases.txt")
KIND_CODES = {name: code for code, name in KIND_NAMES.items()}
STATUS_CODES = {name: code for code, name in STATUS_NAMES.items()}


def address(text):
    value = 0
    for part in text.split("."):
        value = (value << 8) | int(part)
    return value


def span(text):
    low, _, high = text.partition("-")
    return int(low), int(high or low)


def fields(words):
    return dict(word.split("=", 1) for word in words)


def parse_rule(words):
    rule = Rule()
    for name, value in fields(words).items():
        if name in ("src", "dst"):
            prefix, _, length = value.partition("/")
            setattr(rule, "source_prefix" if name == "src" else "destination_prefix",
                    address(prefix))
            setattr(rule, "source_length" if name == "src" else "destination_length",
                    int(length))
        elif name in ("sport", "dport", "proto"):
            low, high = span(value)
            prefix = {"sport": "source_port", "dport": "destination_port",
                      "proto": "protocol"}[name]
            setattr(rule, prefix + "_low", low)
            setattr(rule, prefix + "_high", high)
        elif name == "action":
            rule.action = int(value, 16)
        else:
            raise ValueError("unknown rule field '%s'" % name)
    return rule


def parse_key(words):
    values = fields(words)
    return make_key(address(values["src"]), address(values["dst"]), int(values["sport"]),
                    int(values["dport"]), int(values["proto"]))


def parse_result(words):
    kind = KIND_CODES[words[0]]
    values = fields(word for word in words[1:] if "=" in word)
    flags = [word for word in words[1:] if "=" not in word]
    status = STATUS_CODES[flags[0]] if flags and flags[0] in STATUS_CODES else 0
    return Result(kind, status, int(values["tag"]), 1 if "hit" in flags else 0,
                  int(values.get("index", "0")), int(values.get("action", "0"), 16))


def read_cases(path):
    rules, keys, cases = {}, {}, []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].split()
            if not words:
                continue
            head = words[0]
            if head == "rule":
                rules[words[1]] = parse_rule(words[2:])
            elif head == "key":
                keys[words[1]] = parse_key(words[2:])
            elif head == "case":
                current = {"name": words[1], "steps": [], "expect": []}
            elif head == "end":
                cases.append(current)
                current = None
            elif current is None:
                raise ValueError("line %d: '%s' outside a case" % (number, head))
            elif head == "expect":
                current["expect"].append(parse_result(words[1:]))
            elif head in ("send", "wait", "idle", "rst_n", "trst_n", "tap", "size"):
                current["steps"].append(words)
            elif head not in ("from", "check"):
                raise ValueError("line %d: unknown step '%s'" % (number, head))
    if current is not None:
        raise ValueError("case %s has no end" % current["name"])
    return rules, keys, cases


def beats(words, rules, keys):
    values = fields(words[2:])
    tag = int(values["tag"])
    packet = words[1]
    if packet == "LOOKUP":
        return [lookup_beat(tag, keys[values["key"]])]
    if packet == "INSERT":
        return insert_beats(tag, int(values["first"]), rules[values["rule"]])
    if packet == "DELETE":
        return [delete_beat(tag, int(values["slot"]))]
    if packet == "COMMIT":
        return [commit_beat(tag)]
    if packet == "READ":
        return [read_beat(tag, int(values["slot"]), int(values["word"]))]
    raise ValueError("unknown packet '%s'" % packet)


def replay(steps, rules, keys):
    """Results in send order. Results sent since the last wait are lost at rst_n."""
    sizes = [int(words[1]) for words in steps if words[0] == "size"]
    model = AclModel(sizes[0] if sizes else 64)
    live = {}
    results, settled = [], 0
    for words in steps:
        if words[0] == "wait":
            settled = len(results)
        elif words[0] == "rst_n":
            del results[settled:]
            model.reset()
            live = {}
        elif words[0] == "send":
            for data in beats(words, rules, keys):
                event = model.beat(data)
                if isinstance(event, Lookup):
                    results.append(lookup_result(event, live))
                elif isinstance(event, Answer):
                    results.append(event.result)
                    if event.live is not None:
                        live = event.live
    return results


class CasesTest(unittest.TestCase):
    def test_cases_match_the_model(self):
        rules, keys, cases = read_cases(CASES)
        self.assertGreaterEqual(len(cases), 10)
        for case in cases:
            with self.subTest(case=case["name"]):
                got = replay(case["steps"], rules, keys)
                self.assertEqual([result.text() for result in got],
                                 [result.text() for result in case["expect"]])

    def test_names_are_unique(self):
        names = [case["name"] for case in read_cases(CASES)[2]]
        self.assertEqual(len(names), len(set(names)))

    def test_wrong_expectation_is_seen(self):
        rules, keys, cases = read_cases(CASES)
        case = cases[0]
        wrong = list(case["expect"])
        wrong[-1] = Result(wrong[-1].kind, wrong[-1].status, wrong[-1].tag)
        self.assertNotEqual(replay(case["steps"], rules, keys), wrong)


if __name__ == "__main__":
    unittest.main()
