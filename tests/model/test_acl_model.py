#!/usr/bin/env python3
# ============================================================================
# test_acl_model.py
# Unit tests of the reference model and its checkers
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)

from acl_model import (AclModel, Answer, Lookup, Result, Rule, KIND_COMMIT,  # noqa: E402
                       KIND_DELETE, KIND_INSERT, KIND_LOOKUP, KIND_READ, KIND_UNKNOWN,
                       STATUS_FORMAT, STATUS_OK, STATUS_SLOT, LIVE, PENDING_ADD,
                       PENDING_DELETE, FREE, beat0, commit_beat, delete_beat,
                       insert_beats, lookup_beat, lookup_result, make_key, read_beat,
                       serial_results)
import check_log  # noqa: E402
import check_translation  # noqa: E402

ANY = Rule()
WEB = Rule(destination_prefix=0x0A000000, destination_length=8,
           destination_port_low=80, destination_port_high=80,
           protocol_low=6, protocol_high=6, action=0x1111)
RANGE = Rule(source_port_low=1000, source_port_high=3000, action=0x2222)

WEB_KEY = make_key(0xC0A80101, 0x0A010203, 40000, 80, 6)
OTHER_KEY = make_key(0xC0A80101, 0x0B010203, 40000, 81, 17)


def run(model, beats):
    return serial_results(model, beats)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class TranslationTest(unittest.TestCase):
    def test_builtin_cases_pass(self):
        self.assertEqual(check_translation.main([]), 0)

    def test_wrong_case_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
            handle.write("port 1000 3000 = 3:232-255 4-10:0-255 11:0-185\n")
        self.assertEqual(check_translation.main([handle.name]), 1)
        os.unlink(handle.name)

    def test_unreadable_cases_fail(self):
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
            handle.write("port 1000 = \n")
        self.assertEqual(check_translation.main([handle.name]), 2)
        os.unlink(handle.name)

    def test_rule_pieces_fill_consecutive_slots(self):
        model = AclModel()
        results = run(model, insert_beats(1, 10, RANGE))
        self.assertEqual(results, [Result(KIND_INSERT, STATUS_OK, 1, index=10, action=3)])
        self.assertEqual(model.state[9:14], [FREE, PENDING_ADD, PENDING_ADD, PENDING_ADD, FREE])


class LookupTest(unittest.TestCase):
    def test_rule_is_live_only_after_commit(self):
        model = AclModel()
        results = run(model, insert_beats(1, 5, WEB) + [lookup_beat(2, WEB_KEY), commit_beat(3),
                                                         lookup_beat(4, WEB_KEY)])
        self.assertEqual(results[1], Result(KIND_LOOKUP, tag=2))
        self.assertEqual(results[2], Result(KIND_COMMIT, STATUS_OK, 3, action=1))
        self.assertEqual(results[3], Result(KIND_LOOKUP, STATUS_OK, 4, 1, 5, 0x1111))

    def test_lowest_slot_wins(self):
        model = AclModel()
        beats = insert_beats(1, 200, ANY) + insert_beats(2, 7, WEB) + [commit_beat(3)]
        run(model, beats)
        self.assertEqual(run(model, [lookup_beat(4, WEB_KEY)])[0].index, 7)
        self.assertEqual(run(model, [lookup_beat(5, OTHER_KEY)])[0].index, 200)

    def test_deleted_rule_stays_live_until_commit(self):
        model = AclModel()
        run(model, insert_beats(1, 0, WEB) + [commit_beat(2)])
        results = run(model, [delete_beat(3, 0), lookup_beat(4, WEB_KEY), commit_beat(5),
                              lookup_beat(6, WEB_KEY)])
        self.assertEqual(results[0].status, STATUS_OK)
        self.assertEqual(results[1].hit, 1)
        self.assertEqual(results[3].hit, 0)


class ConfigurationTest(unittest.TestCase):
    def test_format_refusals(self):
        model = AclModel()
        bad_length = Rule(source_length=33)
        bad_port = Rule(destination_port_low=9, destination_port_high=8)
        bad_protocol = Rule(protocol_low=7, protocol_high=6)
        for rule in (bad_length, bad_port, bad_protocol):
            result = run(model, insert_beats(1, 0, rule))[0]
            self.assertEqual(result, Result(KIND_INSERT, STATUS_FORMAT, 1, index=0))
        self.assertEqual(model.state[0], FREE)

    def test_slot_refusals(self):
        model = AclModel()
        run(model, insert_beats(1, 4, ANY))
        self.assertEqual(run(model, insert_beats(2, 2, RANGE))[0].status, STATUS_SLOT)
        self.assertEqual(run(model, insert_beats(3, 254, RANGE))[0].status, STATUS_SLOT)
        self.assertEqual(model.state[2], FREE)
        self.assertEqual(model.state[254], FREE)

    def test_last_slots_at_32_rules_per_slice(self):
        model = AclModel(rules_per_slice=32)
        self.assertEqual(run(model, insert_beats(1, 126, RANGE))[0].status, STATUS_SLOT)
        self.assertEqual(run(model, insert_beats(2, 125, RANGE))[0].status, STATUS_OK)
        self.assertEqual(run(model, [delete_beat(3, 130)])[0].status, STATUS_SLOT)
        self.assertEqual(run(model, [read_beat(4, 128, 0)])[0].status, STATUS_SLOT)

    def test_delete_removes_every_piece(self):
        model = AclModel()
        run(model, insert_beats(1, 20, RANGE) + [commit_beat(2)])
        self.assertEqual(run(model, [delete_beat(3, 21)])[0],
                         Result(KIND_DELETE, STATUS_SLOT, 3, index=21))
        self.assertEqual(run(model, [delete_beat(4, 20)])[0],
                         Result(KIND_DELETE, STATUS_OK, 4, index=20, action=3))
        self.assertEqual(model.state[20:23], [PENDING_DELETE] * 3)
        self.assertEqual(run(model, [delete_beat(5, 20)])[0].status, STATUS_SLOT)
        self.assertEqual(run(model, insert_beats(6, 20, ANY))[0].status, STATUS_SLOT)
        run(model, [commit_beat(7)])
        self.assertEqual(model.state[20:23], [FREE] * 3)
        self.assertEqual(run(model, insert_beats(8, 20, ANY))[0].status, STATUS_OK)

    def test_pending_add_delete_frees_at_once(self):
        model = AclModel()
        run(model, insert_beats(1, 3, ANY))
        self.assertEqual(run(model, [delete_beat(2, 3)])[0].action, 1)
        self.assertEqual(model.state[3], FREE)
        self.assertEqual(run(model, insert_beats(3, 3, WEB))[0].status, STATUS_OK)

    def test_commit_reports_change(self):
        model = AclModel()
        answers = run(model, [commit_beat(1)] + insert_beats(2, 0, ANY)
                      + [commit_beat(3), commit_beat(4)] + insert_beats(5, 1, ANY)
                      + [delete_beat(6, 1), commit_beat(7)])
        flags = [result.action for result in answers if result.kind == KIND_COMMIT]
        self.assertEqual(flags, [0, 1, 0, 1])

    def test_read_back(self):
        model = AclModel()
        rule = Rule(source_prefix=0x01020304, destination_prefix=0x0A0B0C0D, source_length=24,
                    destination_length=16, source_port_low=1000, source_port_high=3000,
                    destination_port_low=80, destination_port_high=80, protocol_low=6,
                    protocol_high=17, action=0xFEDCBA9876543210)
        self.assertEqual(run(model, [read_beat(1, 41, 3)])[0],
                         Result(KIND_READ, STATUS_OK, 1, index=41, action=0))
        run(model, insert_beats(2, 40, rule))
        words = [result.action for result in
                 run(model, [read_beat(3, 41, word) for word in range(4)])]
        self.assertEqual(words[0], 0xFEDCBA9876543210)
        self.assertEqual(words[1], 0x010203040A0B0C0D)
        self.assertEqual(words[2], (1000 << 48) | (3000 << 32) | (80 << 16) | 80)
        self.assertEqual(words[3], (6 << 56) | (17 << 48) | (24 << 40) | (16 << 32)
                         | (3 << 24) | (1 << 16) | (40 << 8) | PENDING_ADD)
        run(model, [commit_beat(4)])
        self.assertEqual(run(model, [read_beat(5, 40, 3)])[0].action & 3, LIVE)
        run(model, [delete_beat(6, 40), commit_beat(7)])
        word = run(model, [read_beat(8, 40, 3)])[0].action
        self.assertEqual(word & 3, FREE)
        self.assertEqual(word >> 8 & 0xFF, 40)

    def test_unknown_opcode(self):
        model = AclModel()
        self.assertEqual(run(model, [beat0(9, 0xBEEF, 123)]),
                         [Result(KIND_UNKNOWN, STATUS_FORMAT, 0xBEEF)])

    def test_reset_clears_everything(self):
        model = AclModel()
        run(model, insert_beats(1, 0, WEB) + [commit_beat(2)])
        model.reset()
        self.assertEqual(run(model, [lookup_beat(3, WEB_KEY), commit_beat(4),
                                     read_beat(5, 0, 0)]),
                         [Result(KIND_LOOKUP, tag=3), Result(KIND_COMMIT, tag=4),
                          Result(KIND_READ, tag=5)])


# ----------------------------------------------------------------------------
# Log checker
# ----------------------------------------------------------------------------
def write_log(events):
    """Log lines for ("RESET",), ("IN", data) and ("OUT", result), one cycle apart."""
    lines = []
    for cycle, event in enumerate(events):
        if event[0] == "RESET":
            lines.append("TXN RESET %d" % cycle)
        elif event[0] == "IN":
            lines.append("TXN IN %d %032x" % (cycle, event[1]))
        else:
            result = event[1]
            lines.append("TXN OUT %d %d %d %04x %d %02x %016x" % (
                cycle, result.kind, result.status, result.tag, result.hit, result.index,
                result.action))
    return lines


def serial_events(beats):
    """A legal order: each result right after the beat that completes its packet."""
    model = AclModel()
    events = [("RESET",)]
    live = {}
    for data in beats:
        events.append(("IN", data))
        event = model.beat(data)
        if isinstance(event, Lookup):
            events.append(("OUT", lookup_result(event, live)))
        elif isinstance(event, Answer):
            events.append(("OUT", event.result))
            if event.live is not None:
                live = event.live
    return events


class CheckLogTest(unittest.TestCase):
    BEATS = (insert_beats(1, 0, WEB) + [lookup_beat(2, WEB_KEY), commit_beat(3),
                                        lookup_beat(4, WEB_KEY), lookup_beat(5, OTHER_KEY)]
             + insert_beats(6, 1, RANGE) + [read_beat(7, 2, 3), delete_beat(8, 0),
                                           commit_beat(9), lookup_beat(10, WEB_KEY)])

    def check(self, lines):
        with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            return check_log.main([handle.name])
        finally:
            os.unlink(handle.name)

    def test_serial_log_passes(self):
        self.assertEqual(self.check(write_log(serial_events(self.BEATS))), 0)

    def test_corrupted_action_fails(self):
        events = serial_events(self.BEATS)
        index = [i for i, event in enumerate(events)
                 if event[0] == "OUT" and event[1].tag == 4][0]
        result = events[index][1]
        events[index] = ("OUT", Result(result.kind, result.status, result.tag, result.hit,
                                       result.index, result.action ^ 1))
        self.assertEqual(self.check(write_log(events)), 1)

    def test_unparsed_line_fails(self):
        lines = write_log(serial_events(self.BEATS))
        self.assertEqual(self.check(lines + ["TXN OUT 99 0 0 0001 1"]), 2)
        self.assertEqual(self.check(lines + ["hello"]), 2)
        self.assertEqual(self.check(lines + ["TXN OUT 99 BOGUS OK 0001 1 00 %016x" % 0]), 2)

    def test_empty_log_fails(self):
        self.assertEqual(self.check([]), 2)
        self.assertEqual(self.check(["# nothing"]), 2)

    def test_missing_section_fails(self):
        lines = write_log(serial_events(self.BEATS))
        self.assertEqual(self.check([line for line in lines if " OUT " not in line]), 2)
        self.assertEqual(self.check(lines[1:]), 2)

    def test_cycles_going_back_fail(self):
        lines = write_log(serial_events(self.BEATS))
        lines[3], lines[4] = lines[4], lines[3]
        self.assertEqual(self.check(lines), 2)

    def test_missing_result_fails(self):
        self.assertEqual(self.check(write_log(serial_events(self.BEATS))[:-1]), 1)

    def test_names_are_accepted(self):
        result = Result(KIND_COMMIT, STATUS_OK, 1)
        lines = ["TXN RESET 0", "TXN IN 1 %032x" % commit_beat(1),
                 "TXN OUT 2 COMMIT OK 0001 0 00 %016x" % result.action]
        self.assertEqual(self.check(lines), 0)

    def test_lookup_may_pass_a_waiting_commit(self):
        model = AclModel()
        insert = [("IN", data) for data in insert_beats(1, 0, WEB)]
        events = ([("RESET",)] + insert + [("OUT", run(model, insert_beats(1, 0, WEB))[0]),
                                            ("IN", commit_beat(2)), ("IN", lookup_beat(3, WEB_KEY)),
                                            ("OUT", Result(KIND_LOOKUP, tag=3)),
                                            ("OUT", Result(KIND_COMMIT, tag=2, action=1))])
        self.assertEqual(self.check(write_log(events)), 0)

    def test_lookup_after_commit_answer_with_old_rules_fails(self):
        events = serial_events(insert_beats(1, 0, WEB) + [commit_beat(2),
                                                          lookup_beat(3, WEB_KEY)])
        events[-1] = ("OUT", Result(KIND_LOOKUP, tag=3))
        self.assertEqual(self.check(write_log(events)), 1)

    def test_answer_overtaking_earlier_lookup_fails(self):
        events = [("RESET",), ("IN", lookup_beat(1, WEB_KEY)), ("IN", commit_beat(2)),
                  ("OUT", Result(KIND_COMMIT, tag=2)), ("OUT", Result(KIND_LOOKUP, tag=1))]
        self.assertEqual(self.check(write_log(events)), 1)

    def test_answers_out_of_order_fail(self):
        events = [("RESET",), ("IN", commit_beat(1)), ("IN", read_beat(2, 0, 0)),
                  ("OUT", Result(KIND_READ, tag=2)), ("OUT", Result(KIND_COMMIT, tag=1))]
        self.assertEqual(self.check(write_log(events)), 1)

    def test_reset_drops_outstanding_results(self):
        events = serial_events(insert_beats(1, 0, WEB) + [commit_beat(2)])[:-1]
        events += serial_events([lookup_beat(3, WEB_KEY)])
        self.assertEqual(self.check(write_log(events)), 0)

    def test_command_line_exit_status(self):
        script = os.path.join(HERE, "check_log.py")
        with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
            handle.write("TXN RESET 0\nTXN IN 1 %032x\nTXN OUT 3 0 0 0001 1 00 %016x\n"
                         % (lookup_beat(1, WEB_KEY), 0))
        done = subprocess.run([sys.executable, script, handle.name], capture_output=True,
                              text=True)
        os.unlink(handle.name)
        self.assertEqual(done.returncode, 1)
        self.assertIn("FAIL", done.stdout)


if __name__ == "__main__":
    unittest.main()
