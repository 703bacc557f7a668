# ============================================================================
# stil.py
# Reader of the scan chains in a STIL description
# ============================================================================

import re

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|"[^"]*"|'[^']*'|[{};=]|[^\s{};='"]+""", re.S)
PORT_BIT = re.compile(r'^(\w+)\[(\d+)\]$')
PHASE_GROUP = re.compile(r'^scan_inputs_phase(\d+)$')


class Name(str):
    """A double-quoted name."""


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError('cannot read the text at offset %d: %r' % (position, text[position:position + 20]))
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith('//') or token.startswith('/*') or token.startswith('Ann'):
            continue
        found.append(Name(token[1:-1]) if token.startswith('"') else token)
    return found


def statements(items, position=0, nested=False):
    """Statements of a block as (words, body) pairs, body None for a plain statement."""
    found = []
    words = []
    while position < len(items):
        token = items[position]
        position += 1
        if token == ';':
            found.append((words, None))
            words = []
        elif token == '{':
            body, position = statements(items, position, True)
            found.append((words, body))
            words = []
        elif token == '}':
            if not nested or words:
                raise ValueError('unexpected } after %s' % ' '.join(words))
            return found, position
        else:
            words.append(token)
    if nested or words:
        raise ValueError('the text ends inside a statement or block')
    return found, position


def blocks(body, keyword):
    return [(words, inner) for words, inner in body if words and words[0] == keyword and inner is not None]


def one_value(body, keyword, chain):
    values = [words[1:] for words, inner in body if words and words[0] == keyword and inner is None]
    if len(values) != 1 or len(values[0]) != 1:
        raise ValueError('chain %s: expected one %s statement with one value' % (chain, keyword))
    return values[0][0]


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chains of a STIL description, by scan input bit.

    Each chain gives its ports, length, overall inversion, shift phase and
    cells from scan-in to scan-out, each with the inversion of its value
    against the bit at the scan input.
    """
    body, _ = statements(tokens(open(path).read()))
    if not body or body[0][0] != ['STIL', '1.0']:
        raise ValueError('%s does not start with STIL 1.0' % path)

    signals = {}
    for _, inner in blocks(body, 'Signals'):
        for words, attributes in inner:
            if len(words) != 2 or words[1] not in ('In', 'Out', 'InOut'):
                raise ValueError('signal statement %s' % ' '.join(words))
            signals[words[0]] = (words[1], {item[0][0] for item in attributes or [] if item[0]})

    phases = {}
    for _, inner in blocks(body, 'SignalGroups'):
        for words, _ in inner:
            if len(words) != 3 or words[1] != '=':
                raise ValueError('group statement %s' % ' '.join(words))
            match = PHASE_GROUP.match(words[0])
            if match:
                for member in words[2].strip("'").split('+'):
                    phases[member.strip().strip('"')] = int(match.group(1))

    chains = {}
    cells_seen = set()
    for _, structures in blocks(body, 'ScanStructures'):
        for words, inner in blocks(structures, 'ScanChain'):
            name = words[1]
            length = int(one_value(inner, 'ScanLength', name))
            scan_in = one_value(inner, 'ScanIn', name)
            scan_out = one_value(inner, 'ScanOut', name)
            inversion = int(one_value(inner, 'ScanInversion', name))
            for port, direction, attribute in ((scan_in, 'In', 'ScanIn'), (scan_out, 'Out', 'ScanOut')):
                if signals.get(port, (None, set()))[0] != direction or attribute not in signals[port][1]:
                    raise ValueError('chain %s: %s is no %s signal with %s' % (name, port, direction, attribute))
            listed = [words[1:] for words, inner_body in inner if words and words[0] == 'ScanCells']
            if len(listed) != 1:
                raise ValueError('chain %s: expected one ScanCells statement' % name)
            cells = []
            inverted = 0
            for item in listed[0]:
                if item == '!':
                    inverted ^= 1
                    continue
                if not isinstance(item, Name):
                    raise ValueError('chain %s: cell %s is not a quoted name' % (name, item))
                if item in cells_seen:
                    raise ValueError('cell %s is listed twice' % item)
                cells_seen.add(item)
                cells.append((str(item), inverted))
            if len(cells) != length:
                raise ValueError('chain %s: ScanLength %d, %d cells listed' % (name, length, len(cells)))
            if inverted != inversion:
                raise ValueError('chain %s: ScanInversion %d, the marks give %d' % (name, inversion, inverted))
            bit_in, bit_out = PORT_BIT.match(scan_in), PORT_BIT.match(scan_out)
            if not (bit_in and bit_out):
                raise ValueError('chain %s: ports %s and %s are no port bits' % (name, scan_in, scan_out))
            index = int(bit_in.group(2))
            if index in chains:
                raise ValueError('chain %s: %s starts another chain too' % (name, scan_in))
            chains[index] = {'name': name, 'input': index, 'output': int(bit_out.group(2)), 'length': length,
                             'inverted': inversion, 'phase': phases.get(scan_in, 0), 'cells': cells}
    if not chains:
        raise ValueError('%s describes no scan chain' % path)
    if sorted(chains) != list(range(len(chains))):
        raise ValueError('the chains start at scan inputs %s, not at every one from 0' % sorted(chains))
    return [chains[index] for index in sorted(chains)]
