#!/usr/bin/env python3
# ============================================================================
# acl_model.py
# Transaction-level reference model of the classifier
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------
OP_LOOKUP = 0
OP_INSERT = 1
OP_DELETE = 2
OP_COMMIT = 3
OP_READ = 4

KIND_LOOKUP = 0
KIND_INSERT = 1
KIND_DELETE = 2
KIND_COMMIT = 3
KIND_READ = 4
KIND_UNKNOWN = 7

KIND_NAMES = {
    KIND_LOOKUP: "LOOKUP",
    KIND_INSERT: "INSERT",
    KIND_DELETE: "DELETE",
    KIND_COMMIT: "COMMIT",
    KIND_READ: "READ",
    KIND_UNKNOWN: "UNKNOWN",
}

STATUS_OK = 0
STATUS_SLOT = 1
STATUS_FORMAT = 2

STATUS_NAMES = {STATUS_OK: "OK", STATUS_SLOT: "SLOT", STATUS_FORMAT: "FORMAT"}

FREE = 0
PENDING_ADD = 1
LIVE = 2
PENDING_DELETE = 3

SLICES = 4
KEY_BYTES = 13
INSERT_BEATS = 3

# Key byte of each field, most significant first
SOURCE_ADDRESS_BYTES = (12, 11, 10, 9)
DESTINATION_ADDRESS_BYTES = (8, 7, 6, 5)
SOURCE_PORT_BYTES = (4, 3)
DESTINATION_PORT_BYTES = (2, 1)
PROTOCOL_BYTE = 0


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ----------------------------------------------------------------------------
# Translation into pieces
# ----------------------------------------------------------------------------
def prefix_ranges(prefix, length):
    """Byte ranges of a 32-bit prefix, most significant byte first."""
    ranges = []
    for j in range(4):
        fixed = min(8, max(0, length - 8 * j))
        mask = (0xFF << (8 - fixed)) & 0xFF
        byte = bits(prefix, 31 - 8 * j, 24 - 8 * j)
        low = byte & mask
        ranges.append((low, low | (~mask & 0xFF)))
    return ranges


def port_pieces(low, high):
    """Pieces of a port range as ((high byte range), (low byte range))."""
    low_high, low_low = low >> 8, low & 0xFF
    high_high, high_low = high >> 8, high & 0xFF
    if low_high == high_high:
        return [((low_high, low_high), (low_low, high_low))]

    pieces = []
    first_piece = low_low != 0
    last_piece = high_low != 255
    if first_piece:
        pieces.append(((low_high, low_high), (low_low, 255)))
    middle_low = low_high + 1 if first_piece else low_high
    middle_high = high_high - 1 if last_piece else high_high
    if middle_low <= middle_high:
        pieces.append(((middle_low, middle_high), (0, 255)))
    if last_piece:
        pieces.append(((high_high, high_high), (0, high_low)))
    return pieces


@dataclass
class Rule:
    source_prefix: int = 0
    destination_prefix: int = 0
    source_length: int = 0
    destination_length: int = 0
    source_port_low: int = 0
    source_port_high: int = 0xFFFF
    destination_port_low: int = 0
    destination_port_high: int = 0xFFFF
    protocol_low: int = 0
    protocol_high: int = 0xFF
    action: int = 0

    def valid(self):
        return (self.source_length <= 32 and self.destination_length <= 32
                and self.source_port_low <= self.source_port_high
                and self.destination_port_low <= self.destination_port_high
                and self.protocol_low <= self.protocol_high)

    def pieces(self):
        """Per piece, a list of 13 byte ranges indexed by key byte."""
        common = [None] * KEY_BYTES
        for byte, span in zip(SOURCE_ADDRESS_BYTES,
                              prefix_ranges(self.source_prefix, self.source_length)):
            common[byte] = span
        for byte, span in zip(DESTINATION_ADDRESS_BYTES,
                              prefix_ranges(self.destination_prefix, self.destination_length)):
            common[byte] = span
        common[PROTOCOL_BYTE] = (self.protocol_low, self.protocol_high)

        result = []
        for source in port_pieces(self.source_port_low, self.source_port_high):
            for destination in port_pieces(self.destination_port_low,
                                           self.destination_port_high):
                ranges = list(common)
                ranges[SOURCE_PORT_BYTES[0]], ranges[SOURCE_PORT_BYTES[1]] = source
                ranges[DESTINATION_PORT_BYTES[0]], ranges[DESTINATION_PORT_BYTES[1]] = destination
                result.append(ranges)
        return result


def key_bytes(key):
    return [bits(key, 8 * t + 7, 8 * t) for t in range(KEY_BYTES)]


def make_key(source, destination, source_port, destination_port, protocol):
    return ((source << 72) | (destination << 40) | (source_port << 24)
            | (destination_port << 8) | protocol)


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------
def beat0(opcode, tag, arguments=0):
    return (opcode << 124) | (tag << 104) | arguments


def lookup_beat(tag, key):
    return beat0(OP_LOOKUP, tag, key)


def insert_beats(tag, first, rule):
    head = ((first << 96) | (rule.protocol_high << 88) | (rule.protocol_low << 80)
            | (rule.destination_port_high << 64) | (rule.destination_port_low << 48)
            | (rule.source_port_high << 32) | (rule.source_port_low << 16))
    prefixes = ((rule.source_prefix << 96) | (rule.destination_prefix << 64)
                | (rule.source_length << 56) | (rule.destination_length << 48))
    return [beat0(OP_INSERT, tag, head), prefixes, rule.action]


def delete_beat(tag, slot):
    return beat0(OP_DELETE, tag, slot << 96)


def commit_beat(tag):
    return beat0(OP_COMMIT, tag)


def read_beat(tag, slot, word):
    return beat0(OP_READ, tag, (slot << 96) | (word << 88))


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Result:
    kind: int
    status: int = STATUS_OK
    tag: int = 0
    hit: int = 0
    index: int = 0
    action: int = 0

    def text(self):
        return "%s %s tag=%04x hit=%d index=%02x action=%016x" % (
            KIND_NAMES.get(self.kind, str(self.kind)),
            STATUS_NAMES.get(self.status, str(self.status)),
            self.tag, self.hit, self.index, self.action)


def zero_rule():
    return Rule(source_port_high=0, destination_port_high=0, protocol_high=0)


@dataclass
class Descriptor:
    rule: Rule = field(default_factory=zero_rule)
    ranges: list = field(default_factory=list)
    pieces: int = 0
    piece: int = 0
    first: int = 0

    def word(self, number, state):
        rule = self.rule
        if number == 0:
            return rule.action
        if number == 1:
            return (rule.source_prefix << 32) | rule.destination_prefix
        if number == 2:
            return ((rule.source_port_low << 48) | (rule.source_port_high << 32)
                    | (rule.destination_port_low << 16) | rule.destination_port_high)
        return ((rule.protocol_low << 56) | (rule.protocol_high << 48)
                | (rule.source_length << 40) | (rule.destination_length << 32)
                | (self.pieces << 24) | (self.piece << 16) | (self.first << 8) | state)


@dataclass
class Lookup:
    """A lookup in flight: its result depends on the rules live when it leaves."""
    tag: int
    key: int


@dataclass
class Answer:
    """A configuration answer, and the live rules from it on when it is a switch."""
    result: Result
    live: dict = None


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class AclModel:
    def __init__(self, rules_per_slice=64):
        self.slots = SLICES * rules_per_slice
        self.reset()

    def reset(self):
        self.state = [FREE] * self.slots
        self.descriptors = [Descriptor() for _ in range(self.slots)]
        self.changed = False
        self.partial = []
        self.live = {}

    def beat(self, data):
        """Take one accepted beat. Returns None, a Lookup or an Answer."""
        if self.partial:
            self.partial.append(data)
            if len(self.partial) < INSERT_BEATS:
                return None
            beats, self.partial = self.partial, []
            return self.insert(*beats)

        opcode = bits(data, 127, 124)
        tag = bits(data, 119, 104)
        if opcode == OP_LOOKUP:
            return Lookup(tag, bits(data, 103, 0))
        if opcode == OP_INSERT:
            self.partial = [data]
            return None
        if opcode == OP_DELETE:
            return self.delete(tag, bits(data, 103, 96))
        if opcode == OP_COMMIT:
            return self.commit(tag)
        if opcode == OP_READ:
            return self.read(tag, bits(data, 103, 96), bits(data, 89, 88))
        return Answer(Result(KIND_UNKNOWN, STATUS_FORMAT, tag))

    def insert(self, head, prefixes, action):
        tag = bits(head, 119, 104)
        first = bits(head, 103, 96)
        rule = Rule(
            source_prefix=bits(prefixes, 127, 96),
            destination_prefix=bits(prefixes, 95, 64),
            source_length=bits(prefixes, 61, 56),
            destination_length=bits(prefixes, 53, 48),
            source_port_low=bits(head, 31, 16),
            source_port_high=bits(head, 47, 32),
            destination_port_low=bits(head, 63, 48),
            destination_port_high=bits(head, 79, 64),
            protocol_low=bits(head, 87, 80),
            protocol_high=bits(head, 95, 88),
            action=bits(action, 63, 0))

        if not rule.valid():
            return Answer(Result(KIND_INSERT, STATUS_FORMAT, tag, index=first))
        pieces = rule.pieces()
        slots = range(first, first + len(pieces))
        if slots[-1] >= self.slots or any(self.state[s] != FREE for s in slots):
            return Answer(Result(KIND_INSERT, STATUS_SLOT, tag, index=first))

        for number, (slot, ranges) in enumerate(zip(slots, pieces)):
            self.state[slot] = PENDING_ADD
            self.descriptors[slot] = Descriptor(rule, ranges, len(pieces), number, first)
        self.changed = True
        return Answer(Result(KIND_INSERT, STATUS_OK, tag, index=first, action=len(pieces)))

    def delete(self, tag, slot):
        refused = Answer(Result(KIND_DELETE, STATUS_SLOT, tag, index=slot))
        if slot >= self.slots or self.state[slot] not in (PENDING_ADD, LIVE):
            return refused
        descriptor = self.descriptors[slot]
        if descriptor.first != slot:
            return refused

        for piece in range(slot, slot + descriptor.pieces):
            self.state[piece] = PENDING_DELETE if self.state[piece] == LIVE else FREE
        self.changed = True
        return Answer(Result(KIND_DELETE, STATUS_OK, tag, index=slot,
                             action=descriptor.pieces))

    def commit(self, tag):
        if not self.changed:
            return Answer(Result(KIND_COMMIT, STATUS_OK, tag, action=0))

        for slot, state in enumerate(self.state):
            if state == PENDING_ADD:
                self.state[slot] = LIVE
            elif state == PENDING_DELETE:
                self.state[slot] = FREE
        self.changed = False
        self.live = {slot: (self.descriptors[slot].ranges, self.descriptors[slot].rule.action)
                     for slot, state in enumerate(self.state) if state == LIVE}
        return Answer(Result(KIND_COMMIT, STATUS_OK, tag, action=1), dict(self.live))

    def read(self, tag, slot, word):
        if slot >= self.slots:
            return Answer(Result(KIND_READ, STATUS_SLOT, tag, index=slot))
        value = self.descriptors[slot].word(word, self.state[slot])
        return Answer(Result(KIND_READ, STATUS_OK, tag, index=slot, action=value))


def lookup_result(lookup, live):
    """Result of a lookup against a set of live pieces {slot: (ranges, action)}."""
    values = key_bytes(lookup.key)
    for slot in sorted(live):
        ranges, action = live[slot]
        if all(low <= value <= high for value, (low, high) in zip(values, ranges)):
            return Result(KIND_LOOKUP, STATUS_OK, lookup.tag, 1, slot, action)
    return Result(KIND_LOOKUP, STATUS_OK, lookup.tag)


def serial_results(model, beats):
    """Results in one legal order: every packet carried out as soon as it arrives."""
    results = []
    live = dict(model.live)
    for data in beats:
        event = model.beat(data)
        if isinstance(event, Lookup):
            results.append(lookup_result(event, live))
        elif isinstance(event, Answer):
            results.append(event.result)
            if event.live is not None:
                live = event.live
    return results
